set design_in $::env(BUILD)/2_floorplan.odb
source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Every plain rising-edge flop becomes the SDFH of its size and threshold. The OCC
# control flops run on the ungated clock and stay plain, and so does the first stage of
# each synchronizer, which must never take a scan value.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    if {[regexp {(^|\.)occ_} $name] || [regexp {(^|\.)meta\$} $name]} {
        incr kept
        continue
    }
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] "${name}_scan"]
    foreach pin {CLK D QN} {
        [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan: $swapped flops swapped, $kept left plain"

source flow/scan_stitch.tcl

write_db $build/3_scan.odb
write_def $build/3_scan.def
