set design_in $::env(BUILD)/3_scan.odb
source flow/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed the rows. M5 and M6 straps at the rows' 5.4 um period carry
# the current up to the M7, M8 and M9 mesh, and the M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing
# rules of the kit's deck, so their cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# The SRAM supply pins are M4 bars across the whole macro, which the M5 straps cross.
# The context state SRAMs and the FIFO register files are 6.1 and 8.4 um wide, so the
# core's 5.4 um strap period gave each of them one M5 strap of its own, and sign-off
# read 22.7 mV of drop (3.25%) at a context state SRAM. Those two get M5 straps at a
# quarter of the period, tied to the M6 straps above them. Their grid keeps a narrow
# halo, since the wider one cut the core straps off the rails beside them (PDN-0257).
set large_macros {fakeram_256x128 fakeram_256x64}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $large_macros -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

set small_macros {fakeram_32x46 fakeregfile_64x64}
define_pdn_grid -name small_sram -voltage_domains CORE -macro -cells $small_macros -halo {0.27 0.27 0.27 0.27}
add_pdn_stripe -grid small_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid small_sram -layers {M4 M5}
add_pdn_connect -grid small_sram -layers {M5 M6}

pdngen

write_db $build/4_pdn.odb
write_def $build/4_pdn.def
