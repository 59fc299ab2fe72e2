# qae, performance mode: clk_q from clk_pa (ps, fF)

set clk_q_source clk_pa
set clk_q_period 1111
set clk_q_setup_uncertainty 38
set selector_idle_input B
source [file join [file dirname [info script]] common.tcl]
