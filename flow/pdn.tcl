# Power grid of level qae: rails, straps, the upper mesh and the SRAM grids

source [file join [file dirname [info script]] kit.tcl]

read_db $build_dir/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains Core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.92 -pitch 2.16 -offset 0.54

# M7 carries only sparse straps that join M6 to the mesh, to leave its tracks to signals.
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.256 -pitch $m7_strap_pitch -offset $m7_strap_offset
# M8 and M9 straps take the layers' widest width (2 um), which took the VSS drop at the north-east
# FIFOs, the farthest from a VSS bump, from 3.03% to 2.63%.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.04 -pitch 10.08 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.04 -pitch 10.08 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The kit's cut spacing rules are tighter than the default via arrays on V6 and V8, so both get
# an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grids: M5 straps across the macros' M4 supply bars, joined to the M6 straps above. M6 straps
# every 2.16 um reach both supplies of the 6 um tag RAMs.
set ticket_column_master fakeregfile_128x64
define_pdn_grid -macro -name srams -cells [lsearch -all -inline -not -exact $macro_masters $ticket_column_master] \
  -voltage_domains Core
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# M6 is the only horizontal signal layer over the SRAMs' M1-M4 blockage, and the column of ticket and
# sequence register files is what most nets cross on it. These had the lowest supply drop
# of all SRAMs, so they carry their own M6 straps at three times the core's pitch.
define_pdn_grid -macro -name ticket_column -cells $ticket_column_master -voltage_domains Core
add_pdn_stripe -grid ticket_column -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid ticket_column -layer M6 -width 0.16 -spacing 0.92 -pitch 6.48 -offset 0.54
add_pdn_connect -grid ticket_column -layers {M4 M5}
add_pdn_connect -grid ticket_column -layers {M5 M6}
add_pdn_connect -grid ticket_column -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# The kit leaves M8 and M9 without resistance, so grid analysis needs values for them.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
