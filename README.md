Notchback-QAE
=============

Notchback-QAE is the coherent lock-free queue accelerator of a server SoC, one
block for each 16-core cluster. It runs enqueue and dequeue operations on
multi-producer, multi-consumer rings that stay in coherent memory. It keeps the
head and tail tickets of 128 queues, owns the ring lines that it works on
through a CHI-style request-node port, and completes one operation per core
cycle on resident lines. The block is a flat ASAP7 hard macro (level `qae`)
with 21 SRAM macros, built for 800 MHz at the slow corner (SS, 0.63 V, 100 C),
with three modes on one layout: `perf` (clk_q from clk_pa), `eff` (clk_q from
clk_pb) and `shift` (scan).

![Floorplan of level qae](runs/layout.png)

The picture is the floorplan of run R8 in `runs/runs.rst`, drawn by
`flow/floorplan_picture.py` from the final DEF (`make pictures`, part of `make
gds`): 186.9 x 187.4 um, north edge up, with the SRAM macros by function, the
placed standard cells, and the port groups of the north and west edges. Routing
and supply straps are left out.

Status
------

Release 1.0 is commit d0f6d9c. `make release`, run from a clean checkout of
that commit with an empty build folder, rebuilt the layout of run R8 to GDS,
gave SIGNOFF PASS from the sign-off command with its release bars (29 checks
passed, the pending list empty, both goals and the 17 recorded figures met),
passed every one of the project's own checks, and then built every hand-off
view. The run took 56 minutes (`runs/signoff.rst`, section Release 1.0).

The RTL is frozen as of this layout. The core outline is fixed at 182.628 x
183.060 um, the die at 186.948 x 187.380 um (35,030 um2), computed from the
frozen netlist at 56% utilization as the specification defines it (standard
cells and taps over the core less the macros). Later RTL changes need a reason
from a report, a review or a failing test, and the outline step fails if a new
netlist would fill the fixed core outside 56% +- 3%.

The design is larger than planned. Synthesis gives 82,905 instances against the
planned 50,000 at the smallest accepted command buffer depth (CMD_DEPTH 8),
because every register takes a flop, an inverter and an enable multiplexer
(`runs/first_synthesis.rst`). The finished layout holds 97,344 standard cells,
6,230 of them hold buffers (`runs/hold_buffers.rst`).

Targets and results
-------------------

Figures are from the sign-off run of R8 unless the run column says otherwise.
The release 1.0 run rebuilt the same layout and gave the same figures.
The worst slack of each mode at each corner is tabled in `runs/signoff.rst`.

| target | specification | measured | run |
|---|---|---|---|
| clk_q in perf (800 MHz, SS) | setup and hold met at SS, TT, FF | setup +73.9 ps, hold +13.9 ps | sign-off R8 |
| clk_q in eff (400 MHz) | setup and hold met at SS, TT, FF | setup +88.6 ps, hold +13.9 ps | sign-off R8 |
| scan shift (100 MHz) | setup and hold met at SS, TT, FF | setup +4.98 ns, hold +5.1 ps | sign-off R8 |
| minimum pulse width | clean at every clock pin | clean | sign-off R8 |
| throughput | one operation per core cycle on resident lines | 1.000 per clk_q cycle | bench workload |
| skew | 80 ps per domain | clk_q 56.0, clk_mesh 42.1, clk_reg 22.2, scan_clk 68.1 ps at SS | `make check-clock-tree` on R8 |
| insertion delay | clk_mesh 350 ps, clk_q 420 ps | clk_mesh 317.5 ps, clk_q 368.5 ps at SS | `make check-clock-tree` on R8 |
| Vt mix | SLVT at most 35% of cells | 1.5% | `make check-slvt` on R8 |
| static IR drop | 3% per rail | VDD 1.98%, VSS 2.63% of 0.7 V at TT, with the SRAMs counted twice (views and specification) | sign-off R8 |
| static IR drop per mode | 3% per rail | at most 0.78% VDD, 0.95% VSS of 0.63 V, SRAMs at the specified power | `make handoff` on R8 (`runs/handoff.rst`) |
| selector switch | within 8 cycles of the slower source | 5.40 cycles | `make selector` (`runs/selector.rst`) |
| narrowest clk_q pulse | 0.625 ns | 0.625 ns | `make selector` (`runs/selector.rst`) |
| aspect | at most 1.3 | 1.002 | `make check-floorplan` |
| starting utilization | 56% | 56.0% at the outline, 57.9% placed | `make check-floorplan` on R8 |
| instances | about 50,000 | 82,905 synthesized, 97,344 placed and routed | synthesis, sign-off R8 |
| SRAM macros | 21, placed flat | 21 | sign-off R8 |
| signal and power layers | signals M1 to M7, power on M8 and M9 | as specified | sign-off R8 |
| coverage | 90% of lines and branches | 99.1% lines, 97.5% branches | release 1.0 |
| mutants | the sign-off bars | 93.3% of all, 100% of control (top-level bench); 100% and 100% with the probe bench | release 1.0; probe bench `--only mutants` on c1d58ad (`runs/mutants.rst`) |
| router violations, DRC | none | 0 | sign-off R8 |

Timing of paths that touch the SRAM macros, their power and the IR drop rest on
the macros' typical-only views and are estimates.

