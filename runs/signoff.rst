Sign-off of the first full pass
===============================

The sign-off command ran whole on the routed layout of R8 (commit 88d2582),
with ``signoff run signoff/qae.toml --record``, in 40 minutes. The verdict was
SIGNOFF PASS, with an empty pending list. The figures it recorded are in
``runs/signoff.csv``. The lines below are taken from its output.

``make signoff`` then ran from a clean checkout of commit a64478e with an empty
build folder, in 41 minutes. It rebuilt the same layout, the sign-off command
again gave SIGNOFF PASS, with its 17 recorded figures matched, and every check
below passed with the same figures. The lock check had nothing to compare in
that checkout and reads N/A there.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 61 s
  PASS  size         2 of 2 items passed, 63 s
  PASS  design       14 of 14 items passed, 70 s
  PASS  bench        19 of 19 items passed, 75 s
  PASS  structure    7 of 7 items passed, 77 s
  PASS  grid         7 of 7 items passed, 91 s
  PASS  coverage     3 of 3 items passed, 92 s
  PASS  equiv        6 of 6 items passed, 190 s
  PASS  lvs          7 of 7 items passed, 496 s
  PASS  crossings    12 of 12 items passed, 524 s
  PASS  electrical   19 of 19 items passed, 571 s
  PASS  parasitics   3 of 3 items passed, 572 s
  PASS  slack        63 of 63 items passed, 584 s
  PASS  corners      14 of 14 items passed, 584 s
  PASS  gatesim      24 of 24 items passed, 615 s
  PASS  power        7 of 7 items passed, 732 s
  PASS  drc          3 of 3 items passed, 746 s
  PASS  macros       23 of 23 items passed, 754 s
  PASS  rtl          6 of 6 items passed, 768 s
  PASS  mutants      2 of 2 items passed, 809 s
  PASS  ir           2 of 2 items passed, 910 s
  PASS  routing      6 of 6 items passed, 1018 s
  PASS  exceptions   3 of 3 items passed, 2346 s
  PASS  clocks       21 of 21 items passed, 2346 s
  PASS  constrained  26 of 26 items passed, 2347 s
  PASS  sdc          33 of 33 items passed, 2348 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS qae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths at the corners that bind:

================  ===========  ==========================================================
item              slack        path
================  ===========  ==========================================================
setup, perf, SS   +73.9 ps     u_core.u_own.stage_entry[1] to engine_bound_tail[62]
setup, eff, SS    +88.6 ps     clk_q at 400 MHz
hold, perf, FF    +13.9 ps
hold, shift, FF   +5.1 ps      chi_rxdat_flit[132] to u_mesh_if.rxdat_flit_in[132]
IR drop, VDD      1.98%        13.9 mV at the tag macro u_core.u_own.g_tag[3]
IR drop, VSS      2.63%        18.4 mV at the FIFO macro u_mesh_if.g_dat_out[3]
================  ===========  ==========================================================

Worst setup and hold slack of each mode at each corner, from the timing
reports of the same run (``timing/MODE/CORNER`` in its output folder), in ps:

=====  ========  ========  ========  =======  =======  =======
mode   setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
=====  ========  ========  ========  =======  =======  =======
perf   +73.9     +206.5    +265.4    +44.9    +27.3    +13.9
eff    +88.6     +206.5    +265.4    +44.9    +27.3    +13.9
shift  +4,981    +5,212    +5,335    +44.9    +19.8    +5.1
=====  ========  ========  ========  =======  =======  =======

In perf and eff the worst paths at TT and FF run from ``cpl_ready`` into the
completion register, and the worst hold at FF is the S4 sequence register into
the write data of bank 2. The eff figure at SS is that same ``cpl_ready`` path
on clk_mesh, since clk_q at 400 MHz has more slack. In shift the worst hold at
every corner is the input ``chi_rxdat_flit[132]``, and the worst path
that starts and ends inside the block has +7.0 ps at FF (a Gray pointer into
its synchronizer, which scan_clk times in this mode).

The SRAM macros have typical views only, so the timing of paths that touch
them, their power and the IR drop are estimates. The kit has no antenna rules
and no LVS deck for the cells' devices, so the antenna check had nothing to
judge, and LVS traced the metal to the cells' pins only. The DRC deck ran on
73 of the die's 361 windows.

The project's own checks ran on the same layout, and each passed:

* scan shift (``make scan-shift`` on the final netlist): all eight chains traced
  and shifted, 19,369 flops.
* four-state run (``make xcheck``): no control output unknown after reset, on
  the RTL and on the synthesized netlist.
* skew and insertion (``make check-clock-tree``), worst at SS: clk_q 56.0 ps and
  368.5 ps, clk_mesh 42.1 ps and 317.5 ps, clk_reg 22.2 ps, clk_pa and clk_pb
  19.1 ps, scan_clk 68.1 ps.
* SLVT share (``make check-slvt`` on the final DEF): 1.5% of 97,344 cells.
* selector bench (``make selector``): every switch within 5.40 cycles of the
  slower source, narrowest clk_q pulse 0.625 ns.
* floorplan and scan targets (``make check-floorplan``): 110 items on the placed
  DEF, utilization 0.579.

On the final DEF the floorplan check reads a utilization of 0.604, outside
0.56 +- 0.03, because the clock trees and 6,230 hold buffers come after
placement. The specification sets the starting utilization, which is judged on
the placed DEF.


Release 1.0
===========

