# STAGE TIMING
# One line a scene, in ps: worst setup slack, its total, worst hold slack.
proc report_stage_timing {stage} {
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        puts [format "timing %s %-14s setup %8.1f tns %12.1f hold %8.1f" $stage $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene]]
    }
}
