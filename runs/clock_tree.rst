Clock trees of release 1.4
==========================

Release 1.3 kept 3.1 ps of its 80 ps skew limit in clk_q (perf), 2.0 ps in eff
and 0.5 ps in scan_clk at SS. Release 1.4 builds the block again from
synthesis, so we first recorded where R12's margins went and then changed the
tree structure against each cause. The release's targets, judged by ``make
check-clock-tree`` at SS over every flop and SRAM clock pin, are a skew of at
most 64 ps in every domain and mode, clk_q insertion of at most 378 ps in perf
and eff, and clk_mesh insertion of at most 315 ps. The final layout R14n meets
all of them.

.. image:: clock_tree_r14n.png

The picture is clk_q's tree of R14n in perf at SS (``make
clock-tree-picture``, drawn by ``scripts/clock_tree_picture.py`` from the
sink list of ``scripts/clock_sinks.tcl``). Each sink is shaded by its routed
late arrival, from 332.8 ps (dark blue) to 368.5 ps (dark red). The root is
the test mux at the west edge beside the clock ports, the trunk buffers run
up the two macro channels and along the south strip, and the power gates sit
among their flops.

Record of R12
-------------

R12 was rebuilt from release 1.2's commit (``make gds``, equal to its
recorded checksums) and read by ``scripts/clock_sinks.tcl`` and
``scripts/clock_summary.py`` in each mode at SS, with the modes' derates taken
off as the check does.

================================  ==============================================
item (perf, SS)                   R12
================================  ==============================================
clk_q skew, insertion             72.9 ps, 389.3 ps
earliest early arrival            316.4 ps, completion FIFO word at
                                  (162.6, 16.1) um, 7 levels, behind its gate
latest late arrival               389.3 ps, command buffer ``payload[140]`` at
                                  (147.1, 99.5) um, 8 levels, behind its gate
late less early, mean             25.2 ps
late arrivals, 1% to 99%          347 to 383 ps
sinks by level                    7: 1,390, 8: 11,195, 9: 3,208, 10: 24
early-leaf delay cells            66 cells of 26.2 ps on 1,028 paths
SRAM clock buffers                25, 34 ps each
shift delay chains                38 cells
clk_q in eff                      407.7 ps, 18 ps of it from a tree buffer on
                                  the raw clk_pb net ahead of the selector gate
clk_mesh skew, insertion          60.0 ps, 315.3 ps
scan_clk skew                     75.8 ps
================================  ==============================================

The other domains of R12, read the same way:

=====================  ==========================================  ==========================================
item (SS)              clk_mesh, perf                              scan_clk, shift (all five trees)
=====================  ==========================================  ==========================================
skew, insertion        60.0 ps, 315.3 ps                           75.8 ps, 368.4 ps
earliest early         255.3 ps, DAT out FIFO 1 ``read_gray[2]``   292.5 ps, completion FIFO word at
                       at (169.6, 171.0) um, 6 levels, no gate     (162.6, 16.1) um, 7 levels, gated
latest late            315.3 ps, DAT in header ``storage[175]``    368.4 ps, the same DAT in header flop,
                       at (107.5, 170.2) um, 7 levels, gated       through clk_mesh's tree and chain
late less early, mean  21.6 ps                                     27.3 ps
delay cells            8 SRAM clock buffers (34.3 ps)              66 early-leaf delays, 33 SRAM clock
                                                                   buffers, 38 chain cells (19.1 ps each)
=====================  ==========================================  ==========================================

clk_reg read 18.0 ps of skew and 145.6 ps of insertion over its 92 flops, 3
levels below its mux. In shift the chains on the smaller trees' scan_clk inputs
held 2 cells (42.6 ps) for clk_mesh, 10 (185.4 ps) for clk_reg and 13 (about
250 ps) for each of the selector's synchronizer trees, and brought each tree's
late median within 6 ps of clk_q's 341.4 ps.

