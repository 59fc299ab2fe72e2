Speed grade at 900 MHz (release 1.6)
====================================

Release 1.6 runs clk_pa, and clk_q in perf, at 1.111 ns on release 1.5's
outline, pins and pin order (the plan, section Faster speed grade). Release
1.5's RTL and bench are folded into the tree, and the block is built again
from synthesis with the new period in the constraints. Four layouts decided
the release: R16a, the first build at 1.111 ns, R16b and R16c with a scripted
swap to SLVT, and R16d with the late SRAM clock pins fed again. R16d is the
release layout. Every run used the flow's thread counts (4 for placement and
the tree stage, 8 for routing), and each took under 5 minutes from synthesis
to GDS.

Diagnosis of R15 at 1.111 ns
----------------------------

Before anything changed, R15's final database was timed at 1.111 ns at SS in
perf with the flow's timer on its own extraction (``scripts/path_units.tcl``,
the extraction of the clock-tree check of R15), and the worst 100 clk_q paths,
one per endpoint, were sorted by the units that they start and end in
(``scripts/path_units.py``). The worst path is release 1.5's flag::

  Startpoint: u_core.u_own.entry_state[4][2]$_SDFFE_PP0P_
  Endpoint: u_core.u_own.flush_done$_SDFFE_PP0P_
   365.47 ^ u_core.u_own.entry_state[4][2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
  1400.53 ^ u_core.u_own.flush_done$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
  1427.50 ^ u_core.u_own.flush_done$_SDFFE_PP0P_/CLK (capture, 316.5 ps after the edge)
           -26.15   slack (VIOLATED)

==============  ==============  =====  ======  ==========  =====  ====  ======  ======  =======  ====
start           end             paths  worst   clock to Q  cells  wire  stages  launch  capture  CRPR
==============  ==============  =====  ======  ==========  =====  ====  ======  ======  =======  ====
own             own             29     -26.1   78          938    18    19      363     311      37
own             mesh_if         5      -9.8    65          924    15    23      366     309      32
slot_pipe S1    slot_pipe S2    64     -6.6    91          932    9     23      358     307      27
own             DAT FIFO SRAM   1      -0.3    99          881    17    29      357     309      22
cmd_buf         regs            1      +8.2    107         875    30    26      365     317      16
==============  ==============  =====  ======  ==========  =====  ====  ======  ======  =======  ====

Delays are means over a row in ps; launch and capture are the clock arrivals
at the two flops after the edge. Cells take 85 to 92% of every path and wire
2%. No SRAM output is among them. Every path launches from a late sink and is
captured by an early one, about 50 ps apart, of which clock reconvergence gives
back 16 to 37 ps. Two rows are loops: the ticket forwarding from S1 into S2,
which carries consecutive operations on one queue, and the miss entries' own
next state. The sign-off's timer reads the same layout about 24 ps better on
the flag path (+137.1 ps at 1.25 ns, so about -2 ps at 1.111 ns).

The cause is logic depth against a shorter period, not wire, placement or an
SRAM, so the first fix is the cheapest: build again at the new period, where
the repair after the tree aims at +100 ps of the 1.111 ns period.

R16a: built again at 1.111 ns
-----------------------------

Synthesis at the new constraints gave 57,258 cells, and the flow ran
unchanged. The repair after the tree left +105.9 ps (placement estimate), and
the routed rounds +112.7 ps by the flow's last extraction before the shift
round. The sign-off's timer (``signoff run --only slack,electrical``) read
+104.3 ps at SS in perf and +0.5 ps of hold at FF in shift, so setup was
closed by the rebuild alone, with 7.1% SLVT and 3,442 hold buffers. But the
clock-tree check failed release 1.4's targets at SS::

  FAIL clk_q insertion 378.4 ps (target 378)
  FAIL clk_q skew 67.8 ps (target 64)
  PASS clk_q skew 67.8 ps (limit 80) over 15925 pins, earliest 310.7 at
       u_core.u_waiter.head[854]$_DFF_P_/CLK, latest 378.4 at
       u_mesh_if.g_dat_in[1].u_fifo.u_ram.u_macro/rclk
  FAIL scan_clk skew 67.1 ps (target 64)

Two SRAM clock pins lay above every flop: the clk_q read clock of DAT FIFO
``g_dat_in[1]`` at 378.4 ps and the waiter list's clock at 376.7 ps, against
369.9 ps for the latest flop and a median of 346.9 ps. The tree stage aims each
SRAM's own clock buffer at the flops' median on estimated wires, and these two
came out about 30 ps late once routed. Without them clk_q's skew would be
59.2 ps.

R16b and R16c: a slack-driven swap to SLVT
------------------------------------------

``flow/vt_swap.tcl`` (commit e9a181c) took, in rounds, the worst path to every
clk_q endpoint whose setup slack lay under a target, and moved each logic cell
on those paths to its SLVT twin of the same function and drive, sparing the
clock network, flops, spares and cells kept as they are, up to 20% of the
cells. R16b ran it before the repair after the tree with a target of 100 ps::

  vt swap: round 1, 1222 endpoints of clk_q under 100 ps, 3324 cells to SLVT, worst 12.2 ps
  vt swap: round 4, 309 endpoints of clk_q under 100 ps, 141 cells to SLVT, worst 12.2 ps
  vt swap: 4116 cells swapped, SLVT 7257 of 66138 cells (11.0%)

R16c ran it after that repair instead, on the paths under 130 ps (74 cells,
commit 748738d).

======================================  ======  ======  ======
figure (flow's timer)                   R16a    R16b    R16c
======================================  ======  ======  ======
setup after the tree (ps)               +105.9  +109.2  +115.8
setup, routed, perf round (ps)          +112.7  +102.0  +108.4
hold, routed, perf round at FF (ps)     +6.8    +2.0    +6.3
SLVT share, final                       7.1%    6.4%    7.3%
hold buffers                            3,442   3,001   n/a
======================================  ======  ======  ======

The repair after the tree already chooses among the LVT, RVT and SLVT views as
it sizes, and with the swap ahead of it, it moved most of the swapped cells back
(11.0% at the swap, 6.4% in the final layout) and routed 10.7 ps worse. After
it, the swap gained at the tree and lost it again in the routed rounds. Neither
form beat the repair alone on the routed layout, so the swap left the flow
(commit 85d6675) and SLVT stays where the repair puts it. The leakage that
SLVT costs is small here. By the review's reading of the kit's Liberty views
(design review, V2) an SLVT cell leaks about 6.4 times as much as an LVT one at
SS, and R16a's 4,934 SLVT cells carry 0.41 of its 0.73 mW of leakage at SS.

R16d: the late SRAM clock pins fed again
----------------------------------------

The clock stage on the routed design (``flow/clock_eco.tcl``) now takes every
clk_q SRAM clock pin whose extracted arrival lies above every flop's, and
feeds its buffer again from the ungated net of the same tree within 30 um
whose arrival plus the buffer's own delay comes nearest the flops' median.
Both nets lose their wires and are routed again in the stage's detailed route.
From ``5_clock.log``::

  clock eco: u_core.u_waiter.u_ram.u_macro/clk at 376.5 ps, 6.7 ps over the latest flop, fed from clknet_leaf_165__021522_, 10.8 ps from the median
  clock eco: u_mesh_if.g_dat_in\\[1\\].u_fifo.u_ram.u_macro/rclk at 377.3 ps, 7.5 ps over the latest flop, fed from early_leaf_delayed_207262, 21.1 ps from the median
  clock eco: 2 SRAM clock pins fed again, flops' median 346.8 ps, latest 369.9 ps
  clock eco: after, clk_q skew 59.7 ps, insertion 370.3 ps; clk_mesh skew 45.0 ps, insertion 280.1 ps

The stage's first version counted the register files among the flops, found
the latest "flop" at the late SRAM itself and moved nothing; a second
disconnected the buffers before the shift step's extraction, which then
stopped on the two open nets. The third, above, moves the pins after the shift
step on the parasitics that it had extracted. Every other stage gave the same
layout as R16a, and the router left no violation. The clock-tree check now
passes every target (``make check-clock-tree``, SS)::

  PASS clk_q skew 60.6 ps (target 64)      PASS clk_q insertion 371.2 ps (target 378)
  PASS clk_mesh skew 45.2 ps (target 64)   PASS clk_mesh insertion 280.7 ps (target 315)
  PASS scan_clk skew 61.0 ps (target 64)   (eff: clk_q 60.9 ps, 370.6 ps)

.. image:: clock_tree.png

The picture is clk_q's tree of R16d in perf at SS (``make
clock-tree-picture``), each sink shaded by its routed late arrival from
328.3 ps to 371.2 ps. The two SRAM pins that were fed again sit at the waiter
list in the southwest and at DAT FIFO ``g_dat_in[1]`` under the north edge. The floorplan of R16d is ``runs/layout.png``; its macros
and outline are release 1.5's.

A fresh extraction of R16d's final layout puts the worst 100 clk_q paths at
+87.5 to +148.7 ps by the flow's timer. The worst now run between the DAT
FIFOs' read pointers and Gray codes in ``qae_mesh_if``, through a hold buffer
of the shift round, and the miss entries' loop sits at +112.7 ps; the ticket
forwarding loop is no longer among them. The sign-off reads +102.1 ps.

No SRAM clock was moved earlier and no RTL was retimed. On R16a each SRAM
could have advanced 13 to 54 ps before reaching the skew target, but no SRAM
path is among the worst, so an advance would have bought no setup.

R15 against R16d
----------------

R15 is timed at its own period of 1.25 ns and R16d at 1.111 ns. Slack is from
each layout's sign-off run with ``--record`` (R16d: SIGNOFF PASS, 28 passed),
skew and insertion from ``make check-clock-tree`` at SS with the derates off,
hold buffers from ``make hold-buffers`` (R15 carries R14n's), cell power and
drop per mode from the hand-off reports at TT with the SRAMs at the
specification's power.

======================================  ==========================  ==========================
figure                                  R15 (1.25 ns)               R16d (1.111 ns)
======================================  ==========================  ==========================
setup perf, SS / TT / FF (ps)           +137.1 / +281.6 / +325.9    +102.1 / +250.0 / +303.7
setup eff, SS / TT / FF (ps)            +171.3 / +281.6 / +325.9    +107.7 / +250.0 / +303.7
setup shift, SS / TT / FF (ns)          +4.32 / +4.78 / +5.02       +4.17 / +4.65 / +4.91
hold perf and eff, SS / TT / FF (ps)    +36.2 / +18.9 / +5.7        +35.0 / +21.2 / +5.5
hold shift, SS / TT / FF (ps)           +32.3 / +14.0 / +1.4        +24.9 / +9.5 / +0.45
clk_q skew perf / eff, SS (ps)          57.0 / 57.4                 60.6 / 60.9
clk_q insertion perf / eff, SS (ps)     368.5 / 368.9               371.2 / 370.6
clk_mesh skew, insertion, SS (ps)       41.6, 275.9                 45.2, 280.7
clk_reg skew, SS (ps)                   11.7                        11.1
scan_clk skew, SS (ps)                  56.2                        61.0
clk_q skew perf / eff, FF (ps)          n/a                         39.1 / 38.9
SLVT share                              4.7%                        7.1%
hold buffers (a) SRAM inputs            1,612                       1,751
hold buffers (b) scan inputs            29                          16
hold buffers (c) crossings              94                          76
hold buffers (d) flop D pins            1,895                       1,603
hold buffers, total                     3,630                       3,446
synthesized cells                       57,293                      57,237
placed and routed cells                 69,501                      69,284
standard-cell area (um2)                12,349.5                    12,398.6
wire (um), vias                         656,950, 837,512            648,309, 833,648
cell power perf / eff / shift (mW)      11.9 / 7.16 / 7.43          12.9 / 7.09 / 7.45
drop per mode, worst VDD / VSS          0.75% / 0.67%               0.75% / 0.68%
sign-off drop, VDD / VSS (TT)           2.05% / 1.88%               2.19% / 2.01%
router violations, DRC                  0, 0                        0, 0
======================================  ==========================  ==========================

R15's synthesized count is that of release 1.5's patched copy. Perf cell power
rose by 1.0 mW to 12.9 mW, under the 13.4 mW that scaling R15's figure by the
clock rate gives and under the 15 mW bar; what makes up the difference was
not traced. R16d's abstract
has R15's outline and every pin's name, direction, use, layer and shapes
(``scripts/lef_compare.py``), and the same obstruction layers, but its
obstruction shapes follow the new placement and routing.
