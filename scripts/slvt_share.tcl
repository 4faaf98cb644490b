# SLVT share of the cells

set db_file [expr {[info exists ::env(TILE_DB)] ? $::env(TILE_DB) : "build/tile/5_place.odb"}]
set limit 35.0

puts "slvt_share: $db_file"
read_db $db_file

# Count logic cells by flavor, leaving out macros, taps, fill and decap
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
puts [format "slvt_share: %d of %d cells are SLVT, %.1f%%, limit %.0f%%" $slvt $cells $share $limit]
if {$cells == 0 || $share > $limit} {
    puts "slvt_share: FAIL"
    exit 1
}
puts "slvt_share: pass"
