Release 1.2: outline at 56% of the clock-gated netlist
======================================================

Release 1.1 left its clock-gated netlist in release 1.0's outline, filled to
49.3% after placement. This record covers the runs that took the same netlist,
57,473 instances byte for byte, into the outline that 56% gives it, with the
macros placed again for the smaller core, the scan chains stitched again after
the clock trees, and the hold margins taken again from this layout's own
sign-off. R11 is the first layout of the new outline that was signed off, and
R12 is R11 with the hold margins that its sign-off gave.

Outline
-------

The outline step (``flow/outline.py``) sized the core by the method of release
1.0, from the synthesized area, the growth to scan flops and the taps, and its
result is frozen in ``flow/config.tcl``:

============================  ====================  ====================
item                          release 1.1           release 1.2
============================  ====================  ====================
die                           186.948 x 187.380 um  177.174 x 177.390 um
die area                      35,030 um2            31,429 um2
core                          182.628 x 183.060 um  172.854 x 173.070 um
aspect                        1.002                 1.001
utilization at the outline    47.9%                 56.0%
============================  ====================  ====================

The floorplan check also judges the outline's own utilization against 56%
within 3%. Its planted fault ``outline_1_0`` gives the placed DEF release 1.0's
die and the outline record that this netlist has in it, and the check rejects
it on the die, on the rows and on the utilization at the outline, 47.8%
(``make check-floorplan-bad`` on R12, 7 of 7 faults rejected).

Macros and global route
-----------------------

The east column keeps its width and its stack, so the rows under the banks
lost 10 um (33.0 um tall). The ticket and sequence column got a gap of 14.04 um
of rows between the counters and the sequences and a channel to bank 0, and
moved 3.40 um west so that an M7 strap crosses its register files, whose own
M6 straps only that strap joins to the mesh. The first floorplan, with the
column 0.37 um off a strap, failed the power grid's connectivity check on the
east register files.

The first placement that was judged (R11a) had M6's reserve back at 20% and
overflowed by 32 tracks at the first global route:

::

    route: global route after the first global route leaves 32 tracks of overflow (M2 1, M3 4, M4 3, M5 9, M6 15)
    violation type: Horizontal congestion  capacity:3 usage:4
    	bbox = (143.6400, 45.6000) - (144.2100, 46.1700)   (and 14 more at x 143.64, y 30.8 to 59.3)
    violation type: Vertical congestion    bbox = (12.5400, 70.1100) - (13.1100, 70.6800)   (and 12 more at x 6.8 to 17.7)

Most of it lay along the east pin edge of bank 2 and under its corner. The
nets there are the four banks' read data on their way to the merge that
placement put under bank 2 and in its channel. Bank 0's and bank 1's data
cross banks 1 and 2 on M6, the only horizontal layer over them, and go down at
bank 2's pin edge, where the pin escapes leave 3 to 9 M6 tracks to a routing
cell. The rows under the banks were then filled to at most 60% at placement,
like the channels at 50%, and M6 kept 10% of reserve. That cleared all but one
or two tracks at the same edge, which came and went with the clock tree stage.
Since capacity counts in whole tracks, any reserve takes one of the 3 to 9
there: 5% at the router left the same two tracks over as 10% did, while 5% at
placement too gave a different placement and a clock tree of 1,824 buffers
instead of about 920. Placement therefore keeps 10% on M6 and the router takes
M6 whole, and no reserve is kept over the SRAMs at routing. R11 and R12 route
with no overflow on any layer.

The congestion map of R12's first global route (``make congestion-picture``,
``runs/congestion.png``) shows the fuller direction of each routing cell. The
cells over 95% lie over the lower halves of banks 1 and 2, over the tail
ticket RAM and west of the tags, all horizontal, where M6 is the only layer.

Clock trees
-----------

The trees are built through the gates as in release 1.1. On the smaller core
the tree builder's clk_q tree had 922 buffers against 1,009, but its latest
sink read 415.8 ps at the tree stage against 398.7 ps, and the skew left under
80 ps shrank to a few picoseconds. Each row was judged on
the routed layout with ``make check-clock-tree`` at SS:

====================================================  ==========  ==========  ==========  ==========
run and change                                        clk_q perf  clk_q eff   scan_clk    clk_q
                                                      skew (ps)   skew (ps)   skew (ps)   insertion
====================================================  ==========  ==========  ==========  ==========
R11a, release 1.1's tree settings                     77.1        78.2        82.3 FAIL   393.4
R11c, tree builder bounded to 30 ps instead of 50,    n/a         n/a         n/a         n/a
  stopped at the tree stage, its middle 55 ps later
R11d, early leaves from 15 ps, SRAM feeds left out    89.6 FAIL   90.8 FAIL   91.6 FAIL   394.1
R11h, delays ahead of the driver, from 15 ps          76.9        78.1        79.1        389.9
R11, the same from 10 ps                              72.1        73.2        74.5        388.5
====================================================  ==========  ==========  ==========  ==========

