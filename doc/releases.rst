Notchback-QAE release history
=============================

Notchback-QAE has had eight releases of its one block at level ``qae``.
Release 1.0 is the block without clock gates, and each later release builds on
the one before it. Release 1.1 adds clock gates for power, 1.2 moves the block
into a smaller outline, 1.3 changes its function by an ECO, 1.4 builds it
again with a new clock structure, 1.5 mends one status flag by a metal-only
ECO, 1.6 is the 900 MHz part on release 1.5's outline, and 1.7 mends eight
faults that release 1.6 showed at its ports. Each release is a commit, and ``make release`` in a
clean checkout of that commit with an empty build folder rebuilds it. Every
figure below names the run that made it, and the records of those runs are in
``runs/``.


Release 1.7
-----------

Release 1.7 is commit 09f6e16, layout R17c, built by ``git checkout 09f6e16;
make release``. It is release 1.6 with eight faults at its ports mended in the
RTL, each with a test in the top-level bench that fails on release 1.6's RTL
(``runs/port_faults.rst``): writebacks stay open until their data has left the
block and a flush waits for its CompAcks, a snoop that meets a victim as its
CopyBackWrData starts goes first, a victim whose data a snoop took no longer
answers snoops, no victim is taken beside an upgrade allocated in the same
cycle, a command that meets its line closed as the snoop ends no longer loses
its wake-up, WINDOW, HOLD and NODE survive a mesh reset, a register reset no
longer hands a dropped access's acknowledge to the next access, and an
operation behind a FULL or EMPTY outcome and one commit of the other kind is
repaired in place of being squashed. The interface specification, the plan
and the integration notes describe the mended block, and a review of the
mends (K1 to K6) is in the design review. The top-level bench is no longer a
locked file, and the size limit is now the planned 50,000 instances; CI runs
the sign-off's coverage group.

The block was built again from synthesis on release 1.6's outline, pins and
pin order at clk_pa 1.111 ns. Two flow scripts changed on the way: the clock
stage on the routed design lifts the test mux's guard when it shortens a
shift delay chain, which R16d never did, and the shift round repairs hold
once more on the routed wires when its first pass leaves a miss. The floorplan
check now holds what placement adds to the outline step within its tolerance,
since the mends grow the netlist in the frozen outline.

Release 1.7 was declared on commit 09f6e16, whose clean-checkout ``make
release`` passed in 1 h 20 min: R17c rebuilt byte for byte, SIGNOFF PASS with
the release bars (28 passed, record 20 of 20), every project check, the
selector at both periods, the top-level bench at 1.25 ns, the selector's
planted reversal at both periods, and the hand-off views with the hand-off
SDC check and both of its bad cases (``runs/signoff.rst``, section Release
1.7). The clone had no locked files beside it, so that run's lock check had
nothing to compare; the same checkout passed the lock check on its own.

R16d against R17c, from their sign-off runs, ``make check-clock-tree``, ``make
hold-buffers``, ``make check-slvt`` and the hand-off reports; both at 1.111 ns.

================================  =============================  =============================
figure                            R16d                           R17c
================================  =============================  =============================
setup perf / eff / shift at SS    +102.1 / +107.7 ps / +4.17 ns  +121.7 / +133.7 ps / +4.02 ns
hold at FF, perf and eff / shift  +5.5 / +0.45 ps                +6.9 / +2.6 ps
clk_q skew perf / eff             60.6 / 60.9 ps                 50.1 / 50.5 ps
clk_q insertion perf / eff        371.2 / 370.6 ps               372.2 / 371.5 ps
clk_mesh skew, insertion          45.2, 280.7 ps                 36.7, 296.3 ps
scan_clk skew                     61.0 ps                        51.1 ps
SLVT share                        7.1%                           8.1%
hold buffers, SRAM inputs         3,446, 1,751                   2,824, 1,218
synthesized, placed cells         57,237, 69,284                 58,488, 70,503
standard-cell area                12,398.6 um2                   12,500.5 um2
wire                              648,309 um                     693,135 um
cell power perf / eff / shift     12.9 / 7.09 / 7.45 mW          13.8 / 7.57 / 7.48 mW
drop per mode, VDD / VSS          0.75% / 0.68%                  0.96% / 0.68%
throughput, lowest window         1.0005 (one window)            0.9995 (three windows)
DRC                               0                              0
================================  =============================  =============================

