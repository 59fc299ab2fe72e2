# Sign-off configuration of level qae
include = ["signoff/qae.limits.toml", "signoff/qae.power.toml"]
design = "$design"
# Time-outs at six times their base: at clk_pa 1.111 ns the constraint audit of
# perf and of eff ran past the 60 minutes of patience 3 in the clean release run
# of 1eea7db, beside the project's checks (runs/signoff.rst, section Release 1.6)
patience = 6

# -D layout=build/qae/4_place judges a placed database where no routed one exists yet
# -D design=... runs the bench from another copy of design.json (make bench-800)
[vars]
layout = "build/qae/6_final"
design = "design.json"

[files]
synth = "build/qae/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

# modes, all on one layout
[[mode]]
name = "perf"
sdc = ["constraints/perf.sdc"]

[[mode]]
name = "eff"
sdc = ["constraints/eff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros with our own models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

# The same bench with probes bound to every kit clock gate, the selector's OR and the ticket SRAM
# macros. They attach by cell and macro type and tell the selector's cells from the power gates by
# instance path, so they find the same instances in the RTL and in the flat netlist that the
# mutants run on. +quiet_gates marks the runs that must watch every power gate in a quiet block.
# The last run takes its forwarding case from tests/cases/waiter_case, which parks dequeuers on
# queues 7, 68 and 96 and wakes them one at a time, so that those waiter lists are linked and popped.
# The probe at the selector's OR holds every clk_q phase to 0.625 ns, half of the 800 MHz part's
# period, so these runs keep clk_pa at 1.25 ns; the bench takes the first +period_ns, ahead of
# the one that the sign-off adds. The selector bench checks half of 1.111 ns (make selector).
[[extra_bench]]
top = "qae_tb"
files = ["tb/qae_tb_pkg.sv", "tb/qae_tb.sv", "tb/qae_tb_probes.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=clock_switch +probe_summary +period_ns=1.25",
  "+test=forwarding +probe_summary +quiet_gates +period_ns=1.25",
  "+test=full_empty +probe_summary +quiet_gates +period_ns=1.25",
  "+test=forwarding +cases=tests/cases/waiter_case +probe_summary +quiet_gates +period_ns=1.25"]

# Shift mode alone, with a probe on every kit clock gate: each power gate passes scan_clk
[[extra_bench]]
top = "qae_shift_tb"
files = ["tb/qae_shift_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+shift_cycles=64"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# inputs that the interface specification leaves unused
[[allow]]
what = "unread_input"
names = ["chi_rxdat_flit[0]", "chi_rxdat_flit[1]", "chi_rxdat_flit[2]", "chi_rxdat_flit[3]", "chi_rxdat_flit[4]",
  "chi_rxdat_flit[5]", "chi_rxdat_flit[6]", "chi_rxrsp_flit[0]", "chi_rxrsp_flit[1]", "chi_rxrsp_flit[2]",
  "chi_rxrsp_flit[3]", "chi_rxrsp_flit[4]", "chi_rxrsp_flit[5]", "chi_rxrsp_flit[6]"]
reason = "tgt_id of incoming DAT and RSP flits, which the mesh stop delivers only to this block"

[[allow]]
what = "unread_input"
names = ["chi_rxdat_flit[26]", "chi_rxdat_flit[27]", "chi_rxrsp_flit[26]", "chi_rxrsp_flit[27]"]
reason = "resp_err of incoming flits, on which the block takes no action"

[[allow]]
what = "unread_input"
names = ["chi_rxdat_flit[39]"]
reason = "low bit of data_id, which is 0 for both beats of a line, so bit 40 alone tells them apart"

[[allow]]
what = "unread_input"
names = ["chi_rxrsp_flit[28]", "chi_rxrsp_flit[29]", "chi_rxrsp_flit[30]"]
reason = "resp of RSP flits, since Comp and CompDBIDResp carry no state that the block uses"

[[allow]]
what = "unread_input"
names = ["cmd_data[99]", "cmd_data[100]", "cmd_data[101]", "cmd_data[102]", "cmd_data[103]", "cmd_data[104]",
  "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]",
  "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]",
  "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]",
  "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "reserved bits 127:99 of a command, which the block ignores"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte offset within a 32-bit register, ignored"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_mesh_if.*write_gray", "u_mesh_if.*read_gray"]
reason = "Gray pointers of the flop FIFOs and the DAT FIFOs between clk_mesh and clk_q"

[[crossing]]
scheme = "qualified"
from = ["u_mesh_if.*storage"]
reason = "flop FIFO words, read only below the synchronized write pointer; each word has a clock gate on the write clock that opens only for its own write, so a word read on the other side is never clocked"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_req", "u_regs.remote_ack"]
reason = "four-phase request and acknowledge of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_wr", "u_regs.cross_word", "u_regs.cross_wdata", "u_regs.read_q"]
reason = "register access held stable while its synchronized request or acknowledge is high; the held request and read data sit behind clock gates that open only when a request is taken or answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_q.level_chain", "u_rst_eng.level_chain", "u_core.*"]
to = ["u_regs.u_sync_status.*", "u_mesh_if.u_sync_core_open.*", "u_mesh_if.u_sync_engine_ready.*"]
reason = "reset-done, core_open and flush_done levels from clk_q into clk_reg and clk_mesh"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_sel.u_sync_enable_a.stable", "u_clk_sel.u_sync_enable_b.stable"]
reason = "interlock of the clock selector and its clk_pb enable into STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
reason = "clock select from the power controller, asynchronous"

[[crossing]]
scheme = "reset"
from = ["rst_por_n", "rst_q_n", "rst_mesh_n", "rst_reg_n"]
reason = "asynchronous resets, each released through a synchronizer of the clock it resets"
