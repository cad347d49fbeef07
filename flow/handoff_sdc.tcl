source flow/corners.tcl
source flow/group_slack.tcl
set mode $::env(HANDOFF_MODE)
read_mode_at_both_corners $mode

# CONSTRAINTS
# The mode's SDC is read on the extracted layout with the trees built, as sign-off reads
# it. write_sdc keeps each reference register of the port budgets by name, and the file
# then stands without the helper. The parasitics are read again after the SDC, because a
# load set after them is timed wrongly until they are.
read_spef $build/final.spef
set clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $build/final.spef
write_sdc -mode $mode $::env(HANDOFF_SDC)

# REFERENCE FIGURES
set figures [open $::env(HANDOFF_FIGURES) w]
foreach row [group_slack] {
    puts $figures $row
}
close $figures