``make release`` ran from a clean checkout of commit d0f6d9c with an empty build
folder, in 56 minutes 17 s on this machine. It rebuilt the layout of R8 (the
synthesized netlist and the final DEF equal those of the first full pass byte
for byte, since the RTL changes after it touch assertions only), ran the
sign-off command with its release bars (``signoff run signoff/qae.toml
--release``), where nothing may be open and the probe bench does not count, ran
every project check, and then built the hand-off views. The sign-off part took
47 minutes and the hand-off 13. The verdict lines::

  signoff 1.6d: qae (block, asap7)
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 38 s
  PASS  placement    4 of 4 items passed, 48 s
  PASS  design       14 of 14 items passed, 55 s
  PASS  structure    7 of 7 items passed, 65 s
  PASS  coverage     3 of 3 items passed, 71 s
  PASS  grid         7 of 7 items passed, 76 s
  PASS  bench        19 of 19 items passed, 82 s
  PASS  equiv        6 of 6 items passed, 150 s
  PASS  lvs          7 of 7 items passed, 458 s
  PASS  crossings    12 of 12 items passed, 581 s
  PASS  gatesim      24 of 24 items passed, 642 s
  PASS  parasitics   3 of 3 items passed, 678 s
  PASS  electrical   19 of 19 items passed, 680 s
  PASS  drc          3 of 3 items passed, 685 s
  PASS  macros       23 of 23 items passed, 689 s
  PASS  slack        63 of 63 items passed, 691 s
  PASS  corners      14 of 14 items passed, 691 s
  PASS  power        7 of 7 items passed, 725 s
  PASS  mutants      2 of 2 items passed, 730 s
  PASS  rtl          6 of 6 items passed, 759 s
  PASS  ir           2 of 2 items passed, 932 s
  PASS  routing      6 of 6 items passed, 1057 s
  PASS  clocks       21 of 21 items passed, 2409 s
  PASS  constrained  26 of 26 items passed, 2410 s
  PASS  exceptions   3 of 3 items passed, 2410 s
  PASS  sdc          33 of 33 items passed, 2410 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS qae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check compared the project's limits with the locked ones, and the
goals check judged both goals, ``bench_resident_ops_per_cycle`` at 1 (at least
0.99) and ``die_area_um2`` at 35,030 (at most 35,031). The slack of every mode
at every corner, the IR drop and the power equal those of the first full pass.
The items that changed with the new bench:

==============  ===============================  ===============================
item            first full pass                  release 1.0
==============  ===============================  ===============================
mutants, all    93.3%, 28 of 30                  93.3%, 28 of 30
mutants,        95.0%, 19 of 20                  100%, 20 of 20
control
coverage        99.1% lines, 97.4% branches      99.1% lines (1,289 of 1,301),
                                                 97.5% branches (616 of 632)
==============  ===============================  ===============================

At a release the mutant figures come from the top-level bench alone. The two
survivors of the all-modules draw are the selector's interlock and the extra
counter read, which the probe bench catches (see the mutant record).

The project's checks in the same run, each passed:

* scan shift on the final netlist: eight chains traced and shifted (3,156,
  3,156, 3,156, 3,156, 3,156, 1,751, 1,750 and 88 flops), 0 mismatches,
  ``SCAN PASS``.
* four-state run: ``xcheck: rtl passed``, ``xcheck: synth passed``.
* cell count: 82,905 instances. SLVT share: 1.5% of 97,344 standard cells.
* selector bench: switch within 5.40 cycles of the slower source, narrowest
  clk_q pulse 0.625 ns.
* skew and insertion at SS: clk_q 55.7 to 56.0 ps and 368.5 ps, clk_mesh 42.1
  ps and 317.5 ps, clk_reg 22.2 ps, scan_clk 68.1 ps.
* floorplan: utilization 0.560 at the outline and 0.579 placed.

The hand-off that followed wrote the 32 files of its manifest and repeated the
timing, SDC check, power and drop figures of the hand-off record of R8
exactly.


Release 1.1
===========

``make release`` ran from a clean checkout of commit 4e99402 with an empty
build folder. It rebuilt the layout of R10 in under 3 minutes (the synthesized
netlist and the final DEF equal those of R10 byte for byte), ran the sign-off
command with its release bars (``signoff run signoff/qae.toml --release``),
where nothing may be open and the probe benches do not count, ran every
project check, and then built the hand-off views. The sign-off part took 47
minutes and the whole run 61 minutes on this machine. The record of figures had been renewed
from R10 before, in a run of its own (``--only
size,placement,routing,power,slack,constrained,exceptions --record``), since the
command compares the record at a release and does not write it there. The
verdict lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 51 s
  PASS  size         2 of 2 items passed, 54 s
  PASS  structure    7 of 7 items passed, 70 s
  PASS  design       14 of 14 items passed, 85 s
  PASS  bench        19 of 19 items passed, 93 s
  PASS  grid         7 of 7 items passed, 116 s
  PASS  coverage     3 of 3 items passed, 150 s
  PASS  equiv        6 of 6 items passed, 224 s
  PASS  lvs          7 of 7 items passed, 538 s
  PASS  rtl          6 of 6 items passed, 581 s
  PASS  crossings    14 of 14 items passed, 770 s
  PASS  macros       23 of 23 items passed, 780 s
  PASS  gatesim      24 of 24 items passed, 844 s
  PASS  parasitics   3 of 3 items passed, 851 s
  PASS  electrical   19 of 19 items passed, 851 s
  PASS  corners      14 of 14 items passed, 858 s
  PASS  slack        63 of 63 items passed, 859 s
  PASS  power        7 of 7 items passed, 878 s
  PASS  drc          3 of 3 items passed, 890 s
  PASS  routing      6 of 6 items passed, 989 s
  PASS  mutants      2 of 2 items passed, 1008 s
  PASS  ir           2 of 2 items passed, 1048 s
  PASS  exceptions   3 of 3 items passed, 2648 s
  PASS  clocks       21 of 21 items passed, 2649 s
  PASS  constrained  26 of 26 items passed, 2649 s
  PASS  sdc          33 of 33 items passed, 2650 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS qae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check compared the limits and the locked bench files with the locked
