Notchback-QAE
=============

Notchback-QAE is the coherent lock-free queue accelerator of a server SoC, one
block for each 16-core cluster. It runs enqueue and dequeue operations on
multi-producer, multi-consumer rings that stay in coherent memory. It keeps the
head and tail tickets of 128 queues, owns the ring lines that it works on
through a CHI-style request-node port, and completes one operation per core
cycle on resident lines. The block is a flat ASAP7 hard macro (level `qae`)
with 21 SRAM macros. It is a 900 MHz part at the slow corner (SS, 0.63 V,
100 C) that also serves as the 800 MHz part, with three modes on one layout:
`perf` (clk_q from clk_pa), `eff` (clk_q from clk_pb) and `shift` (scan).

![Floorplan of level qae](runs/layout.png)

The picture is the floorplan of run R17c in `runs/runs.rst`, the layout of
release 1.7, drawn by `flow/floorplan_picture.py` from the final DEF (`make
pictures`, part of `make gds`): 177.2 x 177.4 um, north edge up, with the SRAM
macros by function, the placed standard cells, and the port groups of the
north and west edges. Routing and supply straps are left out. clk_q's tree
over the floorplan is `runs/clock_tree.png` (`make clock-tree-picture`), and
the congestion map of R14n's first global route is `runs/congestion.png`
(`make congestion-picture`).

Status
------

Release 1.7 (layout R17c, commit 09f6e16) is the current release. It mends
eight faults that release 1.6 showed at its ports (writebacks and the flush
let go while their data or a CompAck still waited in the block, two snoop
races with a victim, a victim choice against an upgrade, a lost wake-up after
a closed line, link registers cleared by a mesh reset, an acknowledge handed to
the wrong register access, and throughput under 0.99 with mixed enqueues and
dequeues on one queue), each with a test in the top-level bench that fails on
release 1.6's RTL. The block was built again from synthesis on release 1.6's
outline, pins and pin order, at clk_pa 1.111 ns (the 900 MHz part, which also
serves 800 MHz). Its clean-checkout `make release` gave SIGNOFF PASS
with the release bars, passed every project check, ran the selector at both
periods and the top-level bench at 1.25 ns, and built the hand-off views with
the hand-off SDC check and its bad cases, in 1 h 20 min (`runs/signoff.rst`,
section Release 1.7). Every target of the specification is met,
so `signoff/pending` is empty. Two bars of release 1.6 are not met in full:
the bench alone catches 19 of 20 control mutants against 20, and the abstract
equals release 1.5's in outline, pins, pin order and obstruction layers but
not in its obstruction shapes (Open points). The records are
`runs/port_faults.rst` and `runs/signoff.rst` (section Release 1.7), and the
release history (`doc/releases.rst`) covers every release.

Targets and results
-------------------

Figures are from the sign-off run of R17c with `--record` unless the run
column says otherwise, and the per-mode slacks from the hand-off SDC check on
R17c. Timing is at clk_pa = 1.111 ns; a layout closed there also meets every
timing target at 1.25 ns, where only setup changes, and the top-level bench
passes at both periods. Release 1.4's and release 1.6's own bars hold on R17c
except where the table says (the release history, section Release 1.7).

