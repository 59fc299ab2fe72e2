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

The picture is the floorplan of run R14n in `runs/runs.rst`, the layout of
release 1.4, drawn by `flow/floorplan_picture.py` from the final DEF (`make
pictures`, part of `make gds`): 177.2 x 177.4 um, north edge up, with the SRAM
macros by function, the placed standard cells, and the port groups of the north
and west edges. Routing and supply straps are left out. The congestion map of
its first global route is `runs/congestion.png` (`make congestion-picture`),
and clk_q's tree over the floorplan is `runs/clock_tree.png` (`make
clock-tree-picture`).

Status
------

Release 1.4 is release 1.3's function built again from synthesis on release
1.2's outline, layout R14n (section Release 1.4 below). It replaces release
1.3 in the SoC floorplan as it is: outline, pins, layers, straps and bumps are
R12's, shape for shape in the abstracts. `make release` from a clean
checkout of 0918a7f with an empty build folder rebuilt R14n byte for byte,
gave SIGNOFF PASS with the release bars (29 passed, the 17 recorded figures
met), passed every project check and built the 38 hand-off views with the
hand-off SDC check and its two bad cases, in 61 min 11 s (`runs/signoff.rst`,
section Release 1.4). CI passed on 0918a7f in 6 min 13 s; the commits after
it touch documents and records only. Every target of the release is met, so
`signoff/pending` is empty.

Release 1.3 is commit f6bc448, a functional ECO of R12, layout R13. Release 1.2
is commit ba17a8e (layout R12), release 1.1 commit 4e99402 (R10) and release
1.0 commit d0f6d9c (R8). Each stays buildable from its commit with `git
checkout COMMIT; make release` in a clean checkout with an empty build folder
(sections below).

The outline was computed by the outline step at 56% utilization as the
specification defines it (standard cells and taps over the core less the
macros) from the netlist of release 1.1, and frozen there: core 172.854 x
173.070 um, die 177.174 x 177.390 um (31,429 um2, against the limit of 31,600
um2). R14n reads 58.0% by that definition after placement, and the floorplan
check holds the outline within 3% of 56%.

Synthesis gives 57,088 instances of release 1.3's RTL (57,067 cells as the
sign-off counts them) against the planned 50,000 at the smallest accepted
command buffer depth (CMD_DEPTH 8), and the routed layout holds 69,501
standard cells, 3,630 of them hold buffers and 704 spare cells.

Targets and results
-------------------

Figures are from the sign-off run of R14n (`make signoff`, with `--record`)
unless the run column says otherwise. The release run of 0918a7f rebuilt
the same layout and gave the same figures. Release 1.4's own targets (clock
margins, spare cells, density, hold buffers, setup and area) are in the
table of section Release 1.4.

| target | specification | measured | run |
|---|---|---|---|
| clk_q in perf (800 MHz, SS) | setup and hold met at SS, TT, FF | setup +137.1 ps, hold +5.7 ps (FF) | sign-off R14n |
| clk_q in eff (400 MHz) | setup and hold met at SS, TT, FF | setup +171.3 ps, hold +5.7 ps (FF) | sign-off R14n |
| scan shift and capture (100 MHz) | setup and hold met at SS, TT, FF | setup +4.32 ns, hold +1.4 ps (FF) | sign-off R14n |
| clock gates | setup and hold of every gate met in every mode and corner | met (part of the slack above) | sign-off R14n |
| minimum pulse width | clean at every clock pin | clean | sign-off R14n |
| throughput | one operation per core cycle on resident lines | 1.0005 per clk_q cycle (bench figure) | bench workload |
| skew | 80 ps per domain, gated and ungated flops together | clk_q 57.0 (perf) and 57.4 (eff), clk_mesh 41.6, clk_reg 11.7, scan_clk 56.2 ps at SS | `make check-clock-tree` on R14n |
| insertion delay | clk_mesh 350 ps, clk_q 420 ps | clk_mesh 275.9 ps, clk_q 368.5 ps (perf) and 368.9 ps (eff) at SS | `make check-clock-tree` on R14n |
| Vt mix | SLVT at most 35% of cells | 4.7% | `make check-slvt` on R14n |
| static IR drop | 3% per rail | VDD 2.05%, VSS 1.88% of 0.7 V at TT, with the SRAMs counted twice (views and specification) | sign-off R14n |
| static IR drop per mode | 3% per rail | at most 0.75% VDD, 0.67% VSS of 0.63 V, SRAMs at the specified power | `make handoff` on R14n |
| cell power in perf | at most 15 mW (release 1.1) | 11.9 mW, from 29.7 mW in release 1.0 | `make handoff` on R14n |
| selector switch | within 8 cycles of the slower source | 5.40 cycles | `make selector` (`runs/selector.rst`) |
| narrowest clk_q pulse | 0.625 ns | 0.625 ns | `make selector` (`runs/selector.rst`) |
| aspect | at most 1.3 | 1.001 | `make check-floorplan` |
| starting utilization | 56% at the outline's freeze | 55.9% at the outline, 58.0% placed | `make check-floorplan` on R14n |
| die area | at most 31,600 um2 (goal) | 31,429 um2 | sign-off R14n |
| instances | about 50,000 | 57,088 synthesized, 69,501 placed and routed | synthesis, sign-off R14n |
| SRAM macros | 21, placed flat | 21 | sign-off R14n |
| signal and power layers | signals M1 to M7, power on M8 and M9 | as specified | sign-off R14n |
| coverage | 90% of lines and branches | 99.1% lines, 97.9% branches (top-level bench) | sign-off R14n |
| mutants | 85% of all, 70% of control | 90.0% and 100.0% (top-level bench alone) | sign-off R14n |
| router violations, DRC | none | 0 | sign-off R14n |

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
| `make congestion-picture` | the congestion map of the first global route |
| `make clock-tree-picture` | clk_q's tree over the floorplan, sinks shaded by their arrival in perf at SS |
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

Release 1.4
-----------

Release 1.4 is commit 0918a7f, built by `git checkout 0918a7f; make
release`. It carries release 1.3's RTL and bench, which the lock now holds (release
1.2's with release 1.3's patches folded in), without its ECO: the block is
synthesized and laid out again on R12's outline, and the macros keep R12's
places. `scripts/lef_compare.py` finds R14n's abstract equal to R12's in its
outline and in every pin's name, direction, layer and shapes, the M9 supply
straps included, so release 1.4 replaces release 1.3 in the SoC as it is
(`runs/respin.rst`). The functional ECO flow of release 1.3 stays in the tree
for the next change on this layout (`flow/eco_stages.mk`, with the start
database in `ECO_START`, by default the level's own build), but it does not
run in this release: `eco/` holds no patch, and `make eco` says so and stops.
The patches and the frozen sign-off of release 1.3 stay at its commit.

What changed, each against a cause that the clock record of R12 found
(`runs/clock_tree.rst`, plan section Respin):

* The test muxes are AND-OR cells that read each clock once. Synthesis had
  made each an OA222 with a consensus term, which read the clock on two pins,
  so every sink carried the two arcs' gap between its early and late arrival.
* The cells from the clock ports to the roots are held at LVT x2 from the tree
  builder on, which had sized clk_q's mux and the selector's OR down for area,
  and the muxes are not copied. The selector's gates hang on their port
  buffers again after the tree, so eff's insertion is perf's.
* A clock stage after routing evens the routed trees and sets the shift delay
  chains again on the routed wires.
* 704 spare cells in 32 islands of 22 cells and a tie, denser over the
  ownership engine, the command buffer and S2 and S3.
* The east column takes more logic and the rows under the north pins less, so
  each region lies within 8 points of the core's placed density.
* Each hold repair runs just under 0 with its margin as extra uncertainty,
  and the margins come from this layout's own gap between the flow and
  sign-off. The chains are ordered by clock group and location together.

Release 1.4's targets, on R14n:

| target | limit of release 1.4 | R14n | run |
|---|---|---|---|
| skew, every domain and mode at SS | at most 64 ps | clk_q 57.0 / 57.4 ps (perf / eff), clk_mesh 41.6, clk_reg 11.7, clk_pa 7.5, clk_pb 3.6, scan_clk 56.2 ps | `make check-clock-tree` |
| clk_q insertion, perf and eff at SS | at most 378 ps | 368.5 / 368.9 ps | `make check-clock-tree` |
| clk_mesh insertion at SS | at most 315 ps | 275.9 ps | `make check-clock-tree` |
| spare cells | about 1% of the routed cells | 704 of 69,501 (1.01%) | `make check-floorplan` |
| region density | within 8 points of the core's placed mean | west 69.6%, east column 61.5%, core 66.2% | `make check-floorplan` |
| hold buffers | below R12's 4,716 | 3,630 | `make hold-buffers` |
| routed wire | at most R12's 694.1 mm | 656.9 mm | sign-off |
| perf setup at SS | at least +100 ps | +137.1 ps | sign-off |
| routed standard-cell area | at most 12,404 um2 plus release 1.3's synthesized growth over 1.2 | 12,349.5 um2, against 12,379 um2 | sign-off |

The area limit is R12's routed 12,403.6 um2 plus the synthesized area that
release 1.3's RTL adds over release 1.2's: 18,855.9 against 18,880.8 um2 in
synthesis, -24.9 um2, so the limit is 12,378.7 um2. It counts the 81.6 um2
of spare cells and their ties.

Before and after, R12 and R13 from the release run of f6bc448 and R14n from
its sign-off and hand-off (setup and hold from the sign-off, skew and insertion
by `make check-clock-tree`):

| item | release 1.2 (R12) | release 1.3 (R13) | release 1.4 (R14n) |
|---|---|---|---|
| setup, perf / eff / shift at SS | +102.4 / +141.8 ps / +4.23 ns | +60.0 / +140.8 ps / +4.21 ns | +137.1 / +171.3 ps / +4.32 ns |
| setup at TT / FF, perf | +246.7 / +298.8 ps | +245.3 / +297.0 ps | +281.6 / +325.9 ps |
| hold at SS / TT / FF, perf and eff | n/a / n/a / +12.9 ps | n/a / n/a / +12.9 ps | +36.2 / +18.9 / +5.7 ps |
| hold at SS / TT / FF, shift | n/a / n/a / +6.2 ps | n/a / n/a / +7.3 ps | +32.3 / +14.0 / +1.4 ps |
| clk_q skew, perf / eff at SS | 72.9 / 74.0 ps | 76.9 / 78.0 ps | 57.0 / 57.4 ps |
| clk_q insertion, perf / eff at SS | 389.3 / 407.7 ps | 393.6 / 411.9 ps | 368.5 / 368.9 ps |
| clk_mesh skew and insertion at SS | 60.0 and 315.3 ps | 60.0 and 317.1 ps | 41.6 and 275.9 ps |
| scan_clk skew at SS | 75.8 ps | 79.5 ps | 56.2 ps |
| hold buffers | 4,716 | not counted | 3,630 |
| standard cells, routed, and their area | 70,155, 12,404 um2 | 73,216, 12,701 um2 | 69,501, 12,350 um2 |
| wire length, routed | 694.1 mm | 747.3 mm | 656.9 mm |
| sign-off power (SRAMs counted twice) | 138.9 mW | 139.3 mW | 139.1 mW |
| cell power in perf: clock, registers, combinational, leakage | 11.8 mW: 5.06, 5.35, 1.30, 0.05 | 12.2 mW: 5.14, 5.44, 1.50, 0.08 | 11.9 mW: 5.12, 5.50, 1.21, 0.06 |
| cell power in eff / shift | 7.14 / 7.48 mW | 7.36 / 7.74 mW | 7.16 / 7.43 mW |
| static drop per mode, worst VDD / VSS | 0.84% / 0.67% | 0.84% / 0.67% | 0.75% / 0.67% |
| sign-off IR drop, VDD / VSS | 2.04% / 1.87% | 2.05% / 1.88% | 2.05% / 1.88% |
| SLVT share | 2.6% | 4.6% | 4.7% |
| mutants caught by the bench alone, all / control | 86.7% / 80.0% | 90.0% / 100.0% | 90.0% / 100.0% |
| coverage, lines / branches | 99.1% / 97.4% | 99.1% / 97.7% | 99.1% / 97.9% |
| DRC, router violations | 0 | 0 | 0 |

R12's and R13's hold at SS and TT were not in their release records. The
worst hold in R14n, +1.4 ps in shift at FF, is a DAT FIFO's Gray pointer into
its synchronizer, where scan_clk times the crossing. The perf and eff figure
at FF, +5.7 ps, is an SRAM data input, which keeps its 6 ps margin less the gap.

Closed for this release: the fold of release 1.3's RTL and bench, every clock
target with the structure designed from its cause and the tree picture, the
spare cells with their count and mix derived in the plan, the density
balance, the hold buffers with margins from this layout's own gap, the chains
by clock group and location, the setup and area targets, the fresh review P1 to
P12 (`doc/design_review.rst`), with a fix or an open point for each. The
open points below say what is not closed.

Release 1.3
-----------

Release 1.3 is commit f6bc448, built by `git checkout f6bc448; make release`.
It changes function by an ECO on R12's routed database, which stays
frozen: at that commit R12's RTL, bench and scripts are unchanged, so `make
gds` there rebuilds R12 byte for byte (`make eco-start-check` compares its synthesized
netlist, final netlist and final DEF with `eco/start.sha256`, and `make
release` runs it before the ECO), and release 1.2 stays buildable from its
commit ba17a8e with `git checkout ba17a8e; make release`. The changes are patches in `eco/` (`rtl.patch`,
`bench.patch`) that `make eco` applies to a copy under `build/qae_eco/src`,
synthesizes with the frozen script and brings into R12's final database
(`runs/eco.rst`). The ECO has its own sign-off configuration,
`signoff/qae_eco.toml`, with the same limits, a `[frozen]` table that keeps
ports, pins, pin order, outline, placement and the clock tree of R12
(`signoff/qae_eco.frozen.toml`, written by `make eco-frozen`), and its own goal
on the cells that it adds. `make signoff-eco`, `make checks-eco` and `make
handoff-eco` judge and hand off the ECO layout, R13, and `make release` does
both layouts.

Settled in the interface specification (CHI link and Resets), with the RTL
following:

* A snoop to a held line waits inside its hold window only while a command
  waits for that line's own fill, from its miss until a pass of it finds the
  line at S3. Release 1.2 held it for any command of the line's queue. Each
  command buffer entry now keeps the line of its fill (`fill_wait`,
  `line_wait`, `fill_seen`, `fill_line`, 88 flops, and 12 more in the engine), and the hold table lost
  its queue field (56 flops).
* A mesh reset voids a held snoop: no answer, and its line is dropped. The RTL
  already did this.
* At a mesh reset every command from its miss until it issues again completes
  with LINK_ERROR, also one whose fill had arrived.
* A snoop outside a hold window is answered within 125 clk_q plus 18 clk_mesh
  cycles. This needed one RTL change: a repeat of the behind outcome is
  squashed while a snoop has a line closed, since a stream of FULL or EMPTY
  repeats on a four-slot ring held the answer back for as long as it lasted
  (4,844 ns in the bench on release 1.2's RTL, 41 ns on release 1.3's).
* The bench found that an access to `WINDOW`, `HOLD` or `NODE` during a mesh
  reset was acknowledged and lost, where the specification says it waits. The
  register port now holds such an access until the link reset ends.
* A pass that is squashed keeps a command's hold on its line, and so does a
  miss on another line where the fill moved the command's ticket, until that
  line's fill arrives or a later pass completes, parks or retries. The block
  answers before `HOLD` runs out only once no command waits for the line.
  This states what the RTL does (design review E10).

The plan's section Functional ECO describes the design, and a fresh review of
it gave E1 to E10 in `doc/design_review.rst`. Each change has a bench test
that fails on release 1.2's RTL and passes on the patched copy (`--only
design,bench` on each: 16 of 19 items against 19 of 19; the snoop,
full_empty and reset_mesh runs fail on release 1.2). Two cases followed R13
(`runs/eco.rst`, section Bench cases added after R13): E10's squashed waiter
in `+test=snoop`, which also fails on release 1.2's RTL, and in every run a
check that no transmit flit leaves from the fourth clk_mesh edge of a mesh
reset, which a planted late reset fails. The patched bench alone catches 27 of
30 mutants in all modules (90.0%) and 20 of 20 in control logic, with coverage
of 99.1% of lines and 97.7% of branches (sign-off of the final patch, `--only
lock,design,bench,coverage,mutants,gatesim`, 6 passed). `make model` passes with the settled rules (message model 6.9
million states, 16 of 16 covers, 8 of 8 planted faults caught).

Before and after, each from the release run of f6bc448 (sign-off, `make
check-clock-tree` and the hand-off's power and drop):

| item | release 1.2 (R12) | release 1.3 (R13) |
|---|---|---|
| setup, perf / eff / shift at SS | +102.4 / +141.8 ps / +4.23 ns | +60.0 / +140.8 ps / +4.21 ns |
| setup at TT / FF, perf | +246.7 / +298.8 ps | +245.3 / +297.0 ps |
| hold at FF, perf and eff / shift | +12.9 / +6.2 ps | +12.9 / +7.3 ps |
| clk_q skew, perf / eff at SS | 72.9 / 74.0 ps | 76.9 / 78.0 ps |
| clk_q insertion, perf / eff at SS | 389.3 / 407.7 ps | 393.6 / 411.9 ps |
| clk_mesh skew and insertion at SS | 60.0 and 315.3 ps | 60.0 and 317.1 ps |
| scan_clk skew at SS | 75.8 ps | 79.5 ps |
| standard cells, routed, and their area | 70,155, 12,404 um2 | 73,216, 12,701 um2 |
| wire length, routed | 694.1 mm | 747.3 mm |
| sign-off power (SRAMs counted twice) | 138.9 mW | 139.3 mW |
| cell power in perf: clock, registers, combinational, leakage | 11.8 mW: 5.06, 5.35, 1.30, 0.05 | 12.2 mW: 5.14, 5.44, 1.50, 0.08 |
| cell power in eff / shift | 7.14 / 7.48 mW | 7.36 / 7.74 mW |
| static drop per mode, worst VDD / VSS | 0.84% / 0.67% | 0.84% / 0.67% |
| sign-off IR drop, VDD / VSS | 2.04% / 1.87% | 2.05% / 1.88% |
| SLVT share | 2.6% | 4.6% |
| mutants caught by the bench alone, all / control | 86.7% / 80.0% | 90.0% / 100.0% |
| coverage, lines / branches | 99.1% / 97.4% | 99.1% / 97.7% |
| DRC, router violations | 0 | 0 |

The ECO added 3,756 cells (2,354 in the copied cones, 100 registers, and the
buffers of the repair rounds), removed 695 (639 dead cells, the 56
`hold_queue` flops and clock buffers left without sinks), and moved or resized
no start cell, as the sign-off's frozen check counts them. The perf setup at SS
fell from +102.4 to +60.0 ps, and clk_q's skew rose by 4 ps, since the new
registers hang on leaves of the tree away from their nearest group member.

Closed for this release: the snoop hold by the snooped line, the three cases
that the interface specification had left open (mesh reset in a hold window,
LINK_ERROR after a fill, the bound on a snoop's answer), the register port in
a mesh reset, the fresh review E1 to E10 with a run or model for each but
E10's own-tag miss, a bench case for each change that fails on release 1.2's
RTL, the ECO flow with a database after each stage and its `[frozen]`
sign-off, new scan flops on their chains with scan shift passed, and the
ECO's hand-off views with the SDC check's bad cases, which were also run
again on R12's views. The open points below say what is not.

Release 1.2
-----------

Release 1.2 is commit ba17a8e. `make release` from a clean checkout of it
with an empty build folder rebuilt R12 byte for byte and gave SIGNOFF PASS
with the release bars (29 checks passed, both goals and the 17 recorded
figures met), passed every project check and built all 38 hand-off views in
49 minutes (`runs/signoff.rst`, section Release 1.2). CI passed on it in 7 min
35 s.

Release 1.2 is release 1.1 with the same RTL, bench and netlist in a smaller
outline, the one that the outline step gives at 56%. Pin sides, pin order,
signal and supply layers, strap pitches and the bump pitch stay. The die, the
pin positions, the bump positions on the die and the macro places change, so
the SoC takes it as a new outline of the same block (`doc/integration.rst`).
The macros were placed again for the smaller core, with a row gap and a channel
that open the ticket and sequence column to the S2 and S3 nets, the scan chains
are stitched again in clock-tree order after the trees, and the hold margins
come from this layout's own sign-off (`runs/outline.rst`). Before and after,
each from its release run:

| item | release 1.1 (R10) | release 1.2 (R12) |
|---|---|---|
| die | 186.948 x 187.380 um, 35,030 um2 | 177.174 x 177.390 um, 31,429 um2 |
| utilization at the outline / placed / final | 47.9% / 49.3% / 53.2% | 56.0% / 57.8% / 61.1% |
| overflow at global route | 0 | 0 |
| wire length, routed | 640.7 mm | 694.1 mm |
| standard cells, routed, and their area | 73,707, 12,659 um2 | 70,155, 12,404 um2 |
| hold buffers, of them on scan inputs | 7,858 (620 um2), 3,999 | 4,716 (382 um2), 626 |
| setup, perf / eff / shift at SS | +101.5 / +146.5 ps / +4.14 ns | +102.4 / +141.8 ps / +4.23 ns |
| hold at FF, perf and eff / shift | +8.3 / +8.3 ps | +12.9 / +6.2 ps |
| clk_q skew, perf / eff at SS | 63.3 / 64.0 ps | 72.9 / 74.0 ps |
| clk_q insertion, perf / eff at SS | 379.9 / 396.1 ps | 389.3 / 407.7 ps |
| clk_mesh skew and insertion at SS | 48.2 and 308.5 ps | 60.0 and 315.3 ps |
| scan_clk skew at SS | 68.5 ps | 75.8 ps |
| cell power in perf: clock, registers, combinational, leakage | 12.0 mW: 5.35, 5.36, 1.29, 0.04 | 11.8 mW: 5.06, 5.35, 1.30, 0.05 |
| cell power in eff / shift | 7.30 / 7.50 mW | 7.14 / 7.48 mW |
| block power with SRAMs at the specified power, perf / eff / shift | 61.6 / 56.9 / 57.0 mW | 61.3 / 56.7 / 57.0 mW |
| static drop per mode, worst VDD / VSS | 0.78% / 0.87% | 0.84% / 0.67% |
| sign-off IR drop, VDD / VSS | 1.98% / 2.57% | 2.04% / 1.87% |

Closed for this release: the outline at 56% with its freeze and its review
(design review O1 to O5), global route without overflow with the ticket column
opened, the scan-in hold buffers (626 against 1,585 in release 1.0 and 3,999
in release 1.1), hold margins that cover the measured gap between the flow and
sign-off, and a congestion map of the first global route.

Release 1.1
-----------

Release 1.1 is commit 4e99402, whose clean-checkout `make release` passed
(`runs/signoff.rst`, section Release 1.1). It stays buildable from that commit
(`git checkout 4e99402; make release`). Its sign-off was made under the outline
goal of its time, a die of at most 35,031 um2, which its lock holds.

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
bars and every project check (`runs/signoff.rst`, section Release 1.0), under
the outline goal of its time, a die of at most 35,031 um2. Its figures are the
left column of the release 1.1 table above.

Open points
-----------

* The locked bench alone catches 27 of 30 mutants in all modules and 20 of
  20 in control logic (sign-off of R14n). Three mutants of its draw survive
  the bench alone and change nothing at a port: an inverted clock at the gate
  of command buffer entry 4 (its entry loads half a cycle early while it is
  free), the selector's interlock, and an extra read of the head ticket SRAM.
  Probes catch all three (`runs/mutants.rst`).
* In release 1.3's function the squashed waiter of design review E10 is shown
  squashed only by a planted fault, not at a port, and a waiting command that
  misses on its own tags right behind its fill was not produced (by the RTL's
  order of events it cannot occur). The message model has no squash. The
  bench's bound on that held snoop counts from the waiter's completion at the
  port, not from its pass at S3, and skips no cycle without credit.
* cmd_ready stays 0 for about 320 ns after the first credits that follow a
  mesh reset, while the engine scans its 256 lines. The interface specification
  now gives the bound that an integrator can rely on (262 clk_q plus 4
  clk_mesh cycles from `rst_mesh_n`, 331.5 ns in perf and 659 ns in eff); the
  RTL is unchanged, so the wait itself remains.
* After a core reset alone, `STATUS.flush_done` stays 1 during the automatic
  flush if it was 1 before, where the interface specification says 0: the
  engine's flush logic (`rtl/qae_own.sv`) restarts the flush on `rst_q_n`
  without clearing the flag. This was found by reading the RTL; no bench run
  checks `STATUS` during that flush, and the RTL is locked for this release.
* A reversal of `clk_sel` in mid-switch can raise both selector enables
  (design review P8). The interface specification now forbids it, but the
  selector bench neither reverses `clk_sel` nor asserts the rule.
  `test_mode` must change only with the clocks stopped or `rst_por_n`
  asserted (P7), which no simulation exercises.
* Skew keeps 7.0 ps of its 64 ps target in clk_q (perf), 6.6 ps in eff and 7.8
  ps in scan_clk at SS, and clk_q's insertion 9.5 ps of its 378 ps target.
  Gates are still copied by pin count alone, so a copy can span two regions
  (P1). The early and late readings of a pin still differ by 19.8 ps on
  average.
* SRAM clocks are fed at the middle of the flops' arrival, so 1,612 hold
  buffers sit on SRAM inputs (P3). The flow's hold at flops read up to 3.8 ps
  above sign-off's on R14n against the 3 ps margin, at endpoints with at least
  6.8 ps of sign-off slack (`runs/respin.rst`).
* The spare cells are RVT and mostly x1, with one of most types an island and
  no tie-high, so a 10-gate change on the S3 loop may need several islands or
  miss timing (P11, P12). A spare flop has only QN, no reset and no scan,
  and exists only on clk_q, so a flop that a metal-only change uses is not
  scanned (P10). One tie cell drives 52 inputs; no limit in the Liberty views
  or the constraints bounds that fanout.
* The functional ECO flow was not run on R14n. Its start database is a
  variable (`ECO_START`), and its cones by function, repair rounds and frozen
  sign-off are as release 1.3 ran them on R12.
* Groups whose enable follows the S3 outcome stay on multiplexers (the miss
  entries' allocation fields, the line dirty bits, the command buffer entries'
  state and wait fields), so 4,719 AO32 cells remain in synthesis.
* The planted faults of the floorplan check (`make check-floorplan-bad`, 3
  minutes) and the Murphi models (`make model`) run outside CI.
* The design is 57,088 synthesized instances against the planned 50,000.
