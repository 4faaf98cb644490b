# Top clock tree helpers

# Centre of an instance pin, in um
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Registers whose outputs reach an SRAM's inputs through logic alone
proc driving_registers {sram} {
    set found {}
    set seen {}
    set queue {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                dict set found $inst 1
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

# The buffered nets of clk ahead of every clock gate, each with the arrival of its driver at SS and
# the driver's place
proc tree_taps {} {
    set taps {}
    set queue [list [[ord::get_db_block] findNet clk]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} continue
            lappend taps [list [$output getNet] [rise_arrival [get_pins [$inst getName]/Y] slow] {*}[pin_centre $output]]
            lappend queue [$output getNet]
        }
    }
    return $taps
}

# The latest tap near a place that arrives no later than a given time, looking further out
# only where nothing near qualifies
proc tap_before {taps time x y} {
    set best ""
    foreach reach {60 120 240 480} {
        foreach tap $taps {
            lassign $tap net arrival tap_x tap_y
            if {abs($tap_x - $x) + abs($tap_y - $y) > $reach || $arrival > $time} continue
            if {$best eq "" || $arrival > [lindex $best 1]} {
                set best $tap
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    utl::error FLW 52 "no clock tap arrives by $time ps"
}

# Add a buffer to a tapped clock path that ends on a sink pin: the head, fed from a tap and placed
# at the tap's driver, or one more buffer just ahead of the sink. Its output net is named after it
# with _y, since a net and an instance of one name would clash in the written netlist.
proc add_tap_buffer {sink name {tap ""}} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block ${name}_y]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    if {$tap eq ""} {
        lassign [pin_centre $sink] x y
        set input [$sink getNet]
        $sink disconnect
        $sink connect $output
    } else {
        lassign $tap input arrival x y
    }
    [$buffer findITerm A] connect $input
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
}

# Mean arrival of the rising clk edge at some pins at SS, plus an offset; the offset alone
# without pins
proc pins_arrival {pins offset} {
    if {![llength $pins]} {
        return $offset
    }
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [rise_arrival $pin slow]}]
    }
    return [expr {$total / [llength $pins] + $offset}]
}

# Clock sink pins off the tree through buffer chains of their own, each at a target arrival at SS.
# The taps are a dict of sink pin (an instance pin) and {name measured_pin reference_pins offset}:
# the arrival at the measured pin follows the mean at the reference pins plus the offset. Each chain
# starts with a buffer at a tap two buffers ahead of the target and one at the sink. Then, round by
# round, a buffer is added ahead of the sink while the arrival is more than half a buffer early, and
# the head moves to an earlier tap while it is more than 15 ps late. The targets move a little as
# the chains load the tree.
proc tap_clock_pins {sinks} {
    set block [ord::get_db_block]
    set taps [tree_taps]
    puts "cts: [llength $taps] tap points on the clk tree"
    set stage_delay 30.0
    set late_limit 15.0
    dict for {sink item} $sinks {
        lassign $item name measured pins offset
        lassign [pin_centre $sink] x y
        set stages($name) 2
        $sink disconnect
        add_tap_buffer $sink $name [tap_before $taps [expr {[pins_arrival $pins $offset] - 2 * $stage_delay}] $x $y]
        $sink connect [$block findNet ${name}_y]
        add_tap_buffer $sink ${name}_2
    }
    global_connect

    for {set round 1} {$round <= 12} {incr round} {
        detailed_placement -max_displacement {1000 170}
        estimate_parasitics -placement
        set changed 0
        dict for {sink item} $sinks {
            lassign $item name measured pins offset
            set error [expr {[rise_arrival $measured slow] - [pins_arrival $pins $offset]}]
            if {$error < -$stage_delay / 2} {
                incr stages($name)
                add_tap_buffer $sink ${name}_$stages($name)
                incr changed
            } elseif {$error > $late_limit} {
                set buffer [$block findInst $name]
                set input [$buffer findITerm A]
                lassign [pin_centre $sink] x y
                set tap [tap_before $taps [expr {[rise_arrival [get_pins $name/A] slow] - $error}] $x $y]
                if {[lindex $tap 0] ne [$input getNet]} {
                    $input disconnect
                    $input connect [lindex $tap 0]
                    $buffer setLocation [ord::microns_to_dbu [lindex $tap 2]] [ord::microns_to_dbu [lindex $tap 3]]
                    incr changed
                }
            }
        }
        puts "cts: tap round $round changed $changed clock paths"
        if {$changed == 0} {
            break
        }
        global_connect
    }
    return [array get stages]
}

