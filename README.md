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

The picture is the floorplan of run R10 in `runs/runs.rst`, drawn by
`flow/floorplan_picture.py` from the final DEF (`make pictures`, part of `make
gds`): 186.9 x 187.4 um, north edge up, with the SRAM macros by function, the
placed standard cells, and the port groups of the north and west edges. Routing
and supply straps are left out.

Status
------

Release 1.1 is commit 4e99402: release 1.0 with clock gates for power
(section Release 1.1 below). `make release`, run from a clean checkout of that
commit with an empty build folder, rebuilt the layout of run R10 to GDS, gave
SIGNOFF PASS from the sign-off command with its release bars (29 checks
passed, the pending list empty, both goals and the 17 recorded figures met),
passed every one of the project's own checks, and then built every hand-off
view. The run took 61 minutes (`runs/signoff.rst`, section Release 1.1).
Cell power in `perf` is 12.0 mW, against 29.7 mW in release 1.0 and the
release's target of 15 mW.

The outline is the one fixed at the RTL freeze of release 1.0: core 182.628 x
183.060 um, die 186.948 x 187.380 um (35,030 um2), sized then at 56%
utilization as the specification defines it (standard cells and taps over the
core less the macros). Release 1.1 has clock gates for power and is smaller, so
it fills the same outline to 49.3% after placement. The outline step and the
floorplan check hold the die to its frozen size and fail only if a netlist
would fill the core beyond 59%.

Synthesis gives 57,473 instances against the planned 50,000 at the smallest
accepted command buffer depth (CMD_DEPTH 8), and the routed layout holds 73,707
standard cells, 7,858 of them hold buffers (`runs/clock_gating.rst`).

Targets and results
-------------------

Figures are from the sign-off run of R10 unless the run column says otherwise.
The worst slack of each mode at each corner is tabled in
`runs/clock_gating.rst`.

| target | specification | measured | run |
|---|---|---|---|
| clk_q in perf (800 MHz, SS) | setup and hold met at SS, TT, FF | setup +101.5 ps, hold +8.3 ps | sign-off R10 |
| clk_q in eff (400 MHz) | setup and hold met at SS, TT, FF | setup +146.5 ps, hold +8.3 ps | sign-off R10 |
| scan shift and capture (100 MHz) | setup and hold met at SS, TT, FF | setup +4.14 ns, hold +8.3 ps | sign-off R10 |
| clock gates | setup and hold of every gate met in every mode and corner | met (part of the slack above) | sign-off R10 |
| minimum pulse width | clean at every clock pin | clean | sign-off R10 |
| throughput | one operation per core cycle on resident lines | 1.000 per clk_q cycle | bench workload |
| skew | 80 ps per domain, gated and ungated flops together | clk_q 63.3 (perf) and 64.0 (eff), clk_mesh 48.2, clk_reg 16.3, scan_clk 68.5 ps at SS | `make check-clock-tree` on R10 |
| insertion delay | clk_mesh 350 ps, clk_q 420 ps | clk_mesh 308.5 ps, clk_q 379.9 ps (perf) and 396.1 ps (eff) at SS | `make check-clock-tree` on R10 |
| Vt mix | SLVT at most 35% of cells | 2.1% | `make check-slvt` on R10 |
| static IR drop | 3% per rail | VDD 1.98%, VSS 2.57% of 0.7 V at TT, with the SRAMs counted twice (views and specification) | sign-off R10 |
| static IR drop per mode | 3% per rail | at most 0.78% VDD, 0.87% VSS of 0.63 V, SRAMs at the specified power | `make handoff` on R10 |
| cell power in perf | at most 15 mW (release 1.1) | 12.0 mW, from 29.7 mW in release 1.0 | `make handoff` on R10 |
| selector switch | within 8 cycles of the slower source | 5.40 cycles | `make selector` (`runs/selector.rst`) |
| narrowest clk_q pulse | 0.625 ns | 0.625 ns | `make selector` (`runs/selector.rst`) |
| aspect | at most 1.3 | 1.002 | `make check-floorplan` |
| starting utilization | 56% at the outline's freeze | 56.0% at the freeze (release 1.0); 49.3% placed in release 1.1 | `make check-floorplan` on R10 |
| die area | at most 35,031 um2 (goal) | 35,030 um2 | sign-off R10 |
| instances | about 50,000 | 57,473 synthesized, 73,707 placed and routed | synthesis, sign-off R10 |
| SRAM macros | 21, placed flat | 21 | sign-off R10 |
| signal and power layers | signals M1 to M7, power on M8 and M9 | as specified | sign-off R10 |
| coverage | 90% of lines and branches | 99.1% lines, 97.4% branches (top-level bench) | sign-off R10 |
| mutants | 85% of all, 70% of control | 86.7% and 80.0% (top-level bench) | sign-off R10 (`runs/mutants.rst`) |
| router violations, DRC | none | 0 | sign-off R10 |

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
| `make handoff` | GDS, netlist, DEF, LEF, SPEF, stand-alone SDC and Liberty per mode and corner, and timing, power and drop reports per mode in `build/qae/handoff/` |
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
| `tb/` | the top-level bench, the selector bench, the power bench, and the probe and shift benches of the clock gates |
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

Release 1.1
-----------

