# Floorplan of level qae: outline, rows, tracks, macros, taps and pins

source [file join [file dirname [info script]] kit.tcl]

read_verilog $netlist
link_design qae
read_sdc $sdc_file

# outline from flow/outline.py
source $build_dir/outline.tcl
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $platform_dir/openRoad/make_tracks.tcl

source $flow_dir/macros.tcl

# Rows are kept out of a halo round each macro for its pin escapes, and end caps double as taps.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Each pin is asked for on the die edge and moved half its length inward, which is only noted.
suppress_message PPL 70
source $flow_dir/pins.tcl

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