# Move each chain of delay cells that hold repair put on an input port's net, with the port's own
# buffer (named hold* and port_buffer*, one after another, each the only load of the net before it) to the cells that the chain drives, so that the port's own driver takes the long wire from the die's
# edge and the delay cells drive only a short one, to the load nearest the pin
proc move_port_delay_cells {} {
    set block [ord::get_db_block]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set net [$bterm getNet]
        set chain {}
        while {1} {
            set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
            if {[llength $sinks] != 1 || !([string match hold* [[lindex $sinks 0] getName]] || [string match port_buffer* [[lindex $sinks 0] getName]])} {
                break
            }
            set delay [lindex $sinks 0]
            lappend chain $delay
            set net ""
            foreach iterm [$delay getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
            if {$net eq "" || $net eq "NULL"} {
                break
            }
        }
        if {![llength $chain] || $net eq "" || $net eq "NULL"} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads]} {
            continue
        }
        # The load nearest the pin, so that the wire from the pin to it is the one that all share
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set best ""
        foreach iterm $loads {
            set box [$iterm getBBox]
            set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
            if {$best eq "" || $distance < $best} {
                lassign [list $distance $load_x $load_y] best x y
            }
        }
        foreach delay $chain {
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            incr moved
        }
    }
    puts "cts: $moved delay cells on input ports moved to their loads"
}

# Clock pins of the registers that a clock gate drives, through the buffers of its gated tree
proc gated_sinks {gate} {
    set pins {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# The tree builder hangs a clock gate on the tree as if it were a register, so the registers behind
# it, one gate and one or two buffer levels further on, took the clock about 100 ps after the
# registers on the free tree (at FF 487 ps against 382 in one gather), and hold repair put about
# 4,400 delay cells on the paths between the two kinds, scan hops most of all. Round by round, each
# gate whose registers' mean arrival is more than 15 ps off the free registers' mean moves to the
# tap of the tree, within 60 um (or further where none is), whose driver's arrival at SS brings that
# mean nearest to the free registers' mean. Returns the number of gates moved.
proc balance_clock_gates {free_pins} {
    set block [ord::get_db_block]
    set taps [lmap tap [tree_taps] {expr {[string match *_clk_regs [[lindex $tap 0] getName]] ? $tap : [continue]}}]
    set tree_nets [lmap tap [tree_taps] {[lindex $tap 0] getName}]
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || [$clock getName] ni $tree_nets} continue
        set sinks [gated_sinks $inst]
        if {[llength $sinks]} {
            dict set gates $inst $sinks
        }
    }
    set limit 15.0
    set moved {}
    set best_tap {}
    for {set round 1} {$round <= 6} {incr round} {
        estimate_parasitics -placement
        set free_mean [pins_arrival $free_pins 0.0]
        set changed 0
        set worst 0.0
        dict for {gate sinks} $gates {
            set error [expr {[pins_arrival $sinks 0.0] - $free_mean}]
            set worst [expr {abs($error) > abs($worst) ? $error : $worst}]
            set input [$gate findITerm CLK]
            if {![dict exists $best_tap $gate] || abs($error) < [lindex [dict get $best_tap $gate] 0]} {
                dict set best_tap $gate [list [expr {abs($error)}] [$input getNet]]
            }
            if {abs($error) <= $limit} continue
            set current ""
            foreach iterm [[$input getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set current [rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow]
                }
            }
            lassign [pin_centre $input] x y
            set best ""
            foreach reach {60 120 240} {
                foreach tap $taps {
                    lassign $tap net arrival tap_x tap_y
                    if {abs($tap_x - $x) + abs($tap_y - $y) > $reach} continue
                    set left [expr {abs($error + $arrival - $current)}]
                    if {$best eq "" || $left < [lindex $best 1]} {
                        set best [list $net $left]
                    }
                }
                if {$best ne "" && [lindex $best 1] <= $limit} break
            }
            if {$best ne "" && [lindex $best 1] < abs($error) - 5.0 && [lindex $best 0] ne [$input getNet]} {
                $input disconnect
                $input connect [lindex $best 0]
                dict set moved $gate 1
                incr changed
            }
        }
        puts [format "cts: gate round %d: free registers' mean %.1f ps at SS, worst gated mean %.1f ps off it, %d gates moved" \
            $round $free_mean $worst $changed]
        if {$changed == 0} {
            break
        }
    }

    # Moves of one gate shift the others a little. Where the rounds end with gates still moving,
    # each gate goes back to the tap that served it best.
    set restored 0
    dict for {gate item} [expr {$changed ? $best_tap : {}}] {
        set input [$gate findITerm CLK]
        if {[lindex $item 1] ne [$input getNet]} {
            $input disconnect
            $input connect [lindex $item 1]
            incr restored
        }
    }
    if {$restored} {
        estimate_parasitics -placement
        set free_mean [pins_arrival $free_pins 0.0]
        set worst 0.0
        dict for {gate sinks} $gates {
            set error [expr {[pins_arrival $sinks 0.0] - $free_mean}]
            set worst [expr {abs($error) > abs($worst) ? $error : $worst}]
        }
        puts [format "cts: %d gates back on their best taps, worst gated mean %.1f ps off the free registers' mean" $restored $worst]
    }
    return [dict size $moved]
}