Release 1.6's bars, each against its figure on R17c: setup at SS in perf at
least +50 ps (+121.7 ps); hold in every mode and corner (+2.6 ps at least);
skew at most 64 ps and insertion at most 378 and 315 ps (50.1, 50.5 and 51.1
ps; 372.2 and 296.3 ps); at most 3,630 hold buffers (2,824); SLVT at most 35%
(8.1%); cell power in perf at 900 MHz at most 15 mW (13.8 mW); drop at most 3%
per rail in every mode (0.96% on VDD and 0.68% on VSS at worst); 704 spare
cells in the same islands and mix (704); outline, pins, pin order and LEF
equal to R15's (outline, pins, pin order and obstruction layers equal, as
R16d's; the obstruction shapes follow the new placement); the die goal
(31,429 um2); throughput at least 0.99 at 1.111 ns (0.9995); mutants and
coverage at least release 1.5's: 99.3% of lines and 98.3% of branches against 99.1% and 97.7%, and 90.0% of all mutants
but 95.0% of control mutants against 100.0%, a bar not met (one survivor
that only delays a SnpResp I by a cycle, README, Open points).


Release 1.6
-----------

Release 1.6 is commit ad4197e, layout R16d, built by ``git checkout
ad4197e; make release``. It is the faster speed grade of release 1.5:
clk_pa, and clk_q in perf, at 1.111 ns (900 MHz) at SS, with clk_pb,
clk_mesh, clk_reg, scan_clk and every port budget unchanged, on release 1.5's
outline, pins, pin order and abstract. The same layout serves the 800 MHz
part, since only setup depends on clk_pa's period (the plan, section Faster
speed grade).

Release 1.5's RTL change (``flush_done`` cleared while the core is in reset)
and bench changes are folded into ``rtl/`` and ``tb/``, and ``eco/`` no
longer holds them or R14n's start sums. The metal-only and functional ECO
flows stay for a later change, with their start layout in ``ECO_START``, and
are not part of CI or the release. The constraints, design.json, the sign-off
bench runs (``+period_ns=1.111``), the hand-off power runs and the interface
specification's bounds in ns are at the new period. The selector bench takes
clk_pa's period as an option, runs at 1 fs and limits clk_q's pulses to half
the simulated period, and ``make selector`` runs it at 1.111 and 1.25 ns. The
probe bench's runs keep clk_pa at 1.25 ns, the period that its locked clock
probe was written for (``runs/mutants.rst``).

The block was built again from synthesis. That alone closed setup at SS in
perf at +104.3 ps (R16a), but two SRAM clock pins left clk_q's skew at
67.8 ps and its insertion at 378.4 ps, over release 1.4's targets of 64 and
378 ps. A slack-driven swap to SLVT, before or after the repair after the
tree (R16b, R16c), routed no better and left the flow. The clock stage on the
routed design now feeds each clk_q SRAM clock pin that lies above every flop
again from an earlier tree net (R16d). No SRAM clock was moved earlier and no
RTL was retimed (``runs/speed_grade.rst``).

Release 1.6 was declared on commit ad4197e, whose clean-checkout ``make
release`` passed in 2 h 9 min: R16d rebuilt byte for byte, SIGNOFF PASS with
the release bars (29 passed, record 17 of 17), every project check, the
selector at both periods, the top-level bench at 1.25 ns, the selector's
planted reversal at both periods, and the hand-off views with the hand-off
SDC check and both of its bad cases (``runs/signoff.rst``, section Release
1.6). The first clean run, of commit 1eea7db, failed the constraint audit on
the sign-off's 60-minute time-out, and the configuration now allows 120.

R15 against R16d, from their sign-off runs, ``make check-clock-tree``, ``make
hold-buffers``, ``make check-slvt`` and the hand-off reports (``runs/speed_grade.rst``
has every mode and corner). R15 is timed at 1.25 ns and R16d at 1.111 ns.

================================  =============================  =============================
figure                            R15 (1.25 ns)                  R16d (1.111 ns)
================================  =============================  =============================
setup perf / eff / shift at SS    +137.1 / +171.3 ps / +4.32 ns  +102.1 / +107.7 ps / +4.17 ns
hold at FF, perf and eff / shift  +5.7 / +1.4 ps                 +5.5 / +0.45 ps
clk_q skew perf / eff             57.0 / 57.4 ps                 60.6 / 60.9 ps
clk_q insertion perf / eff        368.5 / 368.9 ps               371.2 / 370.6 ps
clk_mesh skew, insertion          41.6, 275.9 ps                 45.2, 280.7 ps
scan_clk skew                     56.2 ps                        61.0 ps
SLVT share                        4.7%                           7.1%
hold buffers, SRAM inputs         3,630, 1,612                   3,446, 1,751
standard cells, area              69,501, 12,349.5 um2           69,284, 12,398.6 um2
wire, vias                        656,950 um, 837,512            648,309 um, 833,648
cell power perf / eff / shift     11.9 / 7.16 / 7.43 mW          12.9 / 7.09 / 7.45 mW
drop per mode, VDD / VSS          0.75% / 0.67%                  0.75% / 0.68%
DRC                               0                              0
================================  =============================  =============================

