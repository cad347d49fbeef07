# FAST CORNER
# Hold is repaired at FF as well as SS. The SRAM views are typical only, so the same
# files serve both corners and the SDC's macro derates cover them. The kit has two FF
# views of the RVT simple cells, and the older one matches the date of the others.
set fast_libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend fast_libraries [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
    }
}
# The reader wants a scene once there are several. Each scene takes its own libraries
# from define_scene, so the slow scenes keep timing with the SS views alone.
foreach library $fast_libraries {
    read_liberty -corner func_slow $library
}

# The bar covers only the libraries read before it, so it is set again for these.
set_dont_use $repair_dont_use

foreach macro $macro_masters {
    lappend fast_libraries $kit/lib/NLDM/$macro.lib
}

foreach mode {func shift capture} {
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
}
set_mode func
