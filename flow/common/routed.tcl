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

# Repair hold in scan shift mode, then return to the functional constraints
# Shift mode lets every input change from 0 ps after the clock, where the functional
# budgets give the staging read data 45 ps, so the flow repairs both.
proc repair_shift_hold {shift_sdc func_sdc margin} {
    read_sdc_strict $shift_sdc
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin $margin
    read_sdc_strict $func_sdc
    set_propagated_clock [all_clocks]
}
