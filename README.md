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
release 1.4, whose cells and placement release 1.5's layout R15 keeps, drawn
by `flow/floorplan_picture.py` from the final DEF (`make pictures`, part of
`make gds`): 177.2 x 177.4 um, north edge up, with the SRAM macros by
function, the placed standard cells, and the port groups of the north and west
edges. Routing and supply straps are left out. Release 1.5's change is drawn
in `runs/eco_metal.png` (`make eco-picture`). The congestion map of R14n's
first global route is `runs/congestion.png` (`make congestion-picture`), and
clk_q's tree over the floorplan is `runs/clock_tree.png` (`make
clock-tree-picture`).

Status
------

Release 1.5 (layout R15, commit 609eba4) is the current release and replaces
release 1.4 in the SoC as it is, with the same base layers. It is a metal-only
ECO of R14n that clears `STATUS.flush_done` during a core reset with one spare
AND2, changing only the M1, V1, M2, V2 and M3 masks. Its clean-checkout `make
release` gave SIGNOFF PASS with the release bars on R14n and on R15, with the
ECO's frozen check and goals, passed every project check on both and built
R15's hand-off views, in 80 min 21 s. Every target of the release is met,
so `signoff/pending` is empty. Its records are `runs/eco_metal.rst` and `runs/signoff.rst` (section Release 1.5), and the
release history (`doc/releases.rst`) covers every release.

Targets and results
-------------------

Figures are from the sign-off run of R15 with `--record`
(`signoff/qae_eco.toml`) unless the run column says otherwise, and the release
run of 609eba4 gave the same figures. R15 keeps R14n's cells, clock trees and worst
paths, so most figures equal R14n's. Release 1.4's own targets (clock
margins, spare cells, density, hold buffers, setup and area) are in the
release history, section Release 1.4, and hold on R15.

| target | specification | measured | run |
|---|---|---|---|
| clk_q in perf (800 MHz, SS) | setup and hold met at SS, TT, FF | setup +137.1 ps, hold +5.7 ps (FF) | sign-off R15 |
| clk_q in eff (400 MHz) | setup and hold met at SS, TT, FF | setup +171.3 ps, hold +5.7 ps (FF) | sign-off R15 |
| scan shift and capture (100 MHz) | setup and hold met at SS, TT, FF | setup +4.32 ns, hold +1.4 ps (FF) | sign-off R15 |
| clock gates | setup and hold of every gate met in every mode and corner | met (part of the slack above) | sign-off R15 |
| minimum pulse width | clean at every clock pin | clean | sign-off R15 |
| throughput | one operation per core cycle on resident lines | 1.0005 per clk_q cycle (bench figure) | bench workload |
| skew | 80 ps per domain, gated and ungated flops together | clk_q 57.0 (perf) and 57.4 (eff), clk_mesh 41.6, clk_reg 11.7, scan_clk 56.2 ps at SS | `make check-clock-tree` on R15 |
| insertion delay | clk_mesh 350 ps, clk_q 420 ps | clk_mesh 275.9 ps, clk_q 368.5 ps (perf) and 368.9 ps (eff) at SS | `make check-clock-tree` on R15 |
| Vt mix | SLVT at most 35% of cells | 4.7% | `make check-slvt` on R15 |
| static IR drop | 3% per rail | VDD 2.05%, VSS 1.88% of 0.7 V at TT, with the SRAMs counted twice (views and specification) | sign-off R15 |
| static IR drop per mode | 3% per rail | at most 0.75% VDD, 0.67% VSS of 0.63 V, SRAMs at the specified power | `make handoff-eco` on R15 |
| cell power in perf | at most 15 mW (release 1.1) | 11.9 mW, from 29.7 mW in release 1.0 | `make handoff-eco` on R15 |
| selector switch | within 8 cycles of the slower source | 5.49 cycles, with 200 switches back | `make selector` on the patched bench (`runs/selector.rst`) |
| narrowest clk_q pulse | 0.625 ns | 0.625 ns | `make selector` on the patched bench (`runs/selector.rst`) |
| aspect | at most 1.3 | 1.001 | `make check-floorplan` |
| starting utilization | 56% at the outline's freeze | 55.9% at the outline, 58.0% placed | `make check-floorplan-eco` on R15 |
| die area | at most 31,600 um2 (goal) | 31,429 um2 | sign-off R15 |
| instances | about 50,000 | 57,088 synthesized, 69,501 placed and routed | synthesis of release 1.4's RTL, sign-off R15 |
| SRAM macros | 21, placed flat | 21 | sign-off R15 |
| signal and power layers | signals M1 to M7, power on M8 and M9 | as specified | sign-off R15 |
| coverage | 90% of lines and branches | 99.1% lines, 97.7% branches (patched top-level bench alone) | release run of R15 |
| mutants | 85% of all, 70% of control | 90.0% and 100.0% (patched top-level bench alone) | release run of R15 |
| router violations, DRC | none | 0 | sign-off R15 |
| `STATUS.flush_done` after a core reset (release 1.5) | 0 from the core reset until the automatic flush ends, as the interface specification says | read 0 through the flush and 1 after it; release 1.4's RTL fails the same run | `+test=reset_q` of the patched bench |
| metal-only change (release 1.5 goals) | no cell added, removed, moved or resized; at most 4 nets rerouted; M4 to M9 and V3 to V9 held | 0, 0, 0, 0 cells; 4 nets; only M1, V1, M2, V2 and M3 changed | sign-off R15 (frozen and goals) |

Timing of paths that touch the SRAM macros, their power and the IR drop rest on
the macros' typical-only views and are estimates.

Releases
--------

| release | commit | layout | what changed | build |
|---|---|---|---|---|
| 1.5 | 609eba4 | R15 | metal-only ECO of R14n: one spare AND2 clears `STATUS.flush_done` during a core reset | `git checkout 609eba4 && make release` |
| 1.4 | 0918a7f | R14n | release 1.3's function rebuilt on R12's outline with a new clock structure and spare cells | `git checkout 0918a7f && make release` |
| 1.3 | f6bc448 | R12, ECO layout R13 | functional ECO on R12 (snoop hold, mesh reset, snoop bound) | `git checkout f6bc448 && make release` |
| 1.2 | ba17a8e | R12 | release 1.1's netlist in the 56% outline | `git checkout ba17a8e && make release` |
| 1.1 | 4e99402 | R10 | clock gates for power | `git checkout 4e99402 && make release` |
| 1.0 | d0f6d9c | R8 | the block without clock gates | `git checkout d0f6d9c && make release` |

Each release is built in a clean checkout with an empty build folder.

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
| `make release` | `make signoff` with the sign-off command's release bars, then the ECO: the rebuilt start against `eco/start.sha256`, `make signoff-eco` with the release bars and `make handoff-eco` |
| `make eco` | release 1.5's metal-only ECO on R14n: the patched copy under `build/qae_eco/src` and the layout R15 in `build/qae_eco/` |
| `make signoff-eco` | the sign-off command on R15 with `signoff/qae_eco.toml`, and the project's checks on it |
| `make handoff-eco` | the hand-off views of R15 in `build/qae_eco/handoff/` |
| `make eco-picture` | the spares and wires of the ECO over the floorplan |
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
* `test_mode` must change only with the clocks stopped or `rst_por_n`
  asserted (design review P7), which no simulation exercises. The selector
  bench now reverses `clk_sel` on the first clk_pb edge at which
  `clk_sel_ack` follows and asserts that the two enables are never high
  together (P8), but with the kit's zero-delay cell models, so its narrowest
  pulse is not a figure of the layout.
* A core reset shorter than one clk_reg cycle may never show in
  `STATUS.core_ready`, and a read just after such a reset may return the bits
  from before it. The interface specification now says so (design review M3);
  the bench's `+test=reset_q` holds the reset for six clk_reg cycles, and no
  run simulates a short one.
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
* Release 1.5 took one AND2 of island `grid8`, so 703 spares remain. The
  functional ECO flow (`ECO_FLOW=functional`) was not run on R14n; its cones
  by function and repair rounds are as release 1.3 ran them on R12, and its
  frozen sign-off configuration would have to be written again for a change
  that adds cells.
* Groups whose enable follows the S3 outcome stay on multiplexers (the miss
  entries' allocation fields, the line dirty bits, the command buffer entries'
  state and wait fields), so 4,719 AO32 cells remain in synthesis.
* The planted faults of the floorplan check (`make check-floorplan-bad`, 3
  minutes) and the Murphi models (`make model`) run outside CI.
* The design is 57,088 synthesized instances against the planned 50,000.
