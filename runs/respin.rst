Release 1.4: respin on R12's outline
====================================

Release 1.3 reached its function by an ECO on R12's routed database, which
left perf setup at +60.0 ps and 0.5 to 3.1 ps under the skew limit. Release
1.4 builds release 1.3's RTL and bench (now in the lock) again from synthesis,
on R12's outline, pins, layers, straps and bumps, with the clock structure
changed against its causes (``runs/clock_tree.rst``), 704 spare cells for
metal-only changes, the density of the floorplan regions balanced, and hold
margins taken from this layout's own gap to sign-off. The layout of the
release is R14n. Its earlier runs are rows of ``runs/runs.rst`` and of the
clock record.

.. image:: layout_r14n.png

The picture is R14n's floorplan (``make pictures``). The congestion map of its
first global route is ``runs/congestion.png`` (``make congestion-picture``),
and clk_q's tree is ``runs/clock_tree_r14n.png``.

Outline and pins
----------------

The hand-off abstracts of R12 and R14n were compared shape by shape by
``scripts/lef_compare.py`` (R12's from ``make handoff`` on release 1.3's
commit, which rebuilds R12):

::

   outline: 177.174 x 177.39 um in r12/qae.lef, 177.174 x 177.39 um in r14n/qae.lef
   signal pins: 1162, supply pins: 2 (34 shapes)
     north  M5   527 shapes
     north  M7   527 shapes
     west   M4   54 shapes
     west   M6   54 shapes
   obstruction layers: LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP against (the same)
   lef_compare: outline, every pin's name, direction, use, layer and shapes equal

The supply pins are the M9 straps, so their 34 equal shapes also show the
strap pitch. The bump plan is the sign-off configuration's list of feed
points, which is unchanged, and the macros keep R12's places. Release 1.4
therefore replaces release 1.3 in the SoC floorplan as it is. The comparison
is seen to fail on a copy of R12's abstract with one pin moved by 0.2 um
(``DIFFERENT pin clk_pa shapes``, exit 1).

Spare cells
-----------

The floorplan check of R14n counts 704 spare cells in 32 islands of 22 cells
and a tie each, 1.09% of the 64,294 standard cells that it counts (1.01% of
the 69,501 routed cells that sign-off counts, which include the tap cells):

::

   pass: no spare cell outside the 32 planned islands ([])
   pass: 704 spare cells in all, 1.09% of the 64294 standard cells, within 0.8% to 1.5%
   pass: every spare input is on the tie of its island (0 are not, first [])
   pass: every spare output is open (0 drive a net, first [])
   pass: every spare flop is clocked from the tree of most scan flops, _026384_ (0 are not, first [])

Twenty islands lie on a 4 x 4 grid of the core in proportion to each tile's
cells, and twelve more over the ownership engine (6), the command buffer (3)
and S2 and S3 (3). The spares and their ties take 81.6 um2 of the 12,349.5 um2 of standard
cells. Equivalence of the final netlist, LVS, the scan shift run of the final
netlist and its four-state run passed with them in, in the sign-off and the
project checks of R14n. ``make check-floorplan-bad`` on R14n rejected all 16
of its planted faults, nine of them new in this release: an island removed,
too few spares, an island renamed, a spare input off its tie, a driven spare
output, a spare flop off the tree, an island spread over 30.6 um, a plain flop
outside the blocks kept off the chains, and the east column filled to 108%.

Density
-------

==============  ======================  ======================
region          R12 (rows)              R14n (rows)
==============  ======================  ======================
west region     74.0%                   69.6%
east column     54.7%                   61.5%
core            66.0%                   66.2%
==============  ======================  ======================

Both regions of R14n lie within 8 points of the core (3.3 above, 4.7 below),
which the floorplan check judges:

::

   pass: west region at 69.6% of its rows, 3.32 points over the core's 66.2% (at most 8)
   pass: east column at 61.5% of its rows, 4.71 points under the core's 66.2% (at most 8)

The east column's FIFO channels and the channel above the banks take 70%
and the strip under the banks 75%, against 50% and 60% in R12, and the bank
channels keep 50%. In R14n the rows under the north pins, west of the column,
take at most 65%: at the general density they packed to 75%, and three trials
of R14n were one to four tracks over at spots along them that moved from run
to run (for example 3 tracks at x = 32.5 to 39.3 um, y = 167.6 to 175.6 um).
R14n's first global route had no overflow, and neither had its route after
repair.