ones. The goals check judged ``bench_resident_ops_per_cycle`` at 1 (at least
0.99) and ``die_area_um2`` at 35,030 (at most 35,031). The slack of every mode
at every corner equals the table of R10 in the clock gating record: setup
+101.5 ps in perf and +146.5 ps in eff at SS, +4.14 ns in shift, hold +8.3 ps at
FF in every mode. IR drop 1.98% on VDD and 2.57% on VSS (of 0.7 V, the SRAMs
counted twice), sign-off power 139.2 mW. Coverage 99.1% of lines and 97.4% of
branches, mutants 86.7% of all and 80.0% of control, both by the top-level
bench alone, which binds at a release (bars 85% and 70%).

The project's checks in the same run, each passed:

* scan shift on the final netlist: eight chains traced and shifted (3,156,
  3,156, 3,156, 3,156, 3,156, 1,751, 1,750 and 88 flops, 19,369 in all),
  ``SCAN PASS``.
* four-state run: ``xcheck: rtl passed``, ``xcheck: synth passed``.
* cell count: 57,473 instances. SLVT share: 2.1% of 73,707 standard cells.
* selector bench: switch within 5.40 cycles of the slower source, narrowest
  clk_q pulse 0.625 ns.
* skew and insertion at SS: clk_q 63.3 ps and 379.9 ps in perf, 64.0 ps and
  396.1 ps in eff, clk_mesh 48.2 ps and 308.5 ps, clk_reg 16.3 ps, scan_clk
  68.5 ps.
* floorplan: 111 items on the placed DEF, the die at its frozen outline,
  utilization 0.493.

The hand-off that followed, in 14 minutes, wrote the 38 files of its manifest,
with one SDC for each mode and corner. Its SDC check matched the project's
constraints to 0.00 ps in every mode at SS and FF, and its power and drop
equal those of the hand-off record of R10: 61.6, 56.9 and 57.0 mW in perf, eff
and shift, cell power 12.0 mW in perf, drop at most 0.78% on VDD and 0.87% on
VSS.


Release 1.2
===========

``make release`` ran from a clean checkout of commit ba17a8e with an empty
build folder. It rebuilt the layout of R12 (the synthesized netlist and the
final DEF equal those of R12 byte for byte), ran the sign-off command with its
release bars, ran every project check, and then built the hand-off views, in
49 minutes on this machine. The record of figures had been renewed from R12
before, in a run of its own (``--only
size,placement,routing,power,slack,constrained,exceptions --record``). The
verdict lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 34 s
  PASS  size         2 of 2 items passed, 34 s
  PASS  structure    7 of 7 items passed, 43 s
  PASS  design       14 of 14 items passed, 56 s
  PASS  grid         7 of 7 items passed, 57 s
  PASS  bench        19 of 19 items passed, 84 s
  PASS  coverage     3 of 3 items passed, 141 s
  PASS  equiv        6 of 6 items passed, 157 s
  PASS  crossings    14 of 14 items passed, 268 s
  PASS  lvs          7 of 7 items passed, 347 s
  PASS  rtl          6 of 6 items passed, 514 s
  PASS  macros       23 of 23 items passed, 647 s
  PASS  electrical   19 of 19 items passed, 655 s
  PASS  parasitics   3 of 3 items passed, 656 s
  PASS  corners      14 of 14 items passed, 662 s
  PASS  slack        63 of 63 items passed, 665 s
  PASS  gatesim      24 of 24 items passed, 675 s
  PASS  drc          3 of 3 items passed, 702 s
  PASS  power        7 of 7 items passed, 744 s
  PASS  routing      6 of 6 items passed, 779 s
  PASS  mutants      2 of 2 items passed, 832 s
  PASS  ir           2 of 2 items passed, 845 s
  PASS  exceptions   3 of 3 items passed, 2155 s
  PASS  clocks       21 of 21 items passed, 2155 s
  PASS  constrained  26 of 26 items passed, 2155 s
  PASS  sdc          33 of 33 items passed, 2156 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS qae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check judged ``bench_resident_ops_per_cycle`` at 1 and
``die_area_um2`` at 31,429 (at most 31,600). The slack of every mode at every
corner equals the table of R12 in the outline record: setup +102.4 ps in perf
and +141.8 ps in eff at SS, +4.23 ns in shift, hold +12.9 ps at FF in perf and
eff and +6.2 ps in shift. IR drop 2.04% on VDD and 1.87% on VSS (of 0.7 V, the
SRAMs counted twice). Coverage 99.1% of lines and 97.4% of branches, mutants
86.7% of all and 80.0% of control, by the top-level bench alone.

The project's checks in the same run, each passed:

* scan shift on the final netlist: eight chains of 3,156 (five), 1,751, 1,750
  and 88 flops, ``SCAN PASS``.
* four-state run: ``xcheck: rtl passed``, ``xcheck: synth passed``.
* cell count: 57,473 instances. SLVT share: 2.6% of 70,155 standard cells.
* selector bench: switch within 5.40 cycles of the slower source, narrowest
  clk_q pulse 0.625 ns.
* skew and insertion at SS: clk_q 72.9 ps and 389.3 ps in perf, 74.0 ps and
  407.7 ps in eff, clk_mesh 60.0 ps and 315.3 ps, clk_reg 18.0 ps, scan_clk
  75.8 ps.
