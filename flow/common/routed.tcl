# Stage helpers from the clock tree on: extraction as the platform models vias, and
# hold repair in both modes

# Extract the routed wires with the via resistances of the platform's wire model
# The technology LEF gives every cut layer a resistance of 0, which hides the vias' part of
# clock latency and slew. The values are those of the platform's setRC.tcl, in ohms a cut.
# The database's own values come back afterwards, so that a database written later is unchanged.
proc extract_routed {} {
    global kit_dir
    set tech [ord::get_db_tech]
    set kept {}
    foreach {name ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        set layer [$tech findLayer $name]
        lappend kept $layer [$layer getResistance]
        $layer setResistance $ohms
    }
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    foreach {layer ohms} $kept {
        $layer setResistance $ohms
    }
}

# Read the shift-mode constraints with scan_en left free
# The shift SDC holds scan_en at 1, which holds the SE pin of every ASAP7 clock gate at 1, and
# OpenSTA then passes no clock edge through the gate: the gated registers go untimed, and the
# mean clock arrival that the port budgets count from leaves them out. Sign-off times them. The
# flow therefore reads a run-time copy of the SDC without that one line, which times both the
# scan and the functional paths of every register at the shift-mode budgets. read_sdc adds to
# the constraints already read, so the functional mode's case analysis on scan_en goes first.
proc read_shift_sdc {shift_sdc} {
    global build
    unset_case_analysis [get_ports scan_en]
    set in [open $shift_sdc]
    set text [read $in]
    close $in
    set kept {}
    set dropped 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*set_case_analysis\s+1\s+\[get_ports scan_en\]} $line]} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    if {$dropped != 1} {
        utl::error FLW 20 "$shift_sdc: expected one case analysis on scan_en, found $dropped"
    }
    # scan_en is constant in both modes that sign-off times, so it starts no path here either
    lappend kept "set_false_path -from \[get_ports scan_en\]"
    set copy $build/[file rootname [file tail $shift_sdc]]_flow.sdc
    set out [open $copy w]
    puts $out [join $kept "\n"]
    close $out
    read_sdc_strict $copy
    set_propagated_clock [all_clocks]
}

# Repair hold in scan shift mode, then return to the functional constraints
# Shift mode lets every input change from 0 ps after the clock, where the functional
# budgets give the staging read data 45 ps, so the flow repairs both.
proc repair_shift_hold {shift_sdc func_sdc margin} {
    read_shift_sdc $shift_sdc
    repair_timing -hold -hold_margin $margin
    read_sdc_strict $func_sdc
    set_propagated_clock [all_clocks]
}

# Let hold repair use the kit's delay cells
# The platform's dont-use list bars every *xp* cell, and with them the delay cells HB1xp67 to
# HB4xp67. Hold repair then strings BUFx2 cells, four of them on each staging read bit in shift
# mode, and the buffers took the tile past what its router could route. One delay cell does the
# work of several buffers.
proc free_delay_cells {} {
    set cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
    if {[llength $cells] == 0} {
        utl::error FLW 21 "no HB delay cells in the libraries read"
    }
    unset_dont_use $cells
}
