# Functional clocks and interfaces of qae, read by perf.sdc and eff.sdc (ps, fF)

# source clocks
# clk_pa at 900 MHz, the speed grade of release 1.6. The 800 MHz part runs the same layout slower.
set clk_pa_period 1111
create_clock -name clk_pa -period $clk_pa_period [get_ports clk_pa]
create_clock -name clk_pb -period 2500 [get_ports clk_pb]
create_clock -name clk_mesh -period 1000 [get_ports clk_mesh]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

# clk_q starts at the output of the selector's OR gate, which is an inner pin.
# The mode file names the source that drives it.
set selector_or_out [get_pins -hierarchical *u_clk_sel*u_or/Y]
create_generated_clock -name clk_q -source [get_ports $clk_q_source] \
  -master_clock $clk_q_source -divide_by 1 $selector_or_out

# uncertainty
set_clock_uncertainty -setup 38 [get_clocks clk_pa]
set_clock_uncertainty -setup 75 [get_clocks clk_pb]
set_clock_uncertainty -setup $clk_q_setup_uncertainty [get_clocks clk_q]
set_clock_uncertainty -setup 30 [get_clocks clk_mesh]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks {clk_pa clk_pb clk_q clk_mesh clk_reg}]

# Functional operation: the test muxes pass the functional clocks and every
# clock gate's test enable is low.
set_case_analysis 0 [get_ports test_mode]
# Scan chains do not shift outside the shift mode.
set_case_analysis 0 [get_ports scan_en]
# No tester is connected in the functional modes, so scan_clk is held low.
set_case_analysis 0 [get_ports scan_clk]
# The selector stays on the mode's source, so the OR gate's input from the
# other source's clock gate stays low.
set_case_analysis 0 [get_pins -hierarchical *u_clk_sel*u_or/$selector_idle_input]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have typical views only (0.7 V, 25 C), so they take 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeram7_256x34 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# mesh stop ports on clk_mesh
set mesh_inputs [get_ports -filter "direction == input" {cmd_* cpl_* chi_*}]
set mesh_outputs [get_ports -filter "direction == output" {cmd_* cpl_* chi_*}]
set mesh_outside [at_mean_arrival clk_mesh]
set_input_delay {*}$mesh_outside -max 450 $mesh_inputs
set_input_delay {*}$mesh_outside -min 40 $mesh_inputs
set_output_delay {*}$mesh_outside -max 500 $mesh_outputs
set_output_delay {*}$mesh_outside -min 0 $mesh_outputs

# register port on clk_reg
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set reg_outside [at_mean_arrival clk_reg]
set_input_delay {*}$reg_outside -max 5500 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 5500 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Crossings. Every path between two asynchronous clocks passes a two-flop
# synchronizer, a Gray pointer or data held under a synchronized handshake, so
# each gets the faster clock's period as a plain bound and no hold check.

# Gray pointers and FIFO words from the mesh side into clk_q
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mesh] -to [get_clocks clk_q]
set_false_path -hold -from [get_clocks clk_mesh] -to [get_clocks clk_q]
# Gray pointers, FIFO words and the engine's reset-done level into clk_mesh
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_q] -to [get_clocks clk_mesh]
set_false_path -hold -from [get_clocks clk_q] -to [get_clocks clk_mesh]
# Request and held access of the register port into clk_q
set_max_delay $clk_q_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_q]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_q]
# Acknowledge, read data and status levels back into clk_reg
set_max_delay $clk_q_period -ignore_clock_latency -from [get_clocks clk_q] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_q] -to [get_clocks clk_reg]
# Selector interlock, the clk_pa enable into the clk_pb synchronizer
set_max_delay $clk_pa_period -ignore_clock_latency -from [get_clocks clk_pa] -to [get_clocks clk_pb]
set_false_path -hold -from [get_clocks clk_pa] -to [get_clocks clk_pb]
# Selector interlock, the clk_pb enable into the clk_pa synchronizer
set_max_delay $clk_pa_period -ignore_clock_latency -from [get_clocks clk_pb] -to [get_clocks clk_pa]
set_false_path -hold -from [get_clocks clk_pb] -to [get_clocks clk_pa]
# The selector's clk_pb enable, synchronized into clk_reg for STATUS
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk_pb] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_pb] -to [get_clocks clk_reg]

# Asynchronous inputs. The clock select and the resets enter two-flop
# synchronizers, so each path is bounded by the period of the capturing clock.
# clk_sel and the selector's power-on reset, into the clk_pa side
set_max_delay $clk_pa_period -ignore_clock_latency -from [get_ports {clk_sel rst_por_n}] -to [get_clocks clk_pa]
# clk_sel and the selector's power-on reset, into the clk_pb side
set_max_delay 2500 -ignore_clock_latency -from [get_ports {clk_sel rst_por_n}] -to [get_clocks clk_pb]
# Core and link resets into their clk_q synchronizers
set_max_delay $clk_q_period -ignore_clock_latency -from [get_ports {rst_q_n rst_mesh_n}] -to [get_clocks clk_q]
# Mesh reset, and the core reset of the command FIFOs, into clk_mesh synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_q_n rst_mesh_n}] -to [get_clocks clk_mesh]
# Register port reset into its clk_reg synchronizer
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_reg_n] -to [get_clocks clk_reg]
# No hold check on any asynchronous input
set_false_path -hold -from [get_ports {clk_sel rst_por_n rst_q_n rst_mesh_n rst_reg_n}]
# A zero input delay gives clk_sel a launching clock on each side, so that the
# first synchronizer stages count as constrained endpoints. The bounds above
# still decide the paths.
set_input_delay 0 -clock clk_pa [get_ports clk_sel]
set_input_delay 0 -clock clk_pb -add_delay [get_ports clk_sel]
# clk_sel_ack reports the selector's clk_pb enable to the power controller,
# which synchronizes it.
set_max_delay 2500 -ignore_clock_latency -to [get_ports clk_sel_ack]
set_false_path -hold -to [get_ports clk_sel_ack]

# Outside the shift mode the chains hold still (scan_en is 0), so the scan
# ports only keep the shift mode's 4 ns as a plain bound.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
# Each chain starts in one functional domain, and a zero input delay on every
# functional clock gives each chain head a launching clock.
set_input_delay 0 -clock clk_q [get_ports scan_in*]
set_input_delay 0 -clock clk_mesh -add_delay [get_ports scan_in*]
set_input_delay 0 -clock clk_reg -add_delay [get_ports scan_in*]
# Scan outputs, bounded alike
set_max_delay 4000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
