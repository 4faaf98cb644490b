# Clock-tree paths of a timing model against the clock arrivals at a level's registers
#
# A model's min_clock_tree_path and max_clock_tree_path on a clock pin give the earliest and
# latest arrival of that clock at the registers behind the pin, for a rising and a falling clock
# edge. A register inside a block (a tile) arrives at the block's clock pin plus the block model's
# own clock-tree path of the same side and edge.

proc model_fail {message} {
    puts "check_model: FAIL: $message"
    exit 1
}

proc read_text {file} {
    if {![file exists $file]} {
        model_fail "$file is missing"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# Start and end of a pin's group in a Liberty text
proc pin_group_range {text pin} {
    set start [string first "pin(\"$pin\") \{" $text]
    if {$start < 0} {
        model_fail "no pin $pin in the model"
    }
    set end [string length $text]
    foreach next [list "\n    pin(" "\n    bus(" "\n  \}"] {
        set index [string first $next $text [expr {$start + 1}]]
        if {$index >= 0 && $index < $end} {
            set end $index
        }
    }
    return [list $start $end]
}

set ::clock_tree_group {timing\(\) \{\s*timing_sense : (\w+);\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.eE+]+)"\);\s*\}\s*\}}

# The clock-tree paths on a pin, as a dict of {min rise}, {min fall}, {max rise} and {max fall}.
# Fails unless the pin has exactly one positive-unate scalar arc of each kind.
proc clock_tree_paths {text pin} {
    lassign [pin_group_range $text $pin] start end
    set group [string range $text $start $end]
    set named [regexp -all {_clock_tree_path;} $group]
    set paths {}
    foreach {match sense side rise fall} [regexp -all -inline $::clock_tree_group $group] {
        if {$sense ne "positive_unate"} {
            model_fail "$pin has a $sense ${side}_clock_tree_path, which this check does not read"
        }
        if {[dict exists $paths [list $side rise]]} {
            model_fail "$pin has two ${side}_clock_tree_path arcs"
        }
        dict set paths [list $side rise] $rise
        dict set paths [list $side fall] $fall
    }
    if {$named != 2 || [dict size $paths] != 4} {
        model_fail "$pin has $named clock-tree path arcs, of which [expr {[dict size $paths] / 2}] read as scalar rise and fall tables; expected min and max"
    }
    return $paths
}

# Replace the values of a pin's clock-tree paths by those of a dict as clock_sink_extremes gives
proc set_clock_tree_paths {text pin extremes} {
    clock_tree_paths $text $pin
    lassign [pin_group_range $text $pin] start end
    set group [string range $text $start $end]
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {(timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.eE+]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.eE+]+("\);)}]
        set rise [format %.5f [lindex [dict get $extremes [list $side rise]] 0]]
        set fall [format %.5f [lindex [dict get $extremes [list $side fall]] 0]]
        if {[regsub $pattern $group "\\1$rise\\2$fall\\3" group] != 1} {
            model_fail "could not set the ${side}_clock_tree_path of $pin"
        }
    }
    puts "handoff: set the clock-tree paths of $pin from the register arrivals"
    return [string replace $text $start $end $group]
}

# Earliest and latest arrival of a clock at its registers after each of its edges: a dict of {min rise} and
# the like, each value a list of the time and the sink. blocks maps a block's cell name to its
# clock-tree paths as clock_tree_paths gives them.
proc clock_sink_extremes {clock blocks} {
    set clock_name [get_name $clock]
    set pins [get_pins -of_objects [all_registers -clock $clock_name] -filter "is_clock == 1"]
    if {[llength $pins] == 0} {
        model_fail "no register is clocked by $clock_name"
    }
    # Each edge's arrival counts from the time of that edge in the clock's waveform
    lassign [lmap time [$clock waveform] {expr {round([sta::time_sta_ui $time] * 1000.0) / 1000.0}}] edge_time(rise) edge_time(fall)
    if {![string is double -strict $edge_time(fall)]} {
        model_fail "no falling edge in the waveform of $clock_name"
    }
    set extremes {}
    set kinds {}
    foreach pin $pins {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set sink [get_full_name $pin]
        if {[dict exists $blocks $cell]} {
            set inside [dict get $blocks $cell]
            set kind "$cell registers"
        } else {
            set inside {{min rise} 0.0 {min fall} 0.0 {max rise} 0.0 {max fall} 0.0}
            set kind [expr {[string match fakeram* $cell] ? "SRAM clock pins" : "own registers"}]
        }
        set early [expr {[get_property $pin arrival_min_rise] + [dict get $inside {min rise}]}]
        set late [expr {[get_property $pin arrival_max_rise] + [dict get $inside {max rise}]}]
        dict lappend kinds $kind [list $early $late]
        foreach side {min max} {
            foreach edge {rise fall} {
                set arrival [get_property $pin arrival_${side}_$edge]
                if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                    model_fail "no $side $edge arrival of $clock_name at $sink"
                }
                set time [expr {$arrival - $edge_time($edge) + [dict get $inside [list $side $edge]]}]
                set key [list $side $edge]
                if {![dict exists $extremes $key]
                    || ($side eq "min" && $time < [lindex [dict get $extremes $key] 0])
                    || ($side eq "max" && $time > [lindex [dict get $extremes $key] 0])} {
                    dict set extremes $key [list $time $sink]
                }
            }
        }
    }
    # Report each kind of sink after the rising edge
    dict for {kind times} $kinds {
        set earliest [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
        set latest [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
        set mean [expr {[tcl::mathop::+ {*}[lmap time $times {expr {([lindex $time 0] + [lindex $time 1]) / 2}}]] / [llength $times]}]
        puts [format "handoff: %s, %s (%d): %.1f to %.1f ps, mean %.1f ps" $clock_name $kind [llength $times] $earliest $latest $mean]
    }
    return $extremes
}

# Compare the model's clock-tree paths with the measured extremes of each clock pin and with the
# timer's own latency report (a dict by pin of what timer_clock_latency gives); returns the number
# of arcs that differ from either by more than the tolerance
proc compare_clock_tree_paths {text arrivals latencies tolerance} {
    set faults 0
    dict for {pin extremes} $arrivals {
        set paths [clock_tree_paths $text $pin]
        foreach side {min max} {
            foreach edge {rise fall} {
                set key [list $side $edge]
                set model [dict get $paths $key]
                lassign [dict get $extremes $key] time sink
                set timer [dict get $latencies $pin $key]
                set verdict ok
                if {abs($model - $time) > $tolerance || abs($model - $timer) > $tolerance} {
                    set verdict DIFFERS
                    incr faults
                }
                puts [format "check_model: %s %s_clock_tree_path %s: model %.2f ps, %s arrival %.2f ps at %s, timer's latency %.2f ps: %s" \
                    $pin $side $edge $model [expr {$side eq "min" ? "earliest" : "latest"}] $time $sink $timer $verdict]
            }
        }
    }
    # Every clock pin of the model must have been measured
    foreach {match pin} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*clock : true;} $text] {
        if {![dict exists $arrivals $pin]} {
            puts "check_model: clock pin $pin of the model has no measured arrivals"
            incr faults
        }
    }
    return $faults
}

# The timer's own clock latency report with the internal latency of blocks: a dict of {min rise}
# and the like, each the total latency after that edge
proc timer_clock_latency {clock_name} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock_name -include_internal_latency -digits 3
    set report [sta::redirect_string_end]
    puts -nonewline $report
    set latency {}
    foreach edge {rise fall} {
        if {![regexp "$edge -> $edge\n(.*?)\n\\s*(\\S+)\\s+(\\S+) latency\n" $report -> body early late]
            || ![string is double -strict $early] || ![string is double -strict $late]} {
            model_fail "no $edge -> $edge latency in the timer's clock latency report of $clock_name"
        }
        dict set latency [list min $edge] $early
        dict set latency [list max $edge] $late
    }
    return $latency
}