* floorplan: 112 items, the die at its frozen outline, utilization 0.560 at the
  outline and 0.578 placed.

The hand-off wrote the 38 files of its manifest, with the LEF at 177.174 by
177.39 um.

Release 1.3, first clean run
============================

``make release`` ran from a clean checkout of commit dbfff9a with an empty
build folder, in 98 minutes on this machine, with a CI run beside it for
seven of them. It rebuilt R12 (the synthesized netlist and the final DEF equal
those of R12 byte for byte), and ``signoff/qae.toml`` gave SIGNOFF PASS with
the release bars (29 passed, the same verdict lines as release 1.2), every
project check passed and the 38 hand-off views were built. It then built the
ECO, whose project checks all passed (scan shift on the ECO netlist, four-state
runs of the patched RTL and netlist, cell count, SLVT 4.6%, selector, skew and
insertion of every domain), and ``signoff/qae_eco.toml`` with the release bars
failed two checks:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 57 s
  PASS  size         2 of 2 items passed, 64 s
  PASS  structure    7 of 7 items passed, 79 s
  PASS  grid         7 of 7 items passed, 90 s
  PASS  bench        19 of 19 items passed, 115 s
  PASS  design       14 of 14 items passed, 183 s
  PASS  equiv        6 of 6 items passed, 238 s
  PASS  coverage     3 of 3 items passed, 261 s
  PASS  frozen       7 of 7 items passed, 322 s
  PASS  crossings    14 of 14 items passed, 344 s
  PASS  rtl          6 of 6 items passed, 344 s
  PASS  parasitics   3 of 3 items passed, 367 s
  PASS  electrical   19 of 19 items passed, 369 s
  PASS  slack        63 of 63 items passed, 392 s
  PASS  corners      14 of 14 items passed, 392 s
  PASS  lvs          7 of 7 items passed, 455 s
  PASS  gatesim      24 of 24 items passed, 505 s
  PASS  macros       23 of 23 items passed, 567 s
  PASS  drc          3 of 3 items passed, 742 s
  PASS  routing      6 of 6 items passed, 743 s
  PASS  power        7 of 7 items passed, 793 s
  PASS  mutants      2 of 2 items passed, 795 s
  PASS  ir           2 of 2 items passed, 906 s
  PASS  exceptions   3 of 3 items passed, 2080 s
  PASS  constrained  26 of 26 items passed, 2081 s
  FAIL  clocks       18 of 21 items passed, 2081 s
  PASS  sdc          33 of 33 items passed, 2083 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       14 of 15 items passed, 0 s
  SIGNOFF FAIL qae_eco (not signed off): 28 passed; failed: clocks, record; not applicable: antenna, rebuilt, levels, faults

* ``clocks``: four clock pins of new registers saw a slew of 62.5 ps at TT,
  against 60 ps, on a leaf of the clk_q tree that had taken ten of the new
  sinks. The ECO now gives a leaf three new sinks at most (``runs/eco.rst``).
* ``record``: the two bench figures had not been recorded for this
  configuration, since the recording run left the bench out. They were then
  recorded with ``--only bench --record``.

The mutants check counted 27 of 30 in all modules and 20 of 20 in control
logic for the patched bench alone, with the three survivors that no port shows
(an inverted clock at the gate of command buffer entry 4, the selector's
interlock, an extra read of the head ticket SRAM). The goals check judged
``cells_added`` at 3,741 (at most 4,908; 695 removed, 1 resized, 0 moved), ``die_area_um2`` at 31,429 and the
throughput at 1.0005. The release stopped at the ECO's sign-off, so the ECO's
hand-off views were not built in this run.

Release 1.3, ECO sign-off after the fixes
=========================================

With three new sinks per clock leaf at most and the bench figures recorded
(commit 16ed720), the ECO layout R13 was built again in the working build and
``signoff run signoff/qae_eco.toml --release`` ran alone, in 35 minutes. The
verdict lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 63 s
  PASS  size         2 of 2 items passed, 67 s
  PASS  structure    7 of 7 items passed, 85 s
  PASS  grid         7 of 7 items passed, 107 s
  PASS  bench        19 of 19 items passed, 127 s
  PASS  design       14 of 14 items passed, 207 s
  PASS  equiv        6 of 6 items passed, 273 s
  PASS  coverage     3 of 3 items passed, 293 s
  PASS  frozen       7 of 7 items passed, 395 s
  PASS  crossings    14 of 14 items passed, 415 s
  PASS  rtl          6 of 6 items passed, 480 s
  PASS  electrical   19 of 19 items passed, 521 s
  PASS  parasitics   3 of 3 items passed, 525 s
  PASS  corners      14 of 14 items passed, 530 s
  PASS  slack        63 of 63 items passed, 536 s
  PASS  lvs          7 of 7 items passed, 538 s
  PASS  macros       23 of 23 items passed, 597 s
  PASS  gatesim      24 of 24 items passed, 617 s
  PASS  power        7 of 7 items passed, 764 s
  PASS  drc          3 of 3 items passed, 777 s
  PASS  routing      6 of 6 items passed, 799 s
  PASS  mutants      2 of 2 items passed, 810 s
  PASS  ir           2 of 2 items passed, 868 s
  PASS  clocks       21 of 21 items passed, 2079 s
  PASS  exceptions   3 of 3 items passed, 2079 s
  PASS  constrained  26 of 26 items passed, 2080 s
  PASS  sdc          33 of 33 items passed, 2080 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS qae_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Slack of R13 at every corner: setup +60.0 ps in perf and +140.8 ps in eff at
