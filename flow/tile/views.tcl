# Tile abstract views

source flow/common/asap7.tcl
source flow/common/routed.tcl
set build build/tile
set views_dir $build/views
set corner $::env(VIEW_CORNER)
file mkdir $views_dir

# Load one corner only: with two, the fast view takes the slow clock-to-output
read_kit_libs $corner
read_db $build/final.odb
set ::clock_tree_built 1

# Read the functional constraints without their input drivers, which the model would
# otherwise count into every arc
set sdc [open constraints/dwln_tile_func.sdc]
set views [open $build/views.sdc w]
foreach line [split [read $sdc] "\n"] {
    if {![string match set_driving_cell* $line]} {
        puts $views $line
    }
}
close $sdc
close $views
read_sdc $build/views.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
extract_routed

set name [string tolower $corner]
write_timing_model -library_name dwln_tile_$name $views_dir/dwln_tile_$name.lib
puts "views: wrote $views_dir/dwln_tile_$name.lib"

# Write the abstract, netlist and parasitics once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/dwln_tile.lef
    write_verilog $views_dir/dwln_tile.v
    write_spef $views_dir/dwln_tile.spef
    puts "views: wrote $views_dir/dwln_tile.lef, dwln_tile.v and dwln_tile.spef"
}