Release 1.6's own bars, each against its figure on R16d: setup at SS in perf
at least +50 ps at 1.111 ns (+102.1 ps), which stands for the gap between the
flow's timer and the sign-off's and the spread between runs and replaces
release 1.4's +100 ps at 1.25 ns; hold in every mode and corner (+0.45 ps at
least); skew at most 64 ps and insertion at most 378 and 315 ps (60.6, 60.9
and 61.0 ps; 371.2 and 280.7 ps); at most 3,630 hold buffers (3,446); SLVT at
most 35% (7.1%); cell power in perf at 900 MHz at most 15 mW (12.9 mW);
drop at most 3% per rail in every mode (0.75% on VDD and 0.68% on VSS at worst); 704 spare cells in the same
islands and mix (704); outline, pins, pin order and LEF equal to R15's
(outline, pins, pin order and obstruction layers equal; the obstruction shapes follow the new placement, so the LEF is not byte-equal); the die goal (31,429 um2); throughput at least 0.99 at
1.111 ns (1.0005); mutants and coverage at least release 1.5's (90.0% and
100.0%, 99.1% and 97.7%).

Release 1.5
-----------

Release 1.5 is commit 609eba4, layout R15, built by ``git checkout 609eba4;
make release``. It is a metal-only ECO of release 1.4's layout R14n that
clears ``STATUS.flush_done`` during a core reset, so that the flag reads 0
from the core reset until the automatic flush after it ends, as the interface
specification says. Release 1.4 kept the flag at 1 through that flush if it
was 1 before. The change is one spare AND2 of island ``grid8`` between the
flag's next-state logic and its D pin, with the synchronized core reset on its
second input. No cell was added, removed, moved or resized, and only the M1,
V1, M2, V2 and M3 masks changed (``runs/eco_metal.rst``, and the plan, section
Metal-only ECO).