| target | specification | measured | run |
|---|---|---|---|
| clk_q in perf (900 MHz, SS) | setup and hold met at SS, TT, FF; release bar +50 ps at SS | setup +121.7 ps, hold +6.9 ps (FF) | sign-off R17c |
| clk_q in eff (400 MHz) | setup and hold met at SS, TT, FF | setup +133.7 ps, hold +6.9 ps (FF) | hand-off SDC check on R17c |
| scan shift and capture (100 MHz) | setup and hold met at SS, TT, FF | setup +4.02 ns, hold +2.6 ps (FF) | sign-off R17c |
| clock gates | setup and hold of every gate met in every mode and corner | met (part of the slack above) | sign-off R17c |
| minimum pulse width | clean at every clock pin in both functional modes | clean, perf at 1.111 ns | sign-off R17c |
| throughput | one operation per core cycle on resident lines; at least 0.99 per clk_q cycle with mixed traffic | at least 0.9995 in each of the workload run's three windows (earlier traffic, one ring near full, runs on one queue) at 1.111 ns and 1.25 ns; release 1.6 read 0.8236 in the second | bench workload; `make bench-800` |
| skew | 80 ps per domain (release target 64 ps) | clk_q 50.1 (perf) and 50.5 (eff), clk_mesh 36.7, clk_reg 10.6, scan_clk 51.1 ps at SS | `make check-clock-tree` on R17c |
| insertion delay | clk_mesh 350 ps, clk_q 420 ps (release targets 315 and 378 ps) | clk_mesh 296.3 ps, clk_q 372.2 ps (perf) and 371.5 ps (eff) at SS | `make check-clock-tree` on R17c |
| Vt mix | SLVT at most 35% of cells | 8.1% | `make check-slvt` on R17c |
| hold buffers | at most R14n's 3,630 (release 1.4) | 2,824, of which 1,218 at SRAM inputs | `make hold-buffers` on R17c |
| static IR drop | 3% per rail | VDD 2.19%, VSS 2.01% of 0.7 V at TT, with the SRAMs counted twice (views and specification) | sign-off R17c |
| static IR drop per mode | 3% per rail | at most 0.96% VDD, 0.68% VSS of 0.63 V, SRAMs at the specified power | `make handoff` on R17c |
| cell power in perf | at most 15 mW at 900 MHz (release 1.1, 1.6) | 13.8 mW at 900 MHz (R16d: 12.9 mW) | `make handoff` on R17c |
| selector switch | within 8 cycles of the slower source | 5.33 cycles at 1.111 ns, 5.50 at 1.25 ns, with 200 switches back | `make selector` (`runs/selector.rst`) |
| narrowest clk_q pulse | half the faster period: 0.5555 ns at 1.111 ns, 0.625 ns at 1.25 ns | 0.5555 ns and 0.6250 ns, zero-delay cells | `make selector` (`runs/selector.rst`) |
| aspect | at most 1.3 | 1.001 | `make check-floorplan` |
| starting utilization | 56% at the outline's freeze | 56.2% at the freeze; 56.8% for release 1.7's netlist in the frozen outline, 59.0% placed | `make check-floorplan` |
| spare cells | 704 in release 1.4's 32 islands and mix | 704, 1.00% of the placed cells | `make check-floorplan` |
| die area | at most 31,600 um2 (goal) | 31,429 um2, outline and pins of release 1.5 | sign-off R17c |
| abstract | equal to release 1.5's | outline, every pin's name, direction, layer and shapes, and the obstruction layers equal to R16d's and so to R15's (`scripts/lef_compare.py`); obstruction shapes new, since R17c is placed and routed again | `make handoff` on R17c |
| instances | about 50,000 (size check 75,000) | 58,488 synthesized, 70,503 placed and routed | synthesis, sign-off R17c |
| SRAM macros | 21, placed flat | 21 | sign-off R17c |
| signal and power layers | signals M1 to M7, power on M8 and M9 | as specified | sign-off R17c |
| coverage | 90% of lines and branches (release bar 99.1% and 97.7%) | 99.3% lines, 98.3% branches (top-level bench alone) | release run of 09f6e16 |
| mutants | 85% of all, 70% of control (release bar 90.0% and 100.0%) | 90.0% and 95.0% (top-level bench alone): one control survivor | sign-off R17c |
| router violations, DRC | none | 0 | sign-off R17c |

Timing of paths that touch the SRAM macros, their power and the IR drop rest on
the macros' typical-only views and are estimates.

Releases
--------

