# Constraints of one mode resolved on the routed block, for the stand-alone hand-off SDC

source [file join [file dirname [file normalize [info script]]] handoff_kit.tcl]

set mode $::env(HANDOFF_MODE)

# All three corners are loaded together, so that each port delay counts from the register that
# lies nearest the mean clock arrival at every corner, and one file serves them all.
set corners {SS TT FF}
read_kit_liberty $corners
read_kit_lef
read_def $::env(HANDOFF_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_RAW_SDC)