Release 1.1 is commit 4e99402, whose clean-checkout `make release` passed
(`runs/signoff.rst`, section Release 1.1). Later commits touch documents and the
assertion cases of CI only.

Release 1.1 is release 1.0 with clock gates for power: the same function,
bench, outline, pins and pin order, power grid and bump plan, so it replaces
1.0 in the SoC floorplan as it is. 646 gates in the RTL replace about 14,200
enable multiplexers (plan, section Clock gates), and the clock trees are built
through them. Before and after, each from its release run:

| item | release 1.0 (R8) | release 1.1 (R10) |
|---|---|---|
| cell power, perf (TT, workload) | 29.7 mW | 12.0 mW |
| of it: clock network | 8.85 mW | 5.35 mW |
| of it: registers | 19.34 mW | 5.36 mW |
| of it: combinational | 1.48 mW | 1.29 mW |
| of it: leakage | 0.04 mW | 0.04 mW |
| cell power, eff | 18.2 mW | 7.30 mW |
| cell power, shift | 7.5 mW | 7.50 mW |
| block power with SRAMs at the specified power, perf / eff / shift | 79.3 / 67.7 / 57.0 mW | 61.6 / 56.9 / 57.0 mW |
| static drop per mode, worst rail | 0.95% | 0.87% |
| instances, synthesized | 82,905 | 57,473 |
| AO32 cells, inverters, clock gates | 18,519, 20,865, 2 | 4,287, 8,506, 648 |
| flops behind a power gate | 0 | 14,683 of 19,401 (76%) |
| standard cells, routed | 97,344 | 73,707 |
| standard-cell area, routed | 14,395 um2 | 12,659 um2 |
| utilization, placed / final | 57.9% / 60.4% | 49.3% / 53.2% |
| hold buffers | 6,230 (507 um2) | 7,858 (620 um2) |
| setup, perf / eff / shift at SS | +73.9 / +88.6 ps / +4.98 ns | +101.5 / +146.5 ps / +4.14 ns |
| hold, perf / shift at FF | +13.9 / +5.1 ps | +8.3 / +8.3 ps |
| clk_q skew, perf at SS | 56.0 ps | 63.3 ps |
| clk_q insertion, perf / eff at SS | 368.5 ps | 379.9 / 396.1 ps |
| clk_mesh skew and insertion at SS | 42.1 and 317.5 ps | 48.2 and 308.5 ps |
| sign-off IR drop, VDD / VSS | 1.98% / 2.63% | 1.98% / 2.57% |

Closed for this release: the power target, the gated groups and their review
(design review G1 to G6), gates as nodes of the clock trees with skew and
insertion met over gated and ungated flops together, clock-gating checks met
in every mode and corner, the shift mode timing capture with `scan_en` free,
probes that catch a gate enable stuck at 1 (quiet-block probe) and a gate that
does not pass the clock in shift (shift bench), and the hold margin of each
layout stage derived from the sign-off of release 1.0 and of R9
(`runs/clock_gating.rst`).

Release 1.0
-----------

Release 1.0 is commit d0f6d9c, the block without clock gates. It stays
buildable from that commit:

    git checkout d0f6d9c
    make release

That run took 56 minutes on this machine and gave SIGNOFF PASS with the release
bars and every project check (`runs/signoff.rst`, section Release 1.0). Its
figures are the left column of the table above.

Open points
-----------

* The mutants of the sign-off draw are all caught with the probe benches, but a
  release counts the locked top-level bench alone, which catches 26 of 30 in
  all modules and 16 of 20 in control logic (86.7% and 80.0%, against bars of
  85% and 70%). Its six survivors are an inverted clock at one gate, a read
  data load of the register port that does not wait for its answer, and four
  changes to the waiter lists of queues that its runs never park on (7, 68 and
  96). Probes for the first two and a probe run that parks on those queues
  catch them (`runs/mutants.rst`).
* The interface specification leaves three cases open, which the bench settles
  its own way: what a mesh reset does to a snoop that the block holds (taken as
  void), whether a command that waits for its retry after its fill has arrived
  counts as waiting for a fill, and how soon a snoop is answered outside a hold
  window (the bench allows 150 clk_q cycles). The RTL also holds a snoop while
  any command of the line's queue waits in the buffer, where the specification
  allows the wait only for operations on that line. This was found by reading
  the RTL and is not tested.
* The hold repair leaves 7,858 hold buffers (620 um2), 1,628 more than release
  1.0, almost all on scan-in pins: a chain stitched by location runs across
  gated and ungated branches, whose clocks differ by up to the skew. Stitching
  the chains in clock order is left for a later release
  (`runs/clock_gating.rst`).
* Skew keeps 16 ps of its 80 ps in clk_q and 11.5 ps in scan_clk at SS, less
  than release 1.0 (24 and 12 ps), because gated and ungated branches are
  balanced by the tree builder and by the flow's own SRAM clock feed.
* Groups whose enable follows the S3 outcome stay on multiplexers (the miss
  entries' allocation fields, the line dirty bits, the command buffer entries'
  state and wait fields), so 4,287 AO32 cells remain.
* The planted faults of the floorplan check (`make check-floorplan-bad`, 11
  minutes) and the Murphi models (`make model`) run outside CI.
* The design is 57,473 synthesized instances against the planned 50,000.