Hold margins
------------

The margins of R14m and R14n come from R14l's gap (plan, Hold and setup). On
R14n the gap was measured again at the 258 endpoints that sign-off read under
15 ps at FF (``scripts/hold_gap.py`` against the FF run of ``signoff run
--only slack,electrical`` on R14n):

=======================  ======  ===============================
endpoints (perf, shift)  count   flow above sign-off, ps
=======================  ======  ===============================
flops                    4, 160  +0.9 mean, +3.8 at most (shift)
scan inputs              16, 16  +0.8 mean, +2.1 at most
SRAM inputs              31, 31  +2.0 mean, +3.6 at most
=======================  ======  ===============================

Three flops in shift read more than 3 ps above sign-off, and each of them has
at least 6.8 ps at sign-off (``cpl_data_q[88]`` at +3.8 ps with 9.0 ps), so
the 3 ps margin held on this layout. Sign-off's worst hold over every mode and
corner is +1.4 ps.

Before and after
----------------

R12 and R13 are from the release run of release 1.3 (commit f6bc448), R14n
from its sign-off (``make signoff``) and hand-off views. Skew and insertion are
``make check-clock-tree``.

============================================================  ===============================  ===============================  =============================
item                                                          release 1.2 (R12)                release 1.3 (R13)                release 1.4 (R14n)
============================================================  ===============================  ===============================  =============================
setup, perf / eff / shift at SS                               +102.4 / +141.8 ps / +4.23 ns    +60.0 / +140.8 ps / +4.21 ns     +137.1 / +171.3 ps / +4.32 ns
setup at TT / FF, perf                                        +246.7 / +298.8 ps               +245.3 / +297.0 ps               +281.6 / +325.9 ps
hold at SS / TT / FF, perf and eff                            n/a / n/a / +12.9 ps             n/a / n/a / +12.9 ps             +36.2 / +18.9 / +5.7 ps
hold at SS / TT / FF, shift                                   n/a / n/a / +6.2 ps              n/a / n/a / +7.3 ps              +32.3 / +14.0 / +1.4 ps
clk_q skew, perf / eff at SS                                  72.9 / 74.0 ps                   76.9 / 78.0 ps                   57.0 / 57.4 ps
clk_q insertion, perf / eff at SS                             389.3 / 407.7 ps                 393.6 / 411.9 ps                 368.5 / 368.9 ps
clk_mesh skew and insertion at SS                             60.0 and 315.3 ps                60.0 and 317.1 ps                41.6 and 275.9 ps
scan_clk skew at SS                                           75.8 ps                          79.5 ps                          56.2 ps
hold buffers                                                  4,716                            not counted                      3,630
standard cells, routed, and their area                        70,155, 12,404 um2               73,216, 12,701 um2               69,501, 12,350 um2
wire length, routed                                           694.1 mm                         747.3 mm                         656.9 mm
sign-off power (SRAMs counted twice)                          138.9 mW                         139.3 mW                         139.1 mW
cell power in perf: clock, registers, combinational, leakage  11.8 mW: 5.06, 5.35, 1.30, 0.05  12.2 mW: 5.14, 5.44, 1.50, 0.08  11.9 mW: 5.12, 5.50, 1.21, 0.06
cell power in eff / shift                                     7.14 / 7.48 mW                   7.36 / 7.74 mW                   7.16 / 7.43 mW
static drop per mode, worst VDD / VSS                         0.84% / 0.67%                    0.84% / 0.67%                    0.75% / 0.67%
sign-off IR drop, VDD / VSS                                   2.04% / 1.87%                    2.05% / 1.88%                    2.05% / 1.88%
SLVT share                                                    2.6%                             4.6%                             4.7%
mutants caught by the bench alone, all / control              86.7% / 80.0%                    90.0% / 100.0%                   90.0% / 100.0%
coverage, lines / branches                                    99.1% / 97.4%                    99.1% / 97.7%                    99.1% / 97.9%
DRC, router violations                                        0                                0                                0
============================================================  ===============================  ===============================  =============================

R12's and R13's hold at SS and TT were not in their release records. R13's
hold buffers were not counted.