In R11a a tag RAM's clock had taken a BUFx2 behind its own clock buffer, where
it drives the macro's large clock pin, and came out 30 ps late. In R11d a
BUFx2 on a leaf of 34 flops came out 30 ps late. The delays now go ahead of the
leaf's driver, where each drives one input pin and adds about the same delay
whatever the leaf's load, one at a time until the leaf is within the window.
In R11a the selector's synchronizer trees in shift came out 35 ps over the
middle of clk_q, because the placement estimate reads the long clk_q tree
about 30 ps later, against extraction, than the short trees by their muxes,
so the small trees now aim 25 ps under that middle.

Scan chains
-----------

The chains are stitched again after the trees, in the order of a walk down
each domain's tree that takes the nearest flop or branch first, cut into the
same number of equal chains per domain. The first version took a functional
inverter on the way from the last flop to ``scan_out[7]`` for a repair buffer
and moved it, with the register input that it also drove, to the new last
flop. The sign-off's crossing check caught it (a synchronizer's first stage
feeding ``u_regs.access_wdata[1]``). The walk to the port now stops at the first
repeater that serves the port alone, and a chain that ends on several first
stages of synchronizers moves its last other flop to the end. Equivalence and
crossings then passed.

The chains in tree order are longer: the nets on scan inputs carry 137.2 mm of
wire against 89.5 mm in release 1.1, which is all of the layout's growth in
wire (683.3 mm against 641.7 mm) although the die is smaller.

Hold margins
------------

The sign-off of R11 passed hold in every mode and corner, worst +1.0 ps at FF
at a data input of the DAT-out FIFO ``g_dat_out[3]``. Its narrowest endpoints
were timed again in the flow's own way (both corners in one session, the flow's
extracted wires of the final round), to compare:

=====  ===================  =========  ======================
mode   endpoints            mean (ps)  flow above sign-off by
=====  ===================  =========  ======================
perf   97 SRAM data inputs  +2.2       -1.5 to +5.2 ps
perf   20 others            +0.8       0.0 to +2.2 ps
shift  97 SRAM data inputs  +2.2       -1.5 to +5.2 ps
shift  303 others           -0.3       -10.1 to +3.4 ps
=====  ===================  =========  ======================

The endpoints are those that sign-off read under 15 ps at FF. The flow reads
hold above sign-off at nearly all of them, where release 1.0's flow read 2.7 ps
below it, so the margin of -0.1 ps from global route on no longer stands. The
largest gaps at the port paths of shift are the other way, down to -10.1 ps at
``txdat_flit_q`` registers, where release 1.1's R9 read 8.5 ps the other way,
so the shift round keeps its 10 ps at the input ports.

The margins were set to the gaps and tried on R11's trees (hold buffers of all
rounds):

=====================================  ==============  =========
routed rounds' margin                  hold buffers    scan-in
=====================================  ==============  =========
-0.1 ps (R11)                          2,726           24
0 ps                                   8,750           not run
3.5 ps, SRAM inputs 6 ps (R12)         4,716           626
6 ps                                   9,278           not run
=====================================  ==============  =========

A margin of exactly 0 pads far more than its neighbours, which is also what
release 1.0's first routed round saw, so 0 is never used. R12 keeps 3.5 ps,
which covers the 3.4 ps gap at other endpoints. SRAM data inputs that the
repair leaves under 6 ps get a delay buffer each in the ECO rounds. On R12 none
was left under 6 ps by the flow's figure, so none was added. The tree stage
keeps its 5 ps on placement estimates.

Sign-off of R12
---------------

``make signoff`` on R12 gave SIGNOFF FAIL for one check only, the record of
figures, whose die, core, cell area and wire length were those of release 1.1
(``runs/signoff.csv``), and passed the other 28 with both goals (die 31,429 um2
against at most 31,600). The figures were then recorded in a run of their own
(``--record``). Every project check passed: scan shift of the eight chains on
the final netlist, the four-state run, 57,473 synthesized instances, SLVT 2.6%
of 70,155 standard cells, the selector at 5.40 cycles and 0.625 ns, skew and
insertion, and the floorplan (112 items, 56.0% at the outline, 57.8% placed).

Worst slack of each mode at each corner (ps), from the sign-off's timing:

=====  =======  =======  =======  =======  =======  =======
mode   setup    setup    setup    hold     hold     hold
       SS       TT       FF       SS       TT       FF
=====  =======  =======  =======  =======  =======  =======
perf   +102.4   +246.7   +298.8   +41.2    +24.7    +12.9
eff    +141.8   +246.7   +298.8   +41.2    +24.7    +12.9
shift  +4226.4  +4698.7  +4967.4  +34.8    +17.3    +6.2
=====  =======  =======  =======  =======  =======  =======

