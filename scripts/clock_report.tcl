set design_in $::env(CLOCK_DB)
source flow/setup.tcl
source flow/clock_tree.tcl
source flow/constraints.tcl

set latency_limit $::env(CLOCK_LATENCY_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)

# PROPAGATED CLOCKS
# A routed layout is timed with its extracted parasitics, an earlier one by placement.
read_constraints_with_tree {func shift capture}
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    puts "parasitics from $::env(CLOCK_SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics estimated from the placement"
}

# TREES
# Each tree starts below its OCC mux (the ring clock mux for ring_clk), so the OCC's
# control flops on the ungated clock are not counted. SRAM clock pins are sinks.
set trees {}
foreach {port limited} {core_clk 1 rx_clk 1 ring_clk 0} {
    lassign [clock_path $port] path stages
    lassign [tree_below [lindex $path end]] trunk leaves sinks
    set pins [lmap iterm $sinks { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    puts [format "tree %-8s through %d gate and mux cells, %d sinks" $port [llength $stages] [llength $pins]]
    lappend trees [list $port $limited $pins]
}

# ARRIVALS
# Each sink's rising-edge arrival is the late one at the slow corner, derates included.
# Insertion delay is the latest of them and skew their spread.
proc late_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return $late
}

set clock_of_mode {
    func {core_clk core_clk rx_clk rx_clk ring_clk ring_clk}
    shift {core_clk scan_clk rx_clk scan_clk ring_clk scan_clk}
    capture {core_clk core_clk rx_clk rx_clk ring_clk scan_clk}
}
set failures 0
puts [format "%-8s %-9s %-9s %6s %10s %8s  %s" mode tree clock sinks insertion skew result]
foreach mode {func shift capture} {
    set_mode $mode
    foreach tree $trees {
        lassign $tree port limited pins
        set clock [dict get $clock_of_mode $mode $port]
        set times {}
        foreach pin $pins {
            set late [late_arrival $pin $clock ${mode}_slow]
            if {$late ne ""} {
                lappend times $late
            }
        }
        set missing [expr {[llength $pins] - [llength $times]}]
        if {![llength $times]} {
            puts [format "%-8s %-9s %-9s %6d %10s %8s  FAIL (no sink timed)" $mode $port $clock 0 - -]
            incr failures
            continue
        }
        set latest [tcl::mathfunc::max {*}$times]
        set skew [expr {$latest - [tcl::mathfunc::min {*}$times]}]
        set result "no limit"
        if {$limited} {
            set result PASS
            if {$latest > $latency_limit || $skew > $skew_limit || $missing} {
                set result FAIL
                incr failures
            }
        }
        if {$missing} {
            append result " ($missing sinks not reached)"
        }
        puts [format "%-8s %-9s %-9s %6d %10.1f %8.1f  %s" $mode $port $clock [llength $times] $latest $skew $result]
    }
}

if {$failures} {
    puts "FAIL clock trees: $failures over $latency_limit ps insertion or $skew_limit ps skew"
    exit 1
}
puts "PASS clock trees: insertion at most $latency_limit ps, skew at most $skew_limit ps"