The largest part of the skew is the gap between a pin's early and late
reading. The test mux of each domain is an OA222 with a consensus term, (tn |
s) & (t | c) & (s | c), so the clock enters on two pins. The early arrival
takes the faster arc and the late arrival the slower one, 7 ps apart at
clk_q's mux (31.6 against 38.4 ps, with 19.4 against 25.2 ps of slew), and the
difference in slew grows by 1 to 2 ps at each stage below. A path report of
R14m shows it:

::

   early:  _063185_/B2 -> Y (OA222x2_ASAP7_75t_SL)  31.6 ps   86.9 ps at the root
   late:   _063185_/C2 -> Y (OA222x2_ASAP7_75t_SL)  38.4 ps   96.8 ps at the root

The rest is the spread of the late arrivals after routing (36 ps from 1% to
99%), where the tails are gates with a small tree below them, fed from an
overloaded leaf or hung two buffers deep.

Attempts and runs
-----------------

Each row is a full layout from synthesis unless it says otherwise. Figures are
``make check-clock-tree`` at SS, perf / eff where two are given.

=====  ==================================================  ==============  ===============  ===========  ========
run    change                                              clk_q skew      clk_q insertion  clk_mesh     scan_clk
=====  ==================================================  ==============  ===============  ===========  ========
R12    release 1.2                                         72.9 / 74.0     389.3 / 407.7    60.0, 315.3  75.8
R14a   release 1.3's RTL, release 1.2's flow               67.1 / 68.3     376.6 / 398.0    55.8, 318.0  70.3
R14b   gates as leaves, last stages of at most 24 pins     106.6 / 107.7   395.8            n/a          115.4
       within 20 um, full non-default rule
R14c   every leaf fed from the net that suits its delay    not routed      middle +27 ps    n/a          n/a
trial  gates as leaves at 16 pins, no BUFx4, BUFx16f root  119.5           406.2            n/a          n/a
R14f   tree builder's tree, selector gates joined to       59.3 / 60.3     388.5 / 390.9    47.8, 295.0  62.8
       their port buffers, clock stage, east column
       fuller
R14h   as R14f, on the flow before the spare cells         58.7 / 59.4     387.5 / 388.2    46.2, 290.5  62.9
R14j   spare cells, hold repair just under 0, setup        68.3 / 69.3     385.8 / 385.5    44.1, 294.5  74.9
       margins 100 and 110 ps
R14k   chains by clock group and location                  67.8 / 68.8     384.7 / 384.6    43.3, 299.5  78.9
R14l   shift delay chains set again on routed wires        67.9 / 68.9     384.8 / 384.6    43.2, 298.6  70.8
R14m   hold margins from R14l's gap                        68.8            386.0            43.4, 298.0  71.7
R14n   AND-OR test muxes, clock path cells held, no        57.0 / 57.4     368.5 / 368.9    41.6, 275.9  56.2
       copies of the muxes, port strip at 65%
=====  ==================================================  ==============  ===============  ===========  ========

R14b, R14c and the trial after them tried to balance by construction (gates as the leaves of
their branch with short last stages, and leaves fed by arrival). Each raised
the insertion and, where routed, the skew, because the gates' copies took load
and the tree builder could no longer even out the branches behind them. A
run of the router's evening step alone on R12's routed database took its skew
from 72.8 to 63.9 ps, and that step became the clock stage of R14f. R14j's
spare flops and hold repair moved the skew back up by 9 ps, which the clock
stage did not recover, and the insertion stayed about 8 ps over its target in
every run up to R14m.

R14n came from the gap between the early and late readings. The test muxes
were remapped to AO22 cells before placement (``flow/clock_muxes.tcl``), each
reading its clock on one pin. Three trials of R14n then showed what else the
tree needed:

* With the muxes alone the tree builder copied the AND-OR muxes of clk_reg,
  clk_pa and clk_pb (seven copies), and the copies read scan_clk ahead of the
  shift delay chains: scan_clk skew 249.2 ps, with clk_pb's synchronizers 230
  ps early. clk_q itself read 55.3 ps and 352.3 ps in the clock stage's own
  figures. The tree builder now makes no copies of gates.
