# Parasitics of the routed block for the hand-off

source [file join [file dirname [file normalize [info script]]] handoff_kit.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

read_kit_lef
read_def $::env(HANDOFF_DEF)

# The technology LEF gives the cuts no resistance, so they take the kit's values from its RC
# settings (in kOhm a cut), as the sign-off extraction does. The router's own extractor gave 10%
# more capacitance and read setup 14 ps worse at SS than sign-off, so the hand-off SPEF comes
# from this extractor.
set tech [ord::get_db_tech]
set settings [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    [$tech findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    puts [format "handoff: cut %s %.1f ohm" $cut [expr {$kohm * 1000.0}]]
    incr cuts
  }
}
close $settings
if {$cuts == 0} {
  error "handoff: no via resistance in $platform_dir/setRC.tcl"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