SS, +4.21 ns in shift; hold +12.9 ps at FF in perf and eff and +7.3 ps in
shift. The frozen check counted 3,756 cells added, 695 removed and none moved
or resized. ``make checks-eco`` on the same layout passed: scan shift of the
eight chains, four-state runs, cell count, SLVT 4.6%, selector, and skew and
insertion of every domain (clk_q 76.9 and 78.0 ps of skew, 393.6 and 411.9 ps
of insertion in perf and eff at SS, scan_clk 79.5 ps). This is not a
clean-checkout release run: ``make release`` of both layouts has not been run
on this commit. ``make handoff-eco`` then failed in its sub-make, at the
ECO's diagnosis step, which the hand-off's rules reach, after R12's floorplan
stage, when the level's build and the ECO's are one folder, so the ECO has no hand-off views yet.


Release 1.3
===========

``make release`` ran from a clean checkout of commit f6bc448 with an empty
build folder, on a new machine whose build folder held nothing of earlier
sessions, in 100 min 51 s. It rebuilt R12, ran ``signoff/qae.toml`` with the
release bars and every project check of R12 (done after 39 minutes), built
R12's hand-off views (11 minutes), compared R12 with the ECO's start
(``make eco-start-check``: the synthesized netlist, final netlist and final
DEF equal ``eco/start.sha256``, and the changed-DEF case was rejected), built
the ECO layout R13 (7 minutes), ran ``signoff/qae_eco.toml`` with the release
bars and every project check of R13 (31 minutes), and built R13's hand-off
views with the SDC check's bad cases (13 minutes). The build of R12 and R13
equals that of the working build byte for byte (synthesized netlist and final
DEF of R12, final DEF of R13). The verdict lines of R12::

  PASS  lock         3 of 3 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  bench        19 of 19 items passed, 102 s
  PASS  equiv        6 of 6 items passed, 214 s
  PASS  slack        63 of 63 items passed, 361 s
  PASS  drc          3 of 3 items passed, 652 s
  PASS  mutants      2 of 2 items passed, 766 s
  PASS  ir           2 of 2 items passed, 893 s
  PASS  clocks       21 of 21 items passed, 2056 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS qae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and of R13::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 47 s
  PASS  size         2 of 2 items passed, 47 s
  PASS  structure    7 of 7 items passed, 55 s
  PASS  bench        19 of 19 items passed, 99 s
  PASS  grid         7 of 7 items passed, 163 s
  PASS  design       14 of 14 items passed, 192 s
  PASS  equiv        6 of 6 items passed, 197 s
  PASS  frozen       7 of 7 items passed, 295 s
  PASS  coverage     3 of 3 items passed, 295 s
  PASS  crossings    14 of 14 items passed, 308 s
  PASS  macros       23 of 23 items passed, 355 s
  PASS  rtl          6 of 6 items passed, 363 s
  PASS  parasitics   3 of 3 items passed, 381 s
  PASS  electrical   19 of 19 items passed, 382 s
  PASS  corners      14 of 14 items passed, 386 s
  PASS  slack        63 of 63 items passed, 390 s
  PASS  lvs          7 of 7 items passed, 407 s
  PASS  gatesim      24 of 24 items passed, 445 s
  PASS  power        7 of 7 items passed, 575 s
  PASS  drc          3 of 3 items passed, 642 s
  PASS  mutants      2 of 2 items passed, 667 s
  PASS  routing      6 of 6 items passed, 669 s
  PASS  ir           2 of 2 items passed, 690 s
  PASS  exceptions   3 of 3 items passed, 1824 s
  PASS  clocks       21 of 21 items passed, 1824 s
  PASS  constrained  26 of 26 items passed, 1824 s
  PASS  sdc          33 of 33 items passed, 1826 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS qae_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Worst slack of each mode and corner, from the sign-off runs (ps):

==========  ========  ========  ========  =======  =======  =======
mode        setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==========  ========  ========  ========  =======  =======  =======
perf, R12   +102.4    +246.7    +298.8    +41.2    +24.7    +12.9
perf, R13   +60.0     +245.3    +297.0    +41.2    +24.7    +12.9
eff, R12    +141.8    +246.7    +298.8    +41.2    +24.7    +12.9
eff, R13    +140.8    +245.3    +297.0    +41.2    +24.7    +12.9
shift, R12  +4226.4   +4698.7   +4967.4   +34.8    +17.3    +6.2
shift, R13  +4211.7   +4688.6   +4959.1   +35.6    +17.2    +7.3
==========  ========  ========  ========  =======  =======  =======

R13's frozen check counted 3,756 cells added, 695 removed, 0 moved and 0
resized, its goal ``cells_added`` 3,756 of at most 4,908. The patched bench
alone caught 90.0% of mutants in all modules and 100.0% in control logic, with
99.1% of lines and 97.7% of branches. Sign-off IR drop of R13 is 2.05% on VDD
and 1.88% on VSS (R12 2.04% and 1.87%), sign-off power 139.3 mW against 138.9.
The project checks of R13 (``make checks-eco``): SLVT 4.6% of 73,216 cells,
57,088 instances, the four-state runs of the patched RTL and netlist, the
selector (5.40 cycles, 0.625 ns), scan shift of all 19,413 scan flops on the
eight chains over 3,450 scan_clk cycles, and skew and insertion of every
domain in each mode at both corners (clk_q 76.9 and 78.0 ps of skew and 393.6
and 411.9 ps of insertion in perf and eff at SS, clk_mesh 60.0 and 317.1 ps,
scan_clk 79.5 ps). The hand-off SDC check of R13 and its two bad cases are in
``runs/handoff.rst`` (section Release 1.3). The bad cases of the SDC check
were also run afterwards on R12's hand-off views of this run (``make
handoff-sdc-check-bad`` in the same build), and both were rejected.

