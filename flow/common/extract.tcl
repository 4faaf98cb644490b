# Extraction that the timer sees
# extract_parasitics fills the database's RC network but annotates no net in the timer, which
# went on timing the routed wires as if they had no resistance or capacitance: the views'
# clock latency came out near 150 ps at SS where sign-off reads 246. The parasitics therefore go
# out as SPEF and back in, for every scene of the session, and the run stops if most drivers
# stay unannotated.
proc extract_annotated {spef} {
    extract_routed
    write_spef $spef
    set scenes [sta::scenes]
    if {[llength $scenes] <= 1} {
        read_spef $spef
    } else {
        foreach scene $scenes {
            read_spef -corner $scene $spef
        }
    }
    utl::redirectStringBegin
    report_parasitic_annotation
    set report [utl::redirectStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
        utl::error FLW 22 "no parasitic annotation report: $report"
    }
    set drivers 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            incr drivers
        }
    }
    puts "extract: $spef read into [llength $scenes] scene(s), $unannotated of $drivers nets without parasitics"
    if {$unannotated > 0.05 * $drivers} {
        utl::error FLW 23 "$unannotated of $drivers nets have no parasitics after reading $spef"
    }
}
