# Bit-slice placement report

set db_file [expr {[info exists ::env(TILE_DB)] ? $::env(TILE_DB) : "build/tile/5_place.odb"}]
set sites_file [expr {[info exists ::env(TILE_SLICES)] ? $::env(TILE_SLICES) : "build/tile/slice_sites.tsv"}]
set limit 1.0

puts "slice_report: $db_file against $sites_file"
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Compare every scripted flop with its recorded site
set counts {}
set worst {}
set missing 0
set far 0
set sites [open $sites_file]
while {[gets $sites line] >= 0} {
    lassign [split $line "\t"] name group x y
    dict incr counts $group
    if {![dict exists $worst $group]} {
        dict set worst $group 0.0
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr missing
        puts "slice_report:   $name is missing"
        continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {hypot($ix / double($dbu) - $x, $iy / double($dbu) - $y)}]
    dict set worst $group [expr {max([dict get $worst $group], $distance)}]
    if {$distance > $limit} {
        incr far
        if {$far <= 10} {
            puts [format "slice_report:   %s is %.3f um from its site" $name $distance]
        }
    }
}
close $sites

set total 0
foreach group [dict keys $counts] {
    puts [format "slice_report: tile %s %-12s %5d flops, worst %.3f um" [$block getName] $group \
        [dict get $counts $group] [dict get $worst $group]]
    incr total [dict get $counts $group]
}
puts "slice_report: tile [$block getName] $total flops, $missing missing, $far beyond $limit um"
if {$total == 0 || $missing > 0 || $far > 0} {
    puts "slice_report: FAIL"
    exit 1
}
puts "slice_report: pass"
