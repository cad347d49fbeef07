source flow/corners.tcl
source flow/group_slack.tcl

set sdc $::env(CHECK_SDC)
set tolerance 0.05

# STANDING ALONE
# The file may source nothing, and the session has no budget helper, so a call of it
# stops the read.
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s} $text]} {
    puts "FAIL [file tail $sdc] sources another file"
    exit 1
}

# TIMING
# The same session as the one that wrote the reference figures from the committed SDC.
read_mode_at_both_corners $::env(CHECK_MODE)
read_spef $build/final.spef
read_sdc $sdc
read_spef $build/final.spef
set rows [group_slack]
set figures [open $::env(CHECK_FIGURES) w]
foreach row $rows {
    puts $figures $row
}
close $figures

# COMPARISON
# Every scene, group, path set and side of the committed SDC must appear with the same
# slack, and no other.
set file [open $::env(CHECK_REFERENCE)]
set expected {}
foreach row [split [string trim [read $file]] \n] {
    dict set expected [lrange $row 0 3] [lindex $row 4]
}
close $file
set found {}
foreach row $rows {
    dict set found [lrange $row 0 3] [lindex $row 4]
}

set failures 0
set compared 0
puts [format "%-14s %-14s %-8s %-6s %10s %10s  %s" scene group paths side committed handoff result]
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    set old [expr {[dict exists $expected $key] ? [dict get $expected $key] : "missing"}]
    set new [expr {[dict exists $found $key] ? [dict get $found $key] : "missing"}]
    set result ok
    if {$old ne $new && !([string is double -strict $old] && [string is double -strict $new]
            && abs($old - $new) <= $tolerance)} {
        set result DIFFERS
        incr failures
    }
    if {[string is double -strict $old]} {
        incr compared
    }
    puts [format "%-14s %-14s %-8s %-6s %10s %10s  %s" {*}$key $old $new $result]
}

if {$failures || !$compared} {
    puts "FAIL [file tail $sdc]: $failures of [dict size $expected] figures differ by more than $tolerance ps, $compared timed"
    exit 1
}
puts "PASS [file tail $sdc]: $compared timed figures at SS and FF within $tolerance ps of the committed SDC"
