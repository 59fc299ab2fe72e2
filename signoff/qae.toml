# Sign-off configuration of level qae
include = ["signoff/qae.limits.toml", "signoff/qae.power.toml"]
design = "design.json"

# -D layout=build/qae/4_place judges a placed database where no routed one exists yet
[vars]
layout = "build/qae/6_final"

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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_mesh_if.*write_gray", "u_mesh_if.*read_gray"]
reason = "Gray pointers of the flop FIFOs and the DAT FIFOs between clk_mesh and clk_q"

[[crossing]]
scheme = "qualified"
from = ["u_mesh_if.*storage"]
reason = "flop FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_req", "u_regs.remote_ack"]
reason = "four-phase request and acknowledge of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_wr", "u_regs.cross_word", "u_regs.cross_wdata", "u_regs.read_q"]
reason = "register access held stable while its synchronized request or acknowledge is high"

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