Release 1.4
===========

``make release`` ran from a clean checkout of commit 0918a7f with an empty
build folder, while CI ran beside it for its first 6 minutes. It built R14n
from synthesis (the synthesized netlist, the final netlist and the final DEF
equal those of the working build that was signed off with ``--record``, byte
for byte), ran the sign-off command with its release bars, ran every project
check, built the hand-off views and ran the hand-off SDC check's bad cases, in
61 min 11 s on this machine (sign-off 41 min). The record of figures had been
renewed from R14n before, in a whole run of its own with ``--record``
(SIGNOFF PASS, 28 passed, record not compared). The verdict lines::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 34 s
  PASS  placement    4 of 4 items passed, 41 s
  PASS  structure    7 of 7 items passed, 45 s
  PASS  grid         7 of 7 items passed, 77 s
  PASS  bench        19 of 19 items passed, 98 s
  PASS  design       14 of 14 items passed, 103 s
  PASS  coverage     3 of 3 items passed, 179 s
  PASS  crossings    14 of 14 items passed, 197 s
  PASS  equiv        6 of 6 items passed, 257 s
  PASS  macros       23 of 23 items passed, 259 s
  PASS  rtl          6 of 6 items passed, 317 s
  PASS  parasitics   3 of 3 items passed, 344 s
  PASS  electrical   19 of 19 items passed, 344 s
  PASS  corners      14 of 14 items passed, 350 s
  PASS  slack        63 of 63 items passed, 351 s
  PASS  lvs          7 of 7 items passed, 366 s
  PASS  gatesim      24 of 24 items passed, 719 s
  PASS  power        7 of 7 items passed, 752 s
  PASS  drc          3 of 3 items passed, 761 s
  PASS  routing      6 of 6 items passed, 793 s
  PASS  mutants      2 of 2 items passed, 847 s
  PASS  ir           2 of 2 items passed, 889 s
  PASS  exceptions   3 of 3 items passed, 2404 s
  PASS  clocks       21 of 21 items passed, 2405 s
  PASS  constrained  26 of 26 items passed, 2405 s
  PASS  sdc          33 of 33 items passed, 2406 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS qae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check judged ``bench_resident_ops_per_cycle`` at 1.0005 and
``die_area_um2`` at 31,429 (at most 31,600), and the 17 recorded figures
matched. The slack of each mode at each corner, from the hand-off's timing
summary, which equals the sign-off's::

  mode     setup SS  setup TT  setup FF   hold SS   hold TT   hold FF
  perf       +137.1    +281.6    +325.9     +36.2     +18.9      +5.7
  eff        +171.3    +281.6    +325.9     +36.2     +18.9      +5.7
  shift     +4323.7   +4781.7   +5022.0     +32.3     +14.0      +1.4

IR drop 2.05% on VDD and 1.88% on VSS (of 0.7 V, the SRAMs counted twice).
Coverage 99.1% of lines and 97.9% of branches, mutants 90.0% of all and
100.0% of control, by the top-level bench alone.

The project's checks in the same run, each passed:

* scan shift on the final netlist: ``scan-shift: build/qae/6_final.v passed``.
* four-state run: ``xcheck: rtl passed``, ``xcheck: synth passed``,
  ``xcheck: final passed``.
* cell count: 57,088 instances. SLVT share: 4.7% of 69,501 standard cells.
* selector bench: switch within 5.40 cycles of the slower source, narrowest
  clk_q pulse 0.625 ns.
* skew and insertion at SS, against the limits and release 1.4's targets:
  clk_q 57.0 ps and 368.5 ps in perf, 57.4 ps and 368.9 ps in eff, clk_mesh
  41.6 ps and 275.9 ps, clk_reg 11.7 ps, clk_pa 7.5 ps, clk_pb 3.6 ps,
  scan_clk 56.2 ps, every line PASS.
* floorplan: 153 items, the regions at 69.6% and 61.5% of their rows against
  the core's 66.2%, 704 spare cells in 32 islands.

The hand-off wrote the 38 files of its manifest. Its SDC check passed in
every mode at SS and FF with no difference from the project's constraints,
and its two bad cases were rejected::

  PASS perf SS: setup 137.14 (137.14), hold 36.17 (36.17); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS shift FF: setup 5021.99 (5021.99), hold 1.42 (1.42); 28 figures, largest difference +0.00 ps, limit 1 ps
  handoff-sdc-check-bad: the misspelt_pin case was rejected, as it must be
  handoff-sdc-check-bad: the lost_hold_uncertainty case was rejected, as it must be

Power and drop of each mode at TT, SRAMs at the specification's power::

  mode   total   clock  registers  comb.   SRAM  leakage   VDD mV  VDD %   VSS mV  VSS %
  perf    61.5    5.12       5.50   1.21   49.6    0.064     4.76   0.75     4.24   0.67
  eff     56.7    3.10       3.29   0.70   49.5    0.065     4.72   0.75     4.18   0.66
  shift   57.0    1.73       4.07   1.58   49.5    0.052     4.71   0.75     4.18   0.66

Cell power in perf is 11.9 mW (total less SRAM), against the 15 mW target.


Release 1.5
===========

The first ``make release`` from a clean checkout of commit 37a96a2, with an
empty build folder, built R14n, gave SIGNOFF PASS on it with the release bars
(29 passed), passed every project check on it and found its synthesized
netlist, final netlist and final DEF equal to ``eco/start.sha256``. It then
failed the ECO: its sign-off and checks read the patched copy and its
synthesis, which the metal-only layout does not need, so in a new build
folder neither existed (``cell_count: FAIL: [Errno 2] No such file or
directory: 'build/qae_eco/1_synth.v'``, and every check of the ECO's sign-off
but the lock). The ECO's layout target now builds both, in 609eba4.

