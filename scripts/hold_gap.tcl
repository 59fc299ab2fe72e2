# Hold slack at FF of the endpoints in ENDPOINTS, timed the flow's way: both corners in one session
# and the flow's own extraction of its last repair round

set timing_corners {slow fast}
source [file join [file dirname [file normalize [info script]]] .. flow kit.tcl]

set layout [env_or LAYOUT $build_dir/5_eco_shift.odb]
set spef [env_or SPEF $build_dir/5_eco_shift.spef]
set endpoints_file [env_or ENDPOINTS ""]
set out [env_or OUT $build_dir/hold_gap.tsv]
if {$endpoints_file eq "" || ![file exists $endpoints_file] || ![file exists $spef]} {
  error "hold gap: no endpoint list ($endpoints_file) or no extraction ($spef)"
}

read_db $layout
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $spef

set input [open $endpoints_file r]
set output [open $out w]
set count 0
foreach line [split [read $input] "\n"] {
  if {$line eq ""} {
    continue
  }
  regsub -all {([][])} $line {\\\1} name
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] == 0} {
    error "hold gap: $line is not in the layout"
  }
  set slack [get_property [lindex $pins 0] slack_min]
  if {![string is double -strict $slack]} {
    error "hold gap: $line has no hold slack"
  }
  puts $output "$line\t$slack"
  incr count
}
close $input
close $output
puts "hold gap: $count endpoints written to $out"
