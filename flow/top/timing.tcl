# Top timing helpers

# Arrival of the rising clk edge at a pin at one corner, midway between early and late, in ps;
# empty where no rising edge arrives
proc rise_arrival {pin corner} {
    utl::redirectStringBegin
    report_arrival -scene $corner -digits 2 $pin
    set text [utl::redirectStringEnd]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Stop on a gap in the constraints. The reset ports are asynchronous and carry a bound of their own
# in place of an input delay, which check_setup does not count: they may lack an input delay, and
# the first stages of their synchronizers may show as unconstrained if a bound reaches them.
proc check_top_constrained {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [split [string trim [utl::teeStringEnd]] "\n"]
    set gaps {}
    set heading ""
    foreach line $log {
        if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> heading]} {
            continue
        }
        set item [string trim $line]
        if {$heading eq "input ports missing set_input_delay" && $item in {rst_n cfg_rst_n}} {
            continue
        }
        if {[string match "unconstrained endpoint*" $heading]} {
            utl::redirectStringBegin
            report_checks -to [get_pins $item] -path_delay max -format end
            if {[string match "*max_delay/setup group path delay*" [utl::redirectStringEnd]]} {
                continue
            }
        }
        lappend gaps "$heading: $item"
    }
    if {[llength $gaps] > 0} {
        foreach gap [lrange $gaps 0 9] {
            puts "check: $gap"
        }
        utl::error FLW 41 "check_setup is not clean: [llength $gaps] items"
    }
    puts "check: every endpoint is constrained"
}
