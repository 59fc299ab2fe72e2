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

The picture is the floorplan of run R12 in `runs/runs.rst`, drawn by
`flow/floorplan_picture.py` from the final DEF (`make pictures`, part of `make
gds`): 177.2 x 177.4 um, north edge up, with the SRAM macros by function, the
placed standard cells, and the port groups of the north and west edges. Routing
and supply straps are left out. The congestion map of its first global route
is `runs/congestion.png` (`make congestion-picture`).

Status
------

Release 1.3 is declared on commit f6bc448: a functional ECO of R12 (section
Release 1.3 below), layout R13. `make release` from a clean checkout of
f6bc448 with an empty build folder rebuilt R12 byte for byte, gave SIGNOFF PASS
for `signoff/qae.toml` (29 passed) and `signoff/qae_eco.toml` (30 passed) with
the release bars, passed every project check on both layouts and built both
layouts' hand-off views, in 100 min 51 s (`runs/signoff.rst`, section Release
1.3). CI passed on 36ec981 in 5 min 48 s; the commits after f6bc448 touch
documents and records only.

Release 1.2 is release 1.1's RTL and bench in the outline that 56% of its
clock-gated netlist gives (section Release 1.2 below), layout R12. `make
signoff` on R12 passed every project check and every check of the sign-off
command but the record of figures, which release 1.1 had set, and the figures
were then recorded again (`runs/outline.rst`). Release 1.2, commit ba17a8e,
then passed `make release` from a clean checkout with SIGNOFF PASS and every
project check (`runs/signoff.rst`, section Release 1.2).

The outline was computed by the outline step at 56% utilization as the
specification defines it (standard cells and taps over the core less the
macros) from the netlist of release 1.1, and frozen there: core 172.854 x
173.070 um, die 177.174 x 177.390 um (31,429 um2, against the limit of 31,600
um2). The placed layout reads 57.8%, and the floorplan check holds it within
3% of 56%.

Synthesis gives 57,473 instances against the planned 50,000 at the smallest
accepted command buffer depth (CMD_DEPTH 8), and the routed layout holds 70,155
standard cells, 4,716 of them hold buffers (`runs/outline.rst`).

Targets and results
-------------------

Figures are from the sign-off run of R12 unless the run column says otherwise.
Release 1.3's layout R13 meets every target as well, and its figures stand
beside R12's in the table of section Release 1.3.
The worst slack of each mode at each corner is tabled in `runs/outline.rst`.

| target | specification | measured | run |
|---|---|---|---|
| clk_q in perf (800 MHz, SS) | setup and hold met at SS, TT, FF | setup +102.4 ps, hold +12.9 ps | sign-off R12 |
| clk_q in eff (400 MHz) | setup and hold met at SS, TT, FF | setup +141.8 ps, hold +12.9 ps | sign-off R12 |
| scan shift and capture (100 MHz) | setup and hold met at SS, TT, FF | setup +4.23 ns, hold +6.2 ps | sign-off R12 |
| clock gates | setup and hold of every gate met in every mode and corner | met (part of the slack above) | sign-off R12 |
| minimum pulse width | clean at every clock pin | clean | sign-off R12 |
| throughput | one operation per core cycle on resident lines | 1.000 per clk_q cycle | bench workload |
| skew | 80 ps per domain, gated and ungated flops together | clk_q 72.9 (perf) and 74.0 (eff), clk_mesh 60.0, clk_reg 18.0, scan_clk 75.8 ps at SS | `make check-clock-tree` on R12 |
| insertion delay | clk_mesh 350 ps, clk_q 420 ps | clk_mesh 315.3 ps, clk_q 389.3 ps (perf) and 407.7 ps (eff) at SS | `make check-clock-tree` on R12 |
| Vt mix | SLVT at most 35% of cells | 2.6% | `make check-slvt` on R12 |
| static IR drop | 3% per rail | VDD 2.04%, VSS 1.87% of 0.7 V at TT, with the SRAMs counted twice (views and specification) | sign-off R12 |
| static IR drop per mode | 3% per rail | at most 0.84% VDD, 0.67% VSS of 0.63 V, SRAMs at the specified power | `make handoff` on R12 |
| cell power in perf | at most 15 mW (release 1.1) | 11.8 mW, from 29.7 mW in release 1.0 | `make handoff` on R12 |
| selector switch | within 8 cycles of the slower source | 5.40 cycles | `make selector` (`runs/selector.rst`) |
| narrowest clk_q pulse | 0.625 ns | 0.625 ns | `make selector` (`runs/selector.rst`) |
| aspect | at most 1.3 | 1.001 | `make check-floorplan` |
| starting utilization | 56% at the outline's freeze | 56.0% at the outline, 57.8% placed | `make check-floorplan` on R12 |
| die area | at most 31,600 um2 (goal) | 31,429 um2 | sign-off R12 |
| instances | about 50,000 | 57,473 synthesized, 70,155 placed and routed | synthesis, sign-off R12 |
| SRAM macros | 21, placed flat | 21 | sign-off R12 |
| signal and power layers | signals M1 to M7, power on M8 and M9 | as specified | sign-off R12 |
| coverage | 90% of lines and branches | 99.1% lines, 97.4% branches (top-level bench) | sign-off R12 |
| mutants | 85% of all, 70% of control | 86.7% and 80.0% (top-level bench) | sign-off R12 (`runs/mutants.rst`) |
| router violations, DRC | none | 0 | sign-off R12 |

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
| `eco/` | the RTL and bench patches of the functional ECO of release 1.3, and its list of cones copied whole |
| `tools/` | all that is specific to the four tools of the build |

