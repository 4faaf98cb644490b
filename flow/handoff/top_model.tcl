# Top timing model at one corner
#
# HANDOFF_CHECK_LIB names a model to compare with this session's clock arrivals instead of writing
# one: the session then fails if that model's clock-tree paths disagree with them.
# The model's clock-tree paths must equal the earliest and latest arrival at the registers, a
# tile's registers counted as its clock pin's arrival plus the tile model's clock-tree paths.

source flow/common/asap7.tcl
source flow/handoff/clock_tree_paths.tcl
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set db_file $::env(HANDOFF_DB)
set corner [string toupper $::env(HANDOFF_CORNER)]
set name [string tolower $corner]
set tile_lib $::env(HANDOFF_TILE_VIEWS)/dwln_tile_$name.lib
set check_lib [expr {[info exists ::env(HANDOFF_CHECK_LIB)] ? $::env(HANDOFF_CHECK_LIB) : ""}]

# Load one corner only: with several, the fast model takes the slow delays
read_kit_libs $corner
read_liberty $kit_dir/lib/NLDM/fakeram7_256x256.lib
read_liberty $kit_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $tile_lib
read_db $db_file
read_spef $out/dwln_top_$name.spef
puts "handoff: dwln_top model at $corner from $db_file"

# Drop the input drivers from the functional constraints, since write_timing_model would count
# the driving cell's delay into every arc
set sdc [open constraints/dwln_top_func.sdc]
set copy [open $work/dwln_top_model_$name.sdc w]
foreach line [split [read $sdc] "\n"] {
    if {![string match set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $sdc
close $copy

# Time the routed tree, so that its latency is in the clock-to-output arcs
set ::clock_tree_built 1
read_sdc $work/dwln_top_model_$name.sdc
set_propagated_clock [all_clocks]

# The model as write_timing_model gives it. Its clock-tree paths are the network delay to the
# earliest and latest clock sink, where it ranks the sinks by their latency with a block's internal
# clock latency counted, but leaves that internal latency out of the figure it writes: where a
# tile's clock pin is the earliest or latest sink, the model ends at the pin. The arcs are therefore set below
# from the register arrivals that this session measures.
set tool_lib $work/dwln_top_${name}_tool.lib
if {$check_lib eq ""} {
    write_timing_model -library_name dwln_top_$name $tool_lib
    puts "handoff: wrote $tool_lib"
}

# Measure the arrivals as the model's arcs are timed: write_timing_model sets the derates aside
unset_timing_derate
set tile_tree [clock_tree_paths [read_text $tile_lib] clk]
set arrivals {}
set latencies {}
foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    dict set arrivals $port [clock_sink_extremes $clock [dict create dwln_tile $tile_tree]]
    dict set latencies $port [timer_clock_latency [get_name $clock]]
}

if {$check_lib ne ""} {
    set model_lib $check_lib
} else {
    # Write the model with the measured clock-tree paths
    set model_lib $out/dwln_top_$name.lib
    set text [read_text $tool_lib]
    dict for {port extremes} $arrivals {
        set text [set_clock_tree_paths $text $port $extremes]
    }
    set handle [open $model_lib w]
    puts -nonewline $handle $text
    close $handle
    puts "handoff: wrote $model_lib"
}

# Compare each clock-tree path of the model with the measured arrivals and with the timer's own
# clock latency report, which counts the tiles' internal latency as well
set faults [compare_clock_tree_paths [read_text $model_lib] $arrivals $latencies 0.5]
if {$faults} {
    puts "check_model: FAIL: $faults clock-tree paths of [file tail $model_lib] differ from the register arrivals or the timer's latency by more than 0.5 ps"
    exit 1
}
puts "check_model: [file tail $model_lib]: every clock-tree path within 0.5 ps of the register arrivals and the timer's latency"