``make release`` from a clean checkout of 609eba4 with an empty build folder
then passed whole, in 80 min 21 s on this machine. It built R14n from
synthesis and R15 from it, and the synthesized netlists, final netlists and
final DEFs of both equal those of the working build, byte for byte (the GDS
differs only in its header's date). ``make eco-start-check`` passed on all
three sums, and its bad case (one changed line in a copy of the DEF) was
rejected. The verdict lines of R14n with ``signoff/qae.toml``::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 46 s
  PASS  placement    4 of 4 items passed, 46 s
  PASS  structure    7 of 7 items passed, 51 s
  PASS  grid         7 of 7 items passed, 75 s
  PASS  bench        19 of 19 items passed, 97 s
  PASS  design       14 of 14 items passed, 104 s
  PASS  equiv        6 of 6 items passed, 157 s
  PASS  macros       23 of 23 items passed, 180 s
  PASS  coverage     3 of 3 items passed, 181 s
  PASS  crossings    14 of 14 items passed, 181 s
  PASS  electrical   19 of 19 items passed, 290 s
  PASS  parasitics   3 of 3 items passed, 292 s
  PASS  corners      14 of 14 items passed, 297 s
  PASS  slack        63 of 63 items passed, 298 s
  PASS  lvs          7 of 7 items passed, 312 s
  PASS  rtl          6 of 6 items passed, 411 s
  PASS  power        7 of 7 items passed, 535 s
  PASS  gatesim      24 of 24 items passed, 583 s
  PASS  drc          3 of 3 items passed, 618 s
  PASS  routing      6 of 6 items passed, 636 s
  PASS  mutants      2 of 2 items passed, 657 s
  PASS  ir           2 of 2 items passed, 682 s
  PASS  clocks       21 of 21 items passed, 1795 s
  PASS  constrained  26 of 26 items passed, 1795 s
  PASS  exceptions   3 of 3 items passed, 1795 s
  PASS  sdc          33 of 33 items passed, 1799 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS qae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and of R15 with ``signoff/qae_eco.toml``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 38 s
  PASS  placement    4 of 4 items passed, 48 s
  PASS  structure    7 of 7 items passed, 49 s
  PASS  grid         7 of 7 items passed, 91 s
  PASS  bench        19 of 19 items passed, 97 s
  PASS  design       14 of 14 items passed, 212 s
  PASS  equiv        6 of 6 items passed, 243 s
  PASS  macros       23 of 23 items passed, 246 s
  PASS  crossings    14 of 14 items passed, 250 s
  PASS  coverage     3 of 3 items passed, 315 s
  PASS  frozen       20 of 20 items passed, 341 s
  PASS  parasitics   3 of 3 items passed, 349 s
  PASS  electrical   19 of 19 items passed, 350 s
  PASS  rtl          6 of 6 items passed, 356 s
  PASS  corners      14 of 14 items passed, 356 s
  PASS  slack        63 of 63 items passed, 359 s
  PASS  lvs          7 of 7 items passed, 431 s
  PASS  gatesim      24 of 24 items passed, 592 s
  PASS  power        7 of 7 items passed, 686 s
  PASS  routing      6 of 6 items passed, 693 s
  PASS  drc          3 of 3 items passed, 697 s
  PASS  mutants      2 of 2 items passed, 706 s
  PASS  ir           2 of 2 items passed, 781 s
  PASS  exceptions   3 of 3 items passed, 1960 s
  PASS  constrained  26 of 26 items passed, 1960 s
  PASS  clocks       21 of 21 items passed, 1960 s
  PASS  sdc          33 of 33 items passed, 1961 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS qae_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's frozen check passed 20 of 20 items (ports, placement, base layers,
pins, pin order, outline, clock tree, and layers M4 to M9 and V3 to V9), and
its goals judged ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0 and ``nets_rerouted`` at 4 of at most 4. The patched
bench alone caught 90.0% of mutants in all modules and 100.0% in control
logic, with 99.1% of lines and 97.7% of branches. The worst slack of every
mode and corner is R14n's (``runs/eco_metal.rst``).

The project's checks in the same run, each passed, on R14n and on R15:

* scan shift on each final netlist, 19,413 scan flops on the eight chains over
  3,421 scan_clk cycles (``scan-shift: build/qae_eco/6_final.v passed``);
* the four-state runs on RTL, synthesis and final netlist of each (the
  patched RTL for R15);
* SLVT 4.7% of 69,501 cells on both; 57,088 instances for R14n and 57,314 for
  the patched synthesis;
* the selector bench, 5.40 cycles and 0.625 ns with release 1.4's bench, and
  5.49 cycles and 0.625 ns with the patched bench and its 200 switches back,
  whose planted early reversal ended BENCH FAIL on the enable assertion
  (``make selector-reversal-bad``);
* ``make check-clock-tree`` on both, with release 1.4's targets (clk_q skew
  57.0 / 57.4 ps, insertion 368.5 / 368.9 ps, clk_mesh 41.6 and 275.9 ps,
  scan_clk 56.2 ps at SS);