| release | commit | layout | what changed | build |
|---|---|---|---|---|
| 1.7 | 09f6e16 | R17c | eight faults at the ports of release 1.6 mended in the RTL, each with a bench test; rebuilt from synthesis on release 1.6's outline and pins | `git checkout 09f6e16 && make release` |
| 1.6 | ad4197e | R16d | the 900 MHz part: clk_pa and clk_q in perf at 1.111 ns, rebuilt from synthesis on release 1.5's outline, pins and abstract | `git checkout ad4197e && make release` |
| 1.5 | 609eba4 | R15 | metal-only ECO of R14n: one spare AND2 clears `STATUS.flush_done` during a core reset | `git checkout 609eba4 && make release` |
| 1.4 | 0918a7f | R14n | release 1.3's function rebuilt on R12's outline with a new clock structure and spare cells | `git checkout 0918a7f && make release` |
| 1.3 | f6bc448 | R12, ECO layout R13 | functional ECO on R12 (snoop hold, mesh reset, snoop bound) | `git checkout f6bc448 && make release` |
| 1.2 | ba17a8e | R12 | release 1.1's netlist in the 56% outline | `git checkout ba17a8e && make release` |
| 1.1 | 4e99402 | R10 | clock gates for power | `git checkout 4e99402 && make release` |
| 1.0 | d0f6d9c | R8 | the block without clock gates | `git checkout d0f6d9c && make release` |

Each release is built in a clean checkout with an empty build folder. The
sign-off's lock check of releases 1.0 to 1.6 compares their checkout with
today's locked files, which now hold clk_pa at 1.111 ns, the size limit of
50,000 instances and no longer the top-level bench, so `make release` of an
older commit builds its layout as before and its sign-off fails the lock
check.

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
| `make release` | `make signoff` with the sign-off command's release bars, the bench at 1.25 ns, the selector's planted reversal at both periods, `make handoff` and the hand-off SDC check's bad cases |
| `make bench-800` | the top-level bench with clk_pa at 1.25 ns, through the sign-off's bench check |
| `make eco` | a metal-only ECO (`ECO_FLOW=metal`) or functional ECO on the layout in `ECO_START`, from the patches in `eco/`, which is empty in release 1.7 |
| `make signoff-eco`, `make handoff-eco` | the sign-off, checks and hand-off views of such an ECO, with `signoff/qae_eco.toml` |
| `make hold-buffers` | the hold buffers of the final layout by what they protect (`runs/hold_buffers.rst`) |
| `make pictures` | the floorplan picture of the final layout |
| `make congestion-picture` | the congestion map of the first global route |
| `make clock-tree-picture` | clk_q's tree over the floorplan, sinks shaded by their arrival in perf at SS |
| `make model` | the two Murphi models of the link protocol and the slot pipeline (outside CI) |
| `make selector` | the selector bench at clk_pa 1.111 ns and 1.25 ns, with its switch time and narrowest clk_q pulse |

`build/` may be a link to a folder elsewhere. A stage is run again only when
the content of one of its inputs changes.

The build needs the `signoff` command, which is the project's sign-off, and the
synthesis, layout, simulation and equivalence tools listed with their versions
in `tools/README.rst`, which also tells which tool runs each step. Besides
these it uses OpenROAD (the routed picture), KLayout's Python module
(`$PYTHON_EXE`, for the GDS merge and the floorplan picture), Verilator,
rumur (`make model`) and the ASAP7 platform under `$FLOW_HOME` (default
`/opt/orfs/flow`).

Repository
----------

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `qae` |
| `models/` | models of the SRAM macros |
| `tb/` | the top-level, selector, power, probe and shift benches |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | an SDC for each mode and their shared part |
| `flow/` | the layout stages, in OpenROAD's commands, and their settings |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, limits and pending list |
| `tests/cases/` | bad inputs for the checks, and bench data |
| `runs/` | the run table and the records of deciding runs |
| `doc/` | the specification, interface specification, design review, integration notes and release history |
| `tools/` | all that is specific to the four tools of the build |

The block is flat, with no hardened partitions, so there is no timing across
levels to check beyond what the sign-off command times on the one layout.

Open points
-----------

* The top-level bench alone catches 27 of 30 mutants in all modules and 19 of
  20 in control logic (sign-off of R17c), against release 1.6's 20 of 20, a
  bar of that release. The control survivor holds `entry_snoopable` at 1 in
  the hit test of a snoop (`snoop_victim_way`): a snoop to a line whose tag is
  still in the tag memory, but which is neither held nor a victim, then spends
  one more cycle before its SnpResp I. The specification bounds that answer
  but gives no exact latency, so no test written from it sees the change. The
  probe bench catches the three mutants of the all-module draw that the
  top-level bench misses (`runs/mutants.rst`).
