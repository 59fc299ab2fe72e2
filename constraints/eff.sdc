# qae, efficiency mode: clk_q from clk_pb (ps, fF)

set clk_q_source clk_pb
set clk_q_period 2500
set clk_q_setup_uncertainty 75
set selector_idle_input A
source [file join [file dirname [info script]] common.tcl]