* Without copies the tree builder sized clk_q's mux down to an AO22x1 in RVT
  (insertion 392.4 ps), and with the muxes held through the tree the repairs
  took the selector's OR to an OR2x4 in RVT (381.8 ps, 32 ps in the OR). The
  cells of the clock path are now held from the tree builder on.
* A repair at global route with 110 ps of margin resized 13,000 cells and left
  M2 and M4 one to five tracks over, and without it the rows under the north
  pins were one track over at spots that moved between trials. The routed
  stage now mends only slack under 60 ps, and those rows take at most 65%.

On R14n the early-late gap fell to 19.8 ps on average and the late arrivals
spread over 332.8 to 368.5 ps. The first trial's tree came 10 to 18 ps
earlier than R14n's (the tree builder's estimate of 322 to 344 ps against 331
to 362 ps); its placement differs by the port strip and its tree by the copies,
and the two causes were not separated.

Structure of R14n
-----------------

===============================  ==============================================
item (perf, SS)                  R14n
===============================  ==============================================
clk_q skew, insertion            57.0 ps, 368.5 ps (eff 57.4 ps, 368.9 ps)
earliest early arrival           311.6 ps, completion FIFO word at
                                 (103.1, 52.8) um, 8 levels, behind its gate
latest late arrival              368.5 ps, ``table_base[2315]`` at
                                 (12.7, 88.4) um, 10 levels, behind its gate
late less early, mean            19.8 ps
late arrivals, 1% to 99%         336.0 to 364.8 ps
sinks by level                   7: 2,267, 8: 5,992, 9: 5,297, 10: 2,207,
                                 11: 162
late arrival, gated flops        332.8 to 368.5 ps (11,852 flops, mean 349.7)
late arrival, ungated flops      334.0 to 362.1 ps (4,048 flops, mean 346.7)
late arrival, SRAM clock pins    336.4 to 362.8 ps (25 pins, mean 345.6)
early-leaf delay cells           52 cells of 27.1 ps on 886 paths
SRAM clock buffers               25, 34.1 ps each
clk_mesh skew, insertion         41.6 ps, 275.9 ps
clk_reg, clk_pa, clk_pb skew     11.7, 7.5 and 3.6 ps
scan_clk skew                    56.2 ps
===============================  ==============================================

Targets on R14n (``make check-clock-tree``, SS):

::

   PASS clk_q insertion 368.5 ps (target 378)
   PASS clk_q skew 57.0 ps (target 64)
   PASS clk_mesh insertion 275.9 ps (target 315)
   PASS clk_mesh skew 41.6 ps (target 64)
   PASS clk_q insertion 368.9 ps (target 378)
   PASS clk_q skew 57.4 ps (target 64)
   PASS scan_clk skew 56.2 ps (target 64)

In shift on R14n the chains hold 3 cells (58.4 ps) for clk_mesh, 8 (149.7 ps)
for clk_reg and 13 (about 242 ps) for each synchronizer tree, against a clk_q
late median of 322.4 ps: clk_mesh's median is 330.1 ps, clk_reg's 313.4 ps and
the synchronizers' 322.3 and 324.8 ps.

The shift delay chains are not in the perf figures. The clock stage set them
again on the routed trees of R14n, where the medians of clk_mesh, clk_pa and
clk_pb lay 10 to 18 ps ahead of clk_q's in shift: each of these chains gained
one delay buffer and clk_reg's none. The stage's log counts buffers to remove,
so a count of -1 is one buffer added.

::

   clock eco: clk_mesh median in shift 311.7 ps against clk_q's 322.1 ps, -1 delay buffers of 18.0 ps off
   clock eco: clk_reg median in shift 313.3 ps against clk_q's 322.1 ps, 0 delay buffers of 18.2 ps off