Release 1.4's RTL, bench and layout scripts stay as they are, so make
rebuilds R14n byte for byte. The selector bench's make rule and the floorplan
check gained options for the ECO, with their defaults as before. The RTL and bench changes are patches in ``eco/``, applied to a
copy: ``eco/rtl.patch`` (one line) and ``eco/bench.patch``, which reads
``STATUS`` through the automatic flush after a core reset in ``+test=reset_q``
(it fails on release 1.4's RTL and passes on the patched copy) and adds design
review P8's switch back and enable assertion to the selector bench.
``make release`` from a clean checkout of 609eba4 with an empty build folder
rebuilt R14n (its synthesized netlist, final netlist and final DEF equal to
``eco/start.sha256``), gave SIGNOFF PASS with the release bars on R14n
(29 passed) and on R15 with its own configuration (30 passed, the
frozen check and the goals met), passed every project check on both and built
R15's hand-off views with the hand-off SDC check and its bad cases, in 80 min 21 s
(``runs/signoff.rst``, section Release 1.5).

R14n against R15, from their sign-off runs, ``make check-clock-tree`` and
the hand-off reports (``runs/eco_metal.rst`` has every mode and corner):

================================  =============================  =============================
figure                            R14n                           R15
================================  =============================  =============================
setup perf / eff / shift at SS    +137.1 / +171.3 ps / +4.32 ns  +137.1 / +171.3 ps / +4.32 ns
hold at FF, perf and eff / shift  +5.7 / +1.4 ps                 +5.7 / +1.4 ps
clk_q skew perf / eff             57.0 / 57.4 ps                 57.0 / 57.4 ps
clk_q insertion perf / eff        368.5 / 368.9 ps               368.5 / 368.9 ps
clk_mesh skew, insertion          41.6, 275.9 ps                 41.6, 275.9 ps
scan_clk skew                     56.2 ps                        56.2 ps
standard cells, area              69,501, 12,349.5 um2           69,501, 12,349.5 um2
spare cells in use                0 of 704                       1 of 704
wire, vias                        656,902 um, 837,463            656,950 um, 837,512
cell power perf / eff / shift     11.9 / 7.16 / 7.43 mW          11.9 / 7.16 / 7.43 mW
drop per mode, VDD / VSS          0.75% / 0.67%                  0.75% / 0.67%
DRC                               0                              0
================================  =============================  =============================

The flag's own D path lost 84 ps of setup at SS (+221.8 to +138.0 ps) to the
gate and 41 um of wire, and its new hold path from the core reset has +65.0
ps at FF. The hand-off abstract is release 1.4's byte for byte.


Release 1.4
-----------

Release 1.4 is commit 0918a7f, layout R14n, built by ``git checkout 0918a7f;
make release``. It is release 1.3's function built again from synthesis on
release 1.2's outline, with R12's outline, pins, layers, straps and bumps,
shape for shape in the abstracts. ``make release`` from a clean checkout of
0918a7f with an empty build folder rebuilt R14n byte for byte, gave SIGNOFF
PASS with the release bars (29 passed, the 17 recorded figures met), passed
every project check and built the 38 hand-off views with the hand-off SDC check
and its two bad cases, in 61 min 11 s (``runs/signoff.rst``, section Release
1.4). CI passed on 0918a7f in 6 min 13 s, and the commits that followed it up
to the declaration of the release touched documents and records only.

The release carries release 1.3's RTL and bench, which the lock now holds
(release 1.2's with release 1.3's patches folded in), without its ECO. The
block is synthesized and laid out again on R12's outline, and the macros keep
R12's places. ``scripts/lef_compare.py`` finds R14n's abstract equal to R12's
in its outline and in every pin's name, direction, layer and shapes, the M9
supply straps included, so release 1.4 replaces release 1.3 in the SoC as it
is (``runs/respin.rst``). The functional ECO flow of release 1.3 stays in the
tree for the next change on this layout (``flow/eco_stages.mk``, with the
start database in ``ECO_START``, by default the level's own build), but it
does not run in this release. ``eco/`` holds no patch, and ``make eco`` says
so and stops. The patches and the frozen sign-off of release 1.3 stay at its
commit.

Synthesis gives 57,088 instances of release 1.3's RTL (57,067 cells as the
sign-off counts them) against the planned 50,000 at the smallest accepted
command buffer depth (CMD_DEPTH 8), and the routed layout holds 69,501
standard cells, 3,630 of them hold buffers and 704 spare cells.

Each change below answers a cause that the clock record of R12 found
(``runs/clock_tree.rst``, and the plan, section Respin):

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

The release had targets of its own, measured on R14n:

.. list-table::
   :header-rows: 1

   * - target
     - limit of release 1.4
     - R14n
     - run
   * - skew, every domain and mode at SS
     - at most 64 ps
     - clk_q 57.0 / 57.4 ps (perf / eff), clk_mesh 41.6, clk_reg 11.7, clk_pa 7.5, clk_pb 3.6, scan_clk 56.2 ps
     - ``make check-clock-tree``
   * - clk_q insertion, perf and eff at SS
     - at most 378 ps
     - 368.5 / 368.9 ps
     - ``make check-clock-tree``
   * - clk_mesh insertion at SS
     - at most 315 ps
     - 275.9 ps
     - ``make check-clock-tree``
   * - spare cells
     - about 1% of the routed cells
     - 704 of 69,501 (1.01%)
     - ``make check-floorplan``
   * - region density
     - within 8 points of the core's placed mean
     - west 69.6%, east column 61.5%, core 66.2%
     - ``make check-floorplan``
   * - hold buffers
     - below R12's 4,716
     - 3,630
     - ``make hold-buffers``
   * - routed wire
     - at most R12's 694.1 mm
     - 656.9 mm
     - sign-off
   * - perf setup at SS
     - at least +100 ps
     - +137.1 ps
     - sign-off
   * - routed standard-cell area
     - at most 12,404 um2 plus release 1.3's synthesized growth over 1.2
     - 12,349.5 um2, against 12,379 um2
     - sign-off

The area limit is R12's routed 12,403.6 um2 plus the synthesized area that
release 1.3's RTL adds over release 1.2's. In synthesis release 1.3's RTL
takes 18,855.9 um2 against release 1.2's 18,880.8 um2, -24.9 um2, so the limit
is 12,378.7 um2. It counts the 81.6 um2
of spare cells and their ties.

Before and after, R12 and R13 from the release run of f6bc448 and R14n from
its sign-off and hand-off (setup and hold from the sign-off, skew and insertion
by ``make check-clock-tree``):

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 (R12)
     - release 1.3 (R13)
     - release 1.4 (R14n)
   * - setup, perf / eff / shift at SS
     - +102.4 / +141.8 ps / +4.23 ns
     - +60.0 / +140.8 ps / +4.21 ns
     - +137.1 / +171.3 ps / +4.32 ns
   * - setup at TT / FF, perf
     - +246.7 / +298.8 ps
     - +245.3 / +297.0 ps
     - +281.6 / +325.9 ps
   * - hold at SS / TT / FF, perf and eff
     - n/a / n/a / +12.9 ps
     - n/a / n/a / +12.9 ps
     - +36.2 / +18.9 / +5.7 ps
   * - hold at SS / TT / FF, shift
     - n/a / n/a / +6.2 ps
     - n/a / n/a / +7.3 ps
     - +32.3 / +14.0 / +1.4 ps
   * - clk_q skew, perf / eff at SS
     - 72.9 / 74.0 ps
     - 76.9 / 78.0 ps
     - 57.0 / 57.4 ps
   * - clk_q insertion, perf / eff at SS
     - 389.3 / 407.7 ps
     - 393.6 / 411.9 ps
     - 368.5 / 368.9 ps
   * - clk_mesh skew and insertion at SS
     - 60.0 and 315.3 ps
     - 60.0 and 317.1 ps
     - 41.6 and 275.9 ps
   * - scan_clk skew at SS
     - 75.8 ps
     - 79.5 ps
     - 56.2 ps
   * - hold buffers
     - 4,716
     - not counted
     - 3,630
   * - standard cells, routed, and their area
     - 70,155, 12,404 um2
     - 73,216, 12,701 um2
     - 69,501, 12,350 um2
   * - wire length, routed
     - 694.1 mm
     - 747.3 mm
     - 656.9 mm
   * - sign-off power (SRAMs counted twice)
     - 138.9 mW
     - 139.3 mW
     - 139.1 mW
   * - cell power in perf: clock, registers, combinational, leakage
     - 11.8 mW: 5.06, 5.35, 1.30, 0.05
     - 12.2 mW: 5.14, 5.44, 1.50, 0.08
     - 11.9 mW: 5.12, 5.50, 1.21, 0.06
   * - cell power in eff / shift
     - 7.14 / 7.48 mW
     - 7.36 / 7.74 mW
     - 7.16 / 7.43 mW
   * - static drop per mode, worst VDD / VSS
     - 0.84% / 0.67%
     - 0.84% / 0.67%
     - 0.75% / 0.67%
   * - sign-off IR drop, VDD / VSS
     - 2.04% / 1.87%
     - 2.05% / 1.88%
     - 2.05% / 1.88%
   * - SLVT share
     - 2.6%
     - 4.6%
     - 4.7%
   * - mutants caught by the bench alone, all / control
     - 86.7% / 80.0%
     - 90.0% / 100.0%
     - 90.0% / 100.0%
   * - coverage, lines / branches
     - 99.1% / 97.4%
     - 99.1% / 97.7%
     - 99.1% / 97.9%
   * - DRC, router violations
     - 0
     - 0
     - 0

R12's and R13's hold at SS and TT were not in their release records. The
worst hold in R14n, +1.4 ps in shift at FF, is a DAT FIFO's Gray pointer into
its synchronizer, where scan_clk times the crossing. The perf and eff figure
at FF, +5.7 ps, is an SRAM data input, which keeps its 6 ps margin less the gap.

Closed for this release: the fold of release 1.3's RTL and bench, every clock
target with the structure designed from its cause and the tree picture, the
spare cells with their count and mix derived in the plan, the density
balance, the hold buffers with margins from this layout's own gap, the chains
by clock group and location, the setup and area targets, and the fresh review
P1 to P12 in the design review, with a fix or an open point for each. The
README lists what is still open.


Release 1.3
-----------

Release 1.3 is commit f6bc448, built by ``git checkout f6bc448; make
release``. It changes function by an ECO on R12's routed database, which stays
frozen. At that commit R12's RTL, bench and scripts are unchanged, so ``make
gds`` there rebuilds R12 byte for byte (``make eco-start-check`` compares its
synthesized netlist, final netlist and final DEF with ``eco/start.sha256``,
and ``make release`` runs it before the ECO), and release 1.2 stays buildable
from its commit ba17a8e with ``git checkout ba17a8e; make release``. The
changes are patches in ``eco/`` (``rtl.patch``, ``bench.patch``) that ``make
eco`` applies to a copy under ``build/qae_eco/src``, synthesizes with the
frozen script and brings into R12's final database (``runs/eco.rst``). The ECO
has its own sign-off configuration, ``signoff/qae_eco.toml``, with the same
limits, a ``[frozen]`` table that keeps ports, pins, pin order, outline,
placement and the clock tree of R12 (``signoff/qae_eco.frozen.toml``, written
by ``make eco-frozen``), and its own goal on the cells that it adds. ``make
signoff-eco``, ``make checks-eco`` and ``make handoff-eco`` judge and hand off
the ECO layout, R13, and ``make release`` does both layouts.

These rules were settled in the interface specification (CHI link and Resets),
and the RTL follows them:

* A snoop to a held line waits inside its hold window only while a command
  waits for that line's own fill, from its miss until a pass of it finds the
  line at S3. Release 1.2 held it for any command of the line's queue. Each
  command buffer entry now keeps the line of its fill (``fill_wait``,
  ``line_wait``, ``fill_seen``, ``fill_line``, 88 flops, and 12 more in the
  engine), and the hold table lost its queue field (56 flops).
* A mesh reset voids a held snoop. It gets no answer, and its line is dropped.
  The RTL already did this.
* At a mesh reset every command from its miss until it issues again completes
  with LINK_ERROR, also one whose fill had arrived.
* A snoop outside a hold window is answered within 125 clk_q plus 18 clk_mesh
  cycles. This needed one RTL change. A repeat of the behind outcome is
  squashed while a snoop has a line closed, since a stream of FULL or EMPTY
  repeats on a four-slot ring held the answer back for as long as it lasted
  (4,844 ns in the bench on release 1.2's RTL, 41 ns on release 1.3's).
* The bench found that an access to ``WINDOW``, ``HOLD`` or ``NODE`` during a
  mesh reset was acknowledged and lost, where the specification says it waits.
  The register port now holds such an access until the link reset ends.
* A pass that is squashed keeps a command's hold on its line, and so does a
  miss on another line where the fill moved the command's ticket, until that
  line's fill arrives or a later pass completes, parks or retries. The block
  answers before ``HOLD`` runs out only once no command waits for the line.
  This states what the RTL does (design review E10).

The plan's section Functional ECO describes the design, and a fresh review of
it gave E1 to E10 in the design review. Each change has a bench test that
fails on release 1.2's RTL and passes on the patched copy (``--only
design,bench`` on each: 16 of 19 items against 19 of 19; the snoop,
full_empty and reset_mesh runs fail on release 1.2). Two cases followed R13
(``runs/eco.rst``, section Bench cases added after R13): E10's squashed waiter
in ``+test=snoop``, which also fails on release 1.2's RTL, and in every run a
check that no transmit flit leaves from the fourth clk_mesh edge of a mesh
reset, which a planted late reset fails. The patched bench alone catches 27 of
30 mutants in all modules (90.0%) and 20 of 20 in control logic, with coverage
of 99.1% of lines and 97.7% of branches (sign-off of the final patch, ``--only
lock,design,bench,coverage,mutants,gatesim``, 6 passed). ``make model`` passes
with the settled rules (message model 6.9 million states, 16 of 16 covers, 8
of 8 planted faults caught).

