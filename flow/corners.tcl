set kit $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# LIBRARIES BY CORNER
# The SRAM views are typical only, so the same files serve both corners.
proc corner_libraries {corner} {
    set suffix [dict get {slow SS fast FF} $corner]
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            lappend libraries [lindex [lsort [glob $::kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]] 0]
        }
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
        lappend libraries $::kit/lib/NLDM/$macro.lib
    }
    return $libraries
}

# ONE MODE AT BOTH CORNERS
# The final layout with a scene for each corner of the mode. The budget helper ranks the
# registers over every scene, so in this session it names the register nearest the mean
# arrival at SS and FF together.
proc read_mode_at_both_corners {mode} {
    foreach corner {slow fast} {
        foreach library [corner_libraries $corner] {
            read_liberty $library
        }
    }
    read_db $::build/final.odb
    set_mode $mode
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
}
