# ASAP7 views and settings

set kit_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set kit_vts {L SL}

# Read the technology and cell LEFs
proc read_kit_lefs {} {
    global kit_dir kit_vts
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $kit_vts {
        read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
}

# Read the Liberty of one corner (SS, TT or FF) in every flavor
proc read_kit_libs {corner} {
    global kit_dir kit_vts
    suppress_message STA 1212
    foreach vt $kit_vts {
        foreach lib [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*]] {
            if {[string match *FAKE* $lib]} continue
            read_liberty $lib
        }
    }
}

# Read the slow and fast corners together, for hold repair at both
proc read_kit_corners {} {
    global kit_dir kit_vts
    suppress_message STA 1212
    define_corners slow fast
    foreach {corner name} {slow SS fast FF} {
        foreach vt $kit_vts {
            foreach lib [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${name}_nldm_*.lib*]] {
                if {[string match *FAKE* $lib]} continue
                read_liberty -corner $corner $lib
            }
        }
    }
}

# Apply the wire models, layer limits and cell restrictions
proc kit_settings {max_layer} {
    global kit_dir
    source $kit_dir/setRC.tcl
    set_routing_layers -signal M2-$max_layer -clock M3-$max_layer
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*}
}