* The bench's home model rejects two answers that the interface
  specification allows: SnpRespData I_PD to a SnpShared that meets a victim,
  and an Evict that leaves after the snoop's SnpResp I for a chosen clean
  victim. Random runs outside the project's bench showed them, on release 1.6
  too; the project's runs do not reach them (`runs/port_faults.rst`).
* The tests of the upgrade against a victim and of a command that meets its
  line closed rely on the RTL's way order and snoop timing to reach their
  case; a change of either can leave them passing without reaching it.
* Only one register access dropped by a register reset is parked on the clk_q
  side, so after a second register reset in one link reset the first access
  waits for the link reset to end, as the interface specification states.
* The pipeline model checks the repair at a full or empty ring with three
  commands; a run with four reached the case behind a repair with no error,
  but its liveness pass did not finish.
* clk_q's insertion keeps 5.8 ps of its 378 ps target on R17c. R17a, with 123
  fewer synthesized cells and the same settings, came out at 381.3 ps, so the
  target may be missed again after any change of the netlist.
* The probe bench's clock probe, which is locked, holds every clk_q phase to
  0.625 ns, half of the 800 MHz period, so its runs in the sign-off keep clk_pa
  at 1.25 ns. At 1.111 ns the narrowest clk_q pulse is checked by the selector
  bench alone, against 0.5555 ns.
* The selector bench uses the kit's zero-delay cell models, so its narrowest
  pulse is the logical one. In the layout the selector's OR falls about 7 ps
  later than it rises, and the narrowest clk_q phase at a sink was about 477 ps
  low at SS on R16a, against a widest minimum pulse width of about 136 ps in
  the clock path (design review V6). `test_mode` must change only with the
  clocks stopped or `rst_por_n` asserted (P7), which no simulation exercises.
* In release 1.3's function the squashed waiter of design review E10 is shown
  squashed only by a planted fault, not at a port, and a waiting command that
  misses on its own tags right behind its fill was not produced. The message
  model has no squash.
* cmd_ready stays 0 for about 290 ns in perf after a mesh reset, while the
  engine scans its 256 lines. The interface specification gives the bound
  (262 clk_q plus 4 clk_mesh cycles from `rst_mesh_n`, 295.1 ns in perf at
  1.111 ns, 331.5 ns at 1.25 ns and 659 ns in eff).
* A core reset shorter than one clk_reg cycle may never show in
  `STATUS.core_ready` (design review M3); no run simulates a short one.
* Shift hold at FF is +2.6 ps on R17c, after the shift round's second pass on
  routed wires.
* The flow's timer on a fresh extraction reads R17c's worst perf path at
  +111.2 ps against the sign-off's +121.7 ps.
* The spare cells are RVT and mostly x1, with one of most types an island and
  no tie-high (P10 to P12). All 704 are unused on R17c. The metal-only and
  functional ECO flows stay in the tree, outside CI and the release, for a
  later change. They run as released at commit 609eba4 (release 1.5, the
  metal-only ECO on R14n) and f6bc448 (release 1.3, the functional ECO on
  R12), and were not run on R17c.
* Groups whose enable follows the S3 outcome stay on multiplexers, so 4,698
  AO32 cells remain in synthesis.
* The planted faults of the floorplan check (`make check-floorplan-bad`) and
  the Murphi models (`make model`, `make model-faults`) run outside CI. On
  release 1.7's working build, which the release run rebuilt byte for byte,
  the floorplan check rejected all 16 planted faults, both models ran without
  error and all 9 planted model faults were caught (`runs/signoff.rst`,
  section Release 1.7).
* The abstract of R17c has release 1.5's outline, pins and obstruction
  layers, but its obstruction shapes follow R17c's own placement and routing,
  so the LEF is not byte-equal to release 1.5's. A top that routed through
  gaps between release 1.5's obstruction shapes on M1 to M7 must check those
  wires again (integration notes).
* The design is 58,488 synthesized instances against the planned 50,000; the
  size check allows 75,000.
* The sign-off's constraint audit took about 55 minutes in the release run of
  09f6e16, within the 120 minutes that `patience = 6` allows, and a clean
  `make release` took 1 h 20 min.
