# Layout settings of level qae, by stage

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28 fakeram_256x128 fakeram7_256x34}
set macro_counts {4 8 4 4 1}

# floorplan
set utilization 0.56
set utilization_tolerance 0.03
set aspect_limit 1.3
# Core fixed at the outline step of release 1.2, from the clock-gated netlist at 56%
set frozen_core {172.854 173.070}
set frozen_die {177.174 177.390}
set core_margin 2.16
set macro_halo_x 1.944
set macro_halo_y 1.08
set port_strip 14.04
set fifo_channel 7.02
set bank_channel 14.04
set fifo_bank_channel 14.04
set pair_channel 14.04
# Rows between the ticket and the sequence register files, where the S2 and S3 nets from the
# command buffer to the banks cross the column on M2 and M4 instead of on M6 over the macros
set column_gap 14.04
# Rows between that column and bank 0, which join the gap to the strip under the banks
set column_channel 14.04
# A strip of rows beside a macro is kept at least this tall, so that it gets taps.
set min_row_run 14.04
set channel_density 50
# The FIFO row's channels and the strip under the banks are filled further than the channels at the
# macros' pin edges, so that the placer moves logic out of the west region, which otherwise packs to
# the placer's own cap while the east column stays near half full. The bank channels keep the pin
# escapes of the banks, where M3 ran one track over at 60%.
set east_channel_density 70
set strip_density 75
# The rows under the north pins hold their port buffers and wires. At the general density they
# packed to 75% and were one track over in global routing at spots that moved from run to run
# (R14n), so they take at most 65%.
set port_strip_density 65

# M7 straps of the power grid, which the macro placement also reads
set m7_strap_width 0.544
set m7_strap_pitch 10.24
set m7_strap_offset 2.0

# pins
set north_layers {M5 M7}
set west_layers {M4 M6}
set west_pin_pitch 0.576

# placement
# Signals stay off M1, which holds the cells' own pins and the rails.
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.3
# Above M4 there are no cell or SRAM pins to reach, so those layers keep a smaller reserve. M6 is
# the only horizontal signal layer over the SRAMs, and the bank read data crosses banks 1 and 2 on
# it to the merge under them. With 0.2 there, 15 M6 edges at the east pin edge of bank 2 overflowed
# at global route, and 0.1 left one or two, where the macro's pin escapes leave 3 to 8 M6 tracks
# to a routing cell against about 13 elsewhere. Capacity there is counted in whole tracks, so any
# reserve takes one of the 4 or 9, and 0.05 left the same two over as 0.1. Placement spreads cells
# by the reserve of 0.1, and the router takes M6 whole.
set layer_adjustments {M5-M7 0.2 M6 0.1}
# M3 runs along the macros' M4 pin edges. With the east column fuller it was one track over at the
# banks' pin edges and over the tail ticket register file in three layouts out of five, so the router
# keeps 25% of M3 in reserve rather than 30%.
set route_layer_adjustments {M5-M7 0.2 M6 0.0 M3 0.25}
set place_density 0.68
set route_target 0.85
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# spare cells
# The mix follows the logic of the command buffer, the ownership engine and S2/S3 of the slot pipe
# (inverters, AO32 enable muxes, two-input gates) and what a change of about ten gates needs. The
# flops are plain DFFHQNx1. The tree stage restitches every SDFH flop onto the chains, and stops on
# a dont-touch one, while the shift run fails on any SDFH flop left off a chain.
set spare_mix {DFFHQNx1 2 INVx1 3 INVx2 1 BUFx2 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AO21x1 1 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 AO22x1 1 AO32x1 2 XOR2x2 1}
set spare_flavour _ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_L
# Islands shared over a grid of columns by rows in proportion to the placed cells of each tile, and
# extra islands over the clusters of the blocks that the last functional change went to
set spare_grid {4 4}
set spare_grid_islands 20
set spare_focus {own u_core.u_own.* 6 cmd_buf u_core.u_cmd_buf.* 3 slot_pipe u_core.u_slot_pipe.s[23]_* 3}
set spare_rows 2
# bounds of the floorplan check: share of the standard cells (%) and island size (um)
set spare_share {0.8 1.5}
set spare_island_span 12
# Each floorplan region is held this close (points) to the placed density of all rows.
set region_tolerance 8


# clock trees and repair (ps)
set cts_max_skew 50
# An SRAM's clock buffer is fed from a tree net within this reach (um), and its own delay is
# taken as this (ps) when the net is first chosen; the tree stage measured 38 to 47 ps.
set sram_reach 30
set sram_buffer_delay 40
# Most clock pins that one power clock gate drives; a larger group gets copies of its gate
set gate_max_loads 32
# A clk_q leaf net whose latest sink lies this far (ps) ahead of the tree's middle gets a delay. The
# skew check takes the earliest early arrival against the latest late one, which adds about 25 ps to
# the tree's own spread, so the early leaves are brought up from 10 ps under the middle.
set early_window 10
# Drive of a power clock gate by the number of pins it drives (over the figure: that cell)
set gate_drive {0 ICGx2_ASAP7_75t_L 16 ICGx3_ASAP7_75t_L 32 ICGx4_ASAP7_75t_L 48 ICGx5_ASAP7_75t_L 64 ICGx8DC_ASAP7_75t_L}
# A tree whose middle latency lies this far under that of clk_q gets a delay chain (scan shift reaches all roots at once).
set balance_tolerance 8
# The placement estimate read the clk_q tree 46 ps later than extraction did in shift, and the short
# trees of clk_reg and the selector's synchronizers, which lie beside their muxes, only 17 ps later.
# Trees of fewer sinks than small_tree_sinks therefore aim this far (ps) under the estimated middle.
set small_tree_sinks 200
set small_tree_offset 25
# Setup margins of the repair after the tree and at global route. The density spread of release 1.4
# moved logic away from its fan-in, and with the old margins of 10 and 0 ps perf closed at +46 ps
# after the routed rounds; 100 ps after the tree gave +136 ps. With the AND-OR test muxes the
# global-route estimate read 70 ps under the routed slack (86 against 157 ps on R14n), and a repair
# there at 110 ps resized 13,000 cells and overflowed M2 and M4, so that stage mends only slack
# under 60 ps.
set setup_margin 100
set route_setup_margin 60
# Hold margins at the fast corner, each on top of the 10 ps hold uncertainty (and the fakeram
# inputs' own 50 ps requirement), from the gap between the flow's extracted hold and sign-off's at
# the endpoints that sign-off read under 15 ps on R14l (scripts/hold_gap.py): the flow read up to
# 2.7 ps above sign-off at flops, 1.6 ps at scan inputs, 4.5 ps at SRAM data inputs and 4.9 ps at
# the command port registers in shift. The tree stage takes the routed rounds' margin.
set hold_margin 3
set eco_hold_margin 3
# SRAM data inputs keep 6 ps, each by a delay buffer of its own where the repair left less.
set sram_hold_margin 6
# Input ports in the shift round
set shift_port_hold_margin 5.5

# scan
set scan_chains 8
set scan_enable_fanout 24
# The clock selector and the reset synchronizers keep their own flops, off the chains.
set scan_exclude {u_clk_sel* u_rst_*}
set sync_first_stage *u_sync_*meta*

# routing
set route_slack_floor 50
# Skew (ps) that the evening of the routed trees aims at, and its most rounds
set clock_repair_skew 40
set clock_repair_rounds 3
set route_time_limit 4500
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