Building and testing
--------------------

The test command, which `.ci/run` calls after it installs what it needs, is:

    make ci

It runs the bench, coverage and mutants through the sign-off command, the flow
through global placement, equivalence of the placed netlist with the RTL, the
early sign-off checks on the placed DEF, and the project's own checks together
with their planted faults. Other targets:

| target | what it does |
|---|---|
| `make gds` | synthesis, floorplan, power grid, placement with scan, clock trees, routing, two ECO rounds, final views and GDS in `build/qae/` |
| `make signoff` | everything above, then the sign-off command on the routed layout and the project's own checks (four-state run, SLVT share, cell count, selector bench, scan shift on the final netlist, skew and insertion, floorplan) |
| `make handoff` | GDS, netlist, DEF, LEF, SPEF, stand-alone SDC per mode, Liberty per mode and corner, and timing, power and drop reports per mode in `build/qae/handoff/` |
| `make release` | `make signoff` with the sign-off command's release bars, then `make handoff` |
| `make hold-buffers` | the hold buffers of the final layout by what they protect (`runs/hold_buffers.rst`) |
| `make pictures` | the floorplan picture of the final layout |
| `make model` | the two Murphi models of the link protocol and the slot pipeline (outside CI) |
| `make selector` | the selector bench, with its switch time and narrowest clk_q pulse |

`build/` may be a link to a folder elsewhere. A stage is run again only when
the content of one of its inputs changes.

The build needs the `signoff` command, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence tools listed with their versions
in `tools/README.rst`, which also tells which tool runs each step. Besides
these it uses OpenROAD (the routed picture), KLayout's Python module
(`$PYTHON_EXE`, for the GDS merge and the floorplan picture), Verilator, rumur (`make model`) and the ASAP7 platform under
`$FLOW_HOME` (default `/opt/orfs/flow`).

Repository
----------

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top `qae` |
| `models/` | behavioural models of the SRAM macros |
| `tb/` | the top-level bench and the selector bench |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | one SDC for each mode and the part they share |
| `flow/` | the layout stages, in OpenROAD's commands, and their settings |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `tests/cases/` | inputs that the checks must reject, and bench data |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | the specification, the interface specification, the design review and the integration notes |
| `tools/` | all that is specific to the four tools of the build |

The block is flat, with no hardened partitions, so there is no timing across
levels to check beyond what the sign-off command times on the one layout.

Release 1.0
-----------

The figures of this release come from the layout of R8 as rebuilt from commit
d0f6d9c. Since the first signed-off run of R8 the RTL changed in its
assertions only, and synthesis and layout give the same netlist and DEF byte
for byte.

Closed for this release:

* the specification's limits hold the frozen outline as a goal, and the die
  (35,030 um2) meets it,
* every mutant of the sign-off draw is caught, two of them by the probe bench
  only, and the RTL assertions no longer fail from a random start
  (`runs/mutants.rst`),
* the hand-off views stand alone: SDC per mode resolved on the routed block and
  checked against the project's constraints, Liberty per mode and corner, and
  timing, power and drop reports per mode (`runs/handoff.rst`, integration
  notes),
* the hold buffers are classified as the baseline for recovery
  (`runs/hold_buffers.rst`).

Open in this release are the points below, the cell count (82,905 synthesized
instances against the planned 50,000) and the missing clock gating.

Open points
-----------

* Two of the mutants of the sign-off draw, the selector's interlock and an
  extra read of a counter SRAM, are caught only by the probe bench, the
  top-level bench with probes bound to the selector's cells and the counter
  SRAMs (`[[extra_bench]]`). A release counts the top-level bench alone, which
  catches 28 of 30 in all modules and 20 of 20 in control logic
  (`runs/mutants.rst`).
* The interface specification leaves three cases open, which the bench settles
  its own way: what a mesh reset does to a snoop that the block holds (taken as
  void), whether a command that waits for its retry after its fill has arrived
  counts as waiting for a fill, and how soon a snoop is answered outside a hold
  window (the bench allows 150 clk_q cycles). The RTL also holds a snoop while
  any command of the line's queue waits in the buffer, where the specification
  allows the wait only for operations on that line. This was found by reading
  the RTL and is not tested.
* The design has no clock gates for power. About 18,000 enable multiplexers
  hold the registers, and the registers and clock tree draw 28.2 of the 29.7 mW
  of cell power in `perf`, almost all of it from the clock
  (`runs/handoff.rst`). The sign-off power figure of 157 mW counts the SRAMs
  twice, once from their Liberty views (77.9 mW) and once at the
  specification's 49.5 mW, as the sign-off command adds the specified power to
  each macro. With the specified SRAM power alone the block draws 79.3 mW in
  `perf`, against the plan's estimate of 75 mW.
* The hold repair leaves 6,230 hold buffers (507 um2) in the layout. 1,832 of
  them protect SRAM inputs, 1,585 scan-in pins, 349 crossings and 2,464 other
  data pins, and 1,951 of the shift round's 2,098 feed data pins of scan flops,
  whose views keep a hold check on D while scan_en selects SI
  (`runs/hold_buffers.rst`). They are kept for this release.
* The planted faults of the floorplan check (`make check-floorplan-bad`, 11
  minutes) and the Murphi models (`make model`) run outside CI.