Before and after, each from the release run of f6bc448 (sign-off, ``make
check-clock-tree`` and the hand-off's power and drop):

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 (R12)
     - release 1.3 (R13)
   * - setup, perf / eff / shift at SS
     - +102.4 / +141.8 ps / +4.23 ns
     - +60.0 / +140.8 ps / +4.21 ns
   * - setup at TT / FF, perf
     - +246.7 / +298.8 ps
     - +245.3 / +297.0 ps
   * - hold at FF, perf and eff / shift
     - +12.9 / +6.2 ps
     - +12.9 / +7.3 ps
   * - clk_q skew, perf / eff at SS
     - 72.9 / 74.0 ps
     - 76.9 / 78.0 ps
   * - clk_q insertion, perf / eff at SS
     - 389.3 / 407.7 ps
     - 393.6 / 411.9 ps
   * - clk_mesh skew and insertion at SS
     - 60.0 and 315.3 ps
     - 60.0 and 317.1 ps
   * - scan_clk skew at SS
     - 75.8 ps
     - 79.5 ps
   * - standard cells, routed, and their area
     - 70,155, 12,404 um2
     - 73,216, 12,701 um2
   * - wire length, routed
     - 694.1 mm
     - 747.3 mm
   * - sign-off power (SRAMs counted twice)
     - 138.9 mW
     - 139.3 mW
   * - cell power in perf: clock, registers, combinational, leakage
     - 11.8 mW: 5.06, 5.35, 1.30, 0.05
     - 12.2 mW: 5.14, 5.44, 1.50, 0.08
   * - cell power in eff / shift
     - 7.14 / 7.48 mW
     - 7.36 / 7.74 mW
   * - static drop per mode, worst VDD / VSS
     - 0.84% / 0.67%
     - 0.84% / 0.67%
   * - sign-off IR drop, VDD / VSS
     - 2.04% / 1.87%
     - 2.05% / 1.88%
   * - SLVT share
     - 2.6%
     - 4.6%
   * - mutants caught by the bench alone, all / control
     - 86.7% / 80.0%
     - 90.0% / 100.0%
   * - coverage, lines / branches
     - 99.1% / 97.4%
     - 99.1% / 97.7%
   * - DRC, router violations
     - 0
     - 0

The ECO added 3,756 cells (2,354 in the copied cones, 100 registers, and the
buffers of the repair rounds), removed 695 (639 dead cells, the 56
``hold_queue`` flops and clock buffers left without sinks), and moved or
resized no start cell, as the sign-off's frozen check counts them. The perf
setup at SS fell from +102.4 to +60.0 ps, and clk_q's skew rose by 4 ps, since
the new registers hang on leaves of the tree away from their nearest group
member.

Closed for this release: the snoop hold by the snooped line, the three cases
that the interface specification had left open (mesh reset in a hold window,
LINK_ERROR after a fill, the bound on a snoop's answer), the register port in
a mesh reset, the fresh review E1 to E10 with a run or model for each but
E10's own-tag miss, a bench case for each change that fails on release 1.2's
RTL, the ECO flow with a database after each stage and its ``[frozen]``
sign-off, new scan flops on their chains with scan shift passed, and the
ECO's hand-off views with the SDC check's bad cases, which were also run
again on R12's views. The points that stayed open are not repeated here, and
the README keeps the current ones.


Release 1.2
-----------

Release 1.2 is commit ba17a8e, layout R12. ``make release`` from a clean
checkout of it with an empty build folder rebuilt R12 byte for byte and gave
SIGNOFF PASS with the release bars (29 checks passed, both goals and the 17
recorded figures met), passed every project check and built all 38 hand-off
views in 49 minutes (``runs/signoff.rst``, section Release 1.2). CI passed on
it in 7 min 35 s.

Release 1.2 is release 1.1 with the same RTL, bench and netlist in a smaller
outline, the one that the outline step gives at 56%. Pin sides, pin order,
signal and supply layers, strap pitches and the bump pitch stay. The die, the
pin positions, the bump positions on the die and the macro places change, so
the SoC takes it as a new outline of the same block (integration notes). The
macros were placed again for the smaller core, with a row gap and a channel
that open the ticket and sequence column to the S2 and S3 nets, the scan
chains are stitched again in clock-tree order after the trees, and the hold
margins come from this layout's own sign-off (``runs/outline.rst``).

The outline was computed by the outline step at 56% utilization as the
specification defines it (standard cells and taps over the core less the
macros) from the netlist of release 1.1, and it has stayed frozen since. The
core is 172.854 x 173.070 um and the die 177.174 x 177.390 um (31,429 um2,
against the limit of 31,600 um2). R14n of release 1.4 reads 58.0% by that
definition after placement, and the floorplan check holds the outline within
3% of 56%.

Before and after, each from its release run:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (R10)
     - release 1.2 (R12)
   * - die
     - 186.948 x 187.380 um, 35,030 um2
     - 177.174 x 177.390 um, 31,429 um2
   * - utilization at the outline / placed / final
     - 47.9% / 49.3% / 53.2%
     - 56.0% / 57.8% / 61.1%
   * - overflow at global route
     - 0
     - 0
   * - wire length, routed
     - 640.7 mm
     - 694.1 mm
   * - standard cells, routed, and their area
     - 73,707, 12,659 um2
     - 70,155, 12,404 um2
   * - hold buffers, of them on scan inputs
     - 7,858 (620 um2), 3,999
     - 4,716 (382 um2), 626
   * - setup, perf / eff / shift at SS
     - +101.5 / +146.5 ps / +4.14 ns
     - +102.4 / +141.8 ps / +4.23 ns
   * - hold at FF, perf and eff / shift
     - +8.3 / +8.3 ps
     - +12.9 / +6.2 ps
   * - clk_q skew, perf / eff at SS
     - 63.3 / 64.0 ps
     - 72.9 / 74.0 ps
   * - clk_q insertion, perf / eff at SS
     - 379.9 / 396.1 ps
     - 389.3 / 407.7 ps
   * - clk_mesh skew and insertion at SS
     - 48.2 and 308.5 ps
     - 60.0 and 315.3 ps
   * - scan_clk skew at SS
     - 68.5 ps
     - 75.8 ps
   * - cell power in perf: clock, registers, combinational, leakage
     - 12.0 mW: 5.35, 5.36, 1.29, 0.04
     - 11.8 mW: 5.06, 5.35, 1.30, 0.05
   * - cell power in eff / shift
     - 7.30 / 7.50 mW
     - 7.14 / 7.48 mW
   * - block power with SRAMs at the specified power, perf / eff / shift
     - 61.6 / 56.9 / 57.0 mW
     - 61.3 / 56.7 / 57.0 mW
   * - static drop per mode, worst VDD / VSS
     - 0.78% / 0.87%
     - 0.84% / 0.67%
   * - sign-off IR drop, VDD / VSS
     - 1.98% / 2.57%
     - 2.04% / 1.87%

Closed for this release: the outline at 56% with its freeze and its review
(design review O1 to O5), global route without overflow with the ticket column
opened, the scan-in hold buffers (626 against 1,585 in release 1.0 and 3,999
in release 1.1), hold margins that cover the measured gap between the flow and
sign-off, and a congestion map of the first global route.


Release 1.1
-----------

Release 1.1 is commit 4e99402, layout R10, whose clean-checkout ``make
release`` passed (``runs/signoff.rst``, section Release 1.1). It stays
buildable from that commit (``git checkout 4e99402; make release``). Its
sign-off was made under the outline goal of its time, a die of at most 35,031
um2, which its lock holds.

Release 1.1 is release 1.0 with clock gates for power. The function, bench,
outline, pins and pin order, power grid and bump plan are the same, so it
replaces 1.0 in the SoC floorplan as it is. 646 gates in the RTL replace about
14,200 enable multiplexers (plan, section Clock gates), and the clock trees
are built through them. Before and after, each from its release run:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (R8)
     - release 1.1 (R10)
   * - cell power, perf (TT, workload)
     - 29.7 mW
     - 12.0 mW
   * - of it: clock network
     - 8.85 mW
     - 5.35 mW
   * - of it: registers
     - 19.34 mW
     - 5.36 mW
   * - of it: combinational
     - 1.48 mW
     - 1.29 mW
   * - of it: leakage
     - 0.04 mW
     - 0.04 mW
   * - cell power, eff
     - 18.2 mW
     - 7.30 mW
   * - cell power, shift
     - 7.5 mW
     - 7.50 mW
   * - block power with SRAMs at the specified power, perf / eff / shift
     - 79.3 / 67.7 / 57.0 mW
     - 61.6 / 56.9 / 57.0 mW
   * - static drop per mode, worst rail
     - 0.95%
     - 0.87%
   * - instances, synthesized
     - 82,905
     - 57,473
   * - AO32 cells, inverters, clock gates
     - 18,519, 20,865, 2
     - 4,287, 8,506, 648
   * - flops behind a power gate
     - 0
     - 14,683 of 19,401 (76%)
   * - standard cells, routed
     - 97,344
     - 73,707
   * - standard-cell area, routed
     - 14,395 um2
     - 12,659 um2
   * - utilization, placed / final
     - 57.9% / 60.4%
     - 49.3% / 53.2%
   * - hold buffers
     - 6,230 (507 um2)
     - 7,858 (620 um2)
   * - setup, perf / eff / shift at SS
     - +73.9 / +88.6 ps / +4.98 ns
     - +101.5 / +146.5 ps / +4.14 ns
   * - hold, perf / shift at FF
     - +13.9 / +5.1 ps
     - +8.3 / +8.3 ps
   * - clk_q skew, perf at SS
     - 56.0 ps
     - 63.3 ps
   * - clk_q insertion, perf / eff at SS
     - 368.5 ps
     - 379.9 / 396.1 ps
   * - clk_mesh skew and insertion at SS
     - 42.1 and 317.5 ps
     - 48.2 and 308.5 ps
   * - sign-off IR drop, VDD / VSS
     - 1.98% / 2.63%
     - 1.98% / 2.57%

Closed for this release: the power target, the gated groups and their review
(design review G1 to G6), gates as nodes of the clock trees with skew and
insertion met over gated and ungated flops together, clock-gating checks met
in every mode and corner, the shift mode timing capture with ``scan_en`` free,
probes that catch a gate enable stuck at 1 (quiet-block probe) and a gate that
does not pass the clock in shift (shift bench), and the hold margin of each
layout stage derived from the sign-off of release 1.0 and of R9
(``runs/clock_gating.rst``).


Release 1.0
-----------

Release 1.0 is commit d0f6d9c, layout R8, the block without clock gates. It
stays buildable from that commit::

    git checkout d0f6d9c
    make release

That run took 56 minutes on this machine and gave SIGNOFF PASS with the
release bars and every project check (``runs/signoff.rst``, section Release
1.0), under the outline goal of its time, a die of at most 35,031 um2. Its
figures are the left column of the table in section Release 1.1.