The block is flat, with no hardened partitions, so there is no timing across
levels to check beyond what the sign-off command times on the one layout.

Release 1.3
-----------

Release 1.3 is commit f6bc448, built by `git checkout f6bc448; make release`.
It changes function by an ECO on R12's routed database, which stays
frozen: R12's RTL, bench and scripts are unchanged, so `make gds` still
rebuilds R12 byte for byte (`make eco-start-check` compares its synthesized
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

* Release 1.2 counts its locked top-level bench alone, which catches 26 of 30
  mutants in all modules and 16 of 20 in control logic; its six survivors are
  caught by probe benches (`runs/mutants.rst`). The patched bench of release
  1.3 catches five of them at the ports. Three mutants of its draw survive the
  patched bench alone and change nothing at a port: an inverted clock at the
  gate of command buffer entry 4 (its entry loads half a cycle early while it
  is free), the selector's interlock, and an extra read of the head ticket
  SRAM. Probes catch all three.
* Release 1.2 keeps the behaviour that release 1.3 settles (section Release
  1.3). In release 1.3 the squashed waiter of design review E10 is shown
  squashed only by a planted fault, not at a port, and a waiting command that
  misses on its own tags right behind its fill was not produced (by the RTL's
  order of events it cannot occur). The message model has no squash. The
  bench's bound on that held snoop counts from the waiter's completion at the
  port, not from its pass at S3, and skips no cycle without credit. cmd_ready
  stays low about 320 ns after the first credits that follow a mesh reset
  while the engine scans its lines, which the interface specification does
  not state.
* The ECO's copied cones cost setup: perf at SS has 60.0 ps left, against
  102.4 ps in R12, and the perf repair round added 1,238 buffers. The cones
  are found by function under random patterns, which missed 16 registers that
  only rare states tell apart; the sign-off's proof found them, and
  `eco/exact_cones.txt` lists them by hand so that their cones are copied
  whole. A change of the patch needs that list checked again by the proof.
* R13's clock skew keeps 3.1 ps of its 80 ps in clk_q (perf), 2.0 ps in eff
  and 0.5 ps in scan_clk at SS, and eff's clk_q insertion 8.1 ps of its 420
  ps, because new registers hang on leaves with room rather than on the
  nearest.
* In R12, skew keeps 7.1 ps of its 80 ps in clk_q (perf), 6.0 ps in eff and 4.2 ps
  in scan_clk at SS, and eff's clk_q insertion 12.3 ps of its 420 ps, less than
  release 1.1 (16.7, 16.0, 11.5 and 23.9 ps). The tree builder reached its
  latest sinks later on the smaller core, and the early leaves are brought up
  to them by delay cells (`runs/outline.rst`).
* The chains in clock-tree order carry 47.8 mm more wire than chains by
  location, all of the layout's growth in wire length.
* The flow's extracted hold reads up to 5.2 ps above sign-off's, so the routed
  rounds keep 3.5 ps and SRAM data inputs 6 ps. This costs 1,990 hold buffers
  against R11, whose margin of -0.1 ps also passed sign-off with +1.0 ps.
* The west region runs at 71% of its rows after placement against 51% in the
  east column. It routes without overflow, but the column widths were not
  balanced again.
* Groups whose enable follows the S3 outcome stay on multiplexers (the miss
  entries' allocation fields, the line dirty bits, the command buffer entries'
  state and wait fields), so 4,287 AO32 cells remain.
* The planted faults of the floorplan check (`make check-floorplan-bad`, 3
  minutes) and the Murphi models (`make model`) run outside CI.
* The design is 57,473 synthesized instances against the planned 50,000.