* the floorplan check on R14n's placed DEF (153 items) and on R15 with its
  spare in use (155 items), whose bad case (R14n with the ECO's record) was
  rejected.

R15's hand-off views (39 files with the reports) were built, the hand-off
SDC check passed in every mode at SS and FF with its two bad cases rejected,
cell power in ``perf`` was 11.9 mW and the drop at most 0.75% on VDD and 0.67%
on VSS in every mode. The abstract equals R14n's byte for byte.

CI (``.ci/run`` in a clean clone with an empty HOME) passed on 37a96a2 in
4 min 52 s and on 90769f6 in 5 min 20 s, with the ECO's patched bench
(``ci-bench-eco``). The commits after 609eba4 touch documents and records
only.

Release 1.6
===========

The working build's R16d was signed off whole with ``make signoff-run
SIGNOFF_FLAGS=--record`` on commit 8c496d9's inputs, in 48 minutes, most of
them in the SDC audit of the three modes. It renewed ``runs/signoff.csv``
with 15 figures from R16d (setup +102.1 ps at 1.111 ns, hold +0.45 ps, cell
area 12,399 um2, wire 648.3 mm, 57,237 synthesized cells, power 146.7 mW at
TT) and gave SIGNOFF PASS, 28 passed, with the record not compared. The
project's checks of ``make signoff`` (selector at both periods, scan shift,
four-state runs, clock tree, SLVT share, cell count, floorplan) had passed on
the same build in an earlier whole run, which was stopped once its coverage
and mutant checks had failed on the probe bench's runs at 1.111 ns::

  error run: run test=clock_switch,probe_summary of qae_tb does not pass: %Error: qae_tb_probes.sv:93: Assertion failed in qae_tb.dut.u_clk_sel.u_or.u_clock_probe.unnamedblk1: clk_q high for 0.556 ns at the selector

The probe bench's runs now keep clk_pa at 1.25 ns, the period that its
locked clock probe was written for (``runs/mutants.rst``).

Release 1.6 is declared on commit ad4197e. ``/usr/bin/time make release`` in
a clean clone of it, with ``build/`` linked to an empty folder, ran for
2 h 8 min 56 s and ended with exit status 0. It built R16d again from
synthesis byte for byte (``1_synth.v``, ``6_final.v`` and ``6_final.def`` have
the working build's SHA-256 sums, c4d30c39..., e454965c... and 8b480459...),
and the sign-off with the release bars gave, in 84 minutes (an excerpt; the
groups left out passed or were not applicable, as the last line says)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        19 of 19 items passed, 220 s
  PASS  coverage     3 of 3 items passed, 339 s
  PASS  equiv        6 of 6 items passed, 385 s
  PASS  slack        63 of 63 items passed, 731 s
  PASS  gatesim      24 of 24 items passed, 1362 s
  PASS  mutants      2 of 2 items passed, 1509 s
  PASS  ir           2 of 2 items passed, 1617 s
  PASS  exceptions   3 of 3 items passed, 5038 s
  PASS  clocks       21 of 21 items passed, 5040 s
  PASS  constrained  26 of 26 items passed, 5040 s
  PASS  sdc          33 of 33 items passed, 5043 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS qae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +102.1 ps at 1.111 ns and hold +0.45 ps, as recorded. Beside it
every project check of ``make signoff`` passed (four-state runs of the RTL,
the synthesized and the final netlist, 57,258 instances with the macros, SLVT
7.1% of 69,284 cells, scan shift on the final netlist, clock tree, floorplan),
and the selector bench gave 5.33 cycles and 0.5555 ns at 1.111 ns, 5.50
cycles and 0.6250 ns at 1.25 ns. Then::

  PASS  bench        19 of 19 items passed, 94 s           (make bench-800, clk_pa at 1.25 ns)
  selector-reversal-bad: failed on the enable assertion at 1.111 ns, as it must
  selector-reversal-bad: failed on the enable assertion at 1.25 ns, as it must

``make handoff`` built the 39 hand-off files with their reports; the hand-off
SDC check passed in every mode at SS and FF with the figures of the working
build (perf SS setup 102.09 ps, shift FF hold 0.45 ps), cell power in perf is
12.9 mW and the drop at most 0.75% on VDD and 0.68% on VSS, and both bad
cases were rejected::

  handoff-sdc-check-bad: the misspelt_pin case was rejected, as it must be
  handoff-sdc-check-bad: the lost_hold_uncertainty case was rejected, as it must be

The first clean release run, of commit 1eea7db, failed. It rebuilt R16d byte
for byte and passed every other check, but the constraint audit of perf and
of eff at SS had not finished when the sign-off's time-out of 60 minutes
(patience 3) stopped it::

  ERROR sdc          0 of 1 items passed, 4604 s
          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../signoff/qae/timing/perf/SS/audit.log
  FAIL  record       12 of 13 items passed, 0 s
  SIGNOFF FAIL qae (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults

The audit of perf walks each of the 1,090 ports' paths before and after the
exceptions. In that run it had written 47,476 lines of its table when it was
stopped; in the passing run the same audit wrote 47,407 lines in its first 60
minutes and finished at 69 minutes, that of eff at 70 minutes and that of
shift at 54 minutes (the table's length sampled every minute). The
configuration now sets ``patience = 6``, so the time-out is 120 minutes. The
working build's run with ``--record`` had ended within its time-out.

CI (``.ci/run`` in a clean clone with an empty HOME) passed on 635294e, the
commit that records this release, in 13 min 58 s. The commits after ad4197e
touch documents and records only.

Two checks that run outside CI were run on the clean build of ad4197e after
the release: ``make check-floorplan-bad`` rejected each of its 16 planted
faults (``16 passed, 0 failed``, 30 minutes, two minutes a case), and ``make
model`` found no error in either Murphi model::

  msg: 6918402 states, 43698054 rules fired in 168s.
  pipe: 2458693 states, 5666468 rules fired in 37s.