The static drop of the sign-off, at 138.9 mW with the SRAMs counted twice,
is 2.04% on ``VDD`` at tag RAM ``g_tag[1]`` and 1.87% on ``VSS`` at tag RAM
``g_tag[3]``. The plan had expected about 2.2% and 2.9% from the density alone.
VSS improved, because the VSS bumps of the new die lie closer to the north-east
FIFOs that set release 1.1's worst point.

Hold buffers by class (``make hold-buffers``):

==========================  ===========  ===========  ===========
class                       release 1.0  release 1.1  release 1.2
==========================  ===========  ===========  ===========
(a) SRAM macro inputs       1,832        1,291        1,707
(b) scan-in pins            1,585        3,999        626
(c) crossings               349          347          342
(d) other data pins         2,464        2,221        2,041
total                       6,230        7,858        4,716
area (um2)                  507          620          382
==========================  ===========  ===========  ===========

The scan-in class is at 626, under release 1.0's 1,585. R11, with the routed
rounds at -0.1 ps, had 24 there and 2,726 in all, and the rest of the growth
from R11 to R12 is the cost of margins that cover the gap between the flow and
sign-off.

Before and after
----------------

Release 1.1 is R10 and release 1.2 is R12, each from its sign-off, its
project checks and its hand-off. Utilization is the floorplan check's, power
and the per-mode drop are the hand-off's at TT with the SRAMs at the specified
power, and slack is in ps.

====================================  ========================  ========================
item                                  release 1.1 (R10)         release 1.2 (R12)
====================================  ========================  ========================
die                                   186.948 x 187.380 um      177.174 x 177.390 um
die area                              35,030 um2                31,429 um2
core                                  182.628 x 183.060 um      172.854 x 173.070 um
utilization at the outline            47.9%                     56.0%
utilization placed / final            49.3% / 53.2%             57.8% / 61.1%
overflow at global route, any layer   0 (M6 reserve 0)          0 (M6 reserve 0 at routing)
wire length, routed                   640.7 mm                  694.1 mm
standard cells, routed                73,707                    70,155
standard-cell area (sign-off)         12,659 um2                12,404 um2
hold buffers, SRAM / scan-in /        1,291 / 3,999 / 347 /     1,707 / 626 / 342 /
crossings / other                     2,221                     2,041
hold buffers, total                   7,858 (620 um2)           4,716 (382 um2)
setup perf SS / TT / FF               +101.5 / +257.7 / +311.2  +102.4 / +246.7 / +298.8
setup eff SS / TT / FF                +146.5 / +257.7 / +311.2  +141.8 / +246.7 / +298.8
setup shift SS / TT / FF              +4137 / +4636 / +4904     +4226 / +4699 / +4967
hold perf and eff SS / TT / FF        +35.4 / +20.9 / +8.3      +41.2 / +24.7 / +12.9
hold shift SS / TT / FF               +31.4 / +20.8 / +8.3      +34.8 / +17.3 / +6.2
clk_q skew, perf / eff at SS          63.3 / 64.0 ps            72.9 / 74.0 ps
clk_q insertion, perf / eff at SS     379.9 / 396.1 ps          389.3 / 407.7 ps
clk_mesh skew and insertion at SS     48.2 and 308.5 ps         60.0 and 315.3 ps
clk_reg skew, scan_clk skew at SS     16.3, 68.5 ps             18.0, 75.8 ps
power perf, total / cells             61.6 / 12.0 mW            61.3 / 11.8 mW
of the cells: clock / registers /     5.35 / 5.36 / 1.29 /      5.06 / 5.35 / 1.30 /
combinational / leakage               0.04 mW                   0.05 mW
power eff, total / cells              56.9 / 7.30 mW            56.7 / 7.14 mW
power shift, total / cells            57.0 / 7.50 mW            57.0 / 7.48 mW
drop per mode, worst VDD / VSS        0.78% / 0.87%             0.84% / 0.67%
sign-off drop, VDD / VSS              1.98% / 2.57%             2.04% / 1.87%
SLVT share                            2.1%                      2.6%
====================================  ========================  ========================

The smaller core gives nothing back to the clock trees. The skew of clk_q is
7 to 10 ps worse and its insertion 10 to 12 ps longer, although every check
passes, because the tree builder made a tree that reaches its latest sinks
later on this placement, and the early leaves are brought up to it with delay
cells rather than the late ones down. clk_q keeps 7.1 ps of skew margin in
perf, 6.0 in eff and scan_clk 4.2, against 16.7, 16.0 and 11.5 in release
1.1, and eff's insertion keeps 12.3 ps.

Not done
--------

* The clock trees were not made shallower, so the skew margins above are
  smaller than release 1.1's.
* The chains in tree order carry 47.8 mm more wire than chains by location. A
  walk that also keeps neighbouring leaves close was not tried.
* The bad cases of the hand-off SDC check were not run again on R12 for
  release 1.2. They were run on R12's views in the release 1.3 run, and both
  were rejected (``runs/signoff.rst``, section Release 1.3).
* The west region runs at 71% of its rows after placement against 51% in the
  east column. It routes without overflow, but the columns' widths were not
  balanced again.
