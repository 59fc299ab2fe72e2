Hold buffers of the signed-off layout
=====================================

The signed-off layout R8 holds 6,230 hold buffers with 507.0 um2 of cell area,
3.5% of its 14,395 um2 of standard cells. We sorted them by what they protect,
as the baseline for area and power recovery after the release. The layout was
only read. ``make hold-buffers`` times the final database at FF in perf and in
shift, and ``scripts/hold_buffers.py`` turns its tables into the figures below.

Method
------

The router's hold repair names every buffer that it inserts ``hold<N>``, and no
other instance has a name of that form. Their masters are BUFx2_ASAP7_75t_R
(4,416), BUFx4_ASAP7_75t_R (1,813) and one BUFx2_ASAP7_75t_SL. Other buffers of
the same masters (port buffers, rebuffering, the scan_en tree) carry other names
and are left out. The DEF of each layout step tells which step added a buffer,
and the counts match the step logs exactly. None was removed by a later step.

==================================  =======  ==========================
step                                buffers  log of the step
==================================  =======  ==========================
clock trees (4_cts)                 2,363    77 + 2,286 inserted
global route (5_route)              1,720    1,720 inserted
perf ECO (5_eco)                    49       49 inserted
shift ECO (5_eco_shift)             2,098    2,098 inserted
==================================  =======  ==========================

The sign-off record of the first full pass gives 6,450. That sum also counts
the 220 buffers that the repair at global route inserted inside its setup pass
(166, 7, 5 and 42 in the route log). The repair then took that pass back, as
its log says, and no DEF holds them.

The fanout of each buffer is traced to its timing endpoints over every cell arc,
so that the mode's case analysis does not change it. Each endpoint falls in one
class:

* (a) an input pin of an SRAM macro,
* (b) the SI pin of a scan flop,
* (c) a flop data pin whose fanin holds a register or port that a
  ``[[crossing]]`` of the sign-off configuration names as its source, where
  the register runs on another functional clock than the endpoint in perf (a
  port always counts) and the endpoint is inside the entry's ``to`` list if it
  has one,
* (d) any other flop data pin.

Class (c) is therefore the capture side of each crossing: the first flops of
the synchronizers, and the registers that load FIFO words or the register
port's held data in the other domain. No endpoint was an output port or a
reset pin. A buffer goes to the first class, in the order a, b, c, d, that its
fanout reaches. A chain is then counted once, with each of its buffers once,
and the column "chains" counts the buffers that no other hold buffer drives.
466 buffers (41.9 um2) reach more than one class, 419 of them an SRAM pin and
a D pin. A typical case is a register that holds its value through its own D
pin and also feeds an SRAM input (``hold11305``, from ``beat_raw[127]`` to its
own D pin and to ``wdata_in[63]`` of a DAT FIFO macro).

Results
-------

==========================  =======  ========  ============  ============  =============  ======  =====
class                       buffers  area um2  BUFx2 (RVT)   BUFx4 (RVT)   BUFx2 (SLVT)   chains  mixed
==========================  =======  ========  ============  ============  =============  ======  =====
(a) SRAM macro inputs       1,832    155.831   1,067         764           1              892     453
(b) scan shift (SI pins)    1,585    121.408   1,384         201           0              1,368   13
(c) crossings               349      27.862    266           83            0              181     0
(d) functional D pins       2,464    201.933   1,699         765           0              574     0
total                       6,230    507.034   4,416         1,813         1              3,015   466
==========================  =======  ========  ============  ============  =============  ======  =====

A BUFx2 takes 0.0729 um2 and a BUFx4 0.1021 um2, so the masters total
321.926 um2 (BUFx2, RVT), 185.035 um2 (BUFx4, RVT) and 0.073 um2 (BUFx2, SLVT).

===============  =====  =====  =====  =====
step             (a)    (b)    (c)    (d)
===============  =====  =====  =====  =====
clock trees      1,149  688    0      526
global route     627    757    0      336
perf ECO         6      43     0      0
shift ECO        50     97     349    1,602
===============  =====  =====  =====  =====

Class (d) by the clock of its endpoints in perf:

========  ====================  =======  ========
clock     input port in fanin   buffers  area um2
========  ====================  =======  ========
clk_mesh  yes                   2,310    189.453
clk_q     no                    53       4.389
clk_reg   yes                   100      8.019
clk_reg   no                    1        0.073
========  ====================  =======  ========

Every SRAM view gives the same hold requirement, 50 ps for rise and fall at
both input slews, on each data, address, mask and enable input, and none on the
clock pins. These are typical views only, which serve both corners.

==================  ======  =================  ===============
macro               hold    input pins fed     buffers of (a)
==================  ======  =================  ===============
fakeram7_256x34     50 ps   33                 77
fakeram7_64x28      50 ps   144                166
fakeram_256x128     50 ps   179                167
fakeregfile_128x64  50 ps   206                410
fakeregfile_64x64   50 ps   521                1,035
==================  ======  =================  ===============

A buffer that reaches two macro types counts under both, so the last column
sums to more than 1,832.

Hold slack at FF of the endpoints of each class that hold buffers feed, in ps:

=====  =====  =========  =====  ======  ===  =====  =====  =====  ====  ========
class  mode   endpoints  worst  median  <10  10-20  20-30  30-50  >=50  no check
=====  =====  =========  =====  ======  ===  =====  =====  =====  ====  ========
(a)    perf   1,083      +20.9  +39.3   0    0      221    587    275   0
(a)    shift  1,083      +20.9  +39.3   0    0      221    587    275   0
(b)    perf   1,378      +16.8  +28.7   0    25     832    502    16    3
(b)    shift  1,378      +16.8  +28.7   0    25     832    505    16    0
(c)    perf   523        +30.8  +59.0   0    0      0      160    363   0
(c)    shift  523        +24.7  +41.8   0    0      93     264    166   0
(d)    perf   1,397      +16.7  +63.0   0    26     23     488    860   0
(d)    shift  1,397      +3.8   +42.9   2    84     140    790    381   0
=====  =====  =========  =====  ======  ===  =====  =====  =====  ====  ========

The three SI pins with no check in perf are chain heads, whose ``scan_in``
ports have no hold check outside shift. The slack includes the delay of the
buffers themselves, so a large slack does not mean that a buffer can go.

What the figures show
---------------------

The largest group is (d) on clk_mesh, with 2,310 buffers (189.5 um2, 37% of
the hold buffer area) on the 502 registers behind the mesh inputs
(``rxdat_flit_in``, ``cmd_data_in``, ``rxsnp_flit_in``, ``rxrsp_flit_in``).
1,593 of them come from the shift ECO, where every input is timed from the mean
arrival of scan_clk with a minimum delay of 0.

In shift the D pins of the scan flops are timed although scan_en selects SI.
The kit's SDFH views carry, beside the hold checks on D that are conditioned on
``!SE``, one hold check on D without a condition, and the sign-off timing
reports the same D pins in shift (its worst path in shift ends at
``rxdat_flit_in[132]``). 1,951 of the 2,098 buffers of the shift ECO feed D pins
alone, classes (c) and (d). Whether the constraints should keep this check,
which no other mode times under scan_clk, was not looked into.

SI pins are timed in perf too, because the SDFH views also have an
unconditioned hold check on SI, so the steps before the shift ECO added 1,488
of the 1,585 buffers of (b).

In (c), 271 of the 523 endpoints have their worst hold path in shift from a
``[[crossing]]`` source, and the rest from their own domain. The registers
that hold the words of qualified crossings (``u_regs.cross_wdata``,
``cross_word``, ``cross_wr``) are on the launching side and stay in (d), with
97 buffers (7.8 um2) behind the ``reg_*`` ports. No hold buffer feeds the D pin
of a FIFO ``storage`` register.

Run
---

::

  make hold-buffers QAE_BUILD=<scratch folder> HOLD_LAYOUT_DIR=build/qae HOLD_BUFFERS_DIR=<output folder>

The run read ``build/qae/6_final.odb`` of R8, whose DEF is byte for byte the
one that the last whole sign-off run read (sha256 ``08f6438eef635c89...``), and
the step DEFs beside it. It ran on commit d19d601 with the script, its
post-processor and the make rule added, and took 29 s, two timer sessions of
about 9 s each with 4 threads and 1.2 GB at most. The timer reported the worst
hold at FF as +15.4 ps in perf and +3.8 ps in shift, against +13.9 ps and
+5.1 ps in the sign-off record.

Not checked
-----------

* The repair does not record which endpoint a buffer was inserted for. The
  class comes from the fanout, so a buffer ahead of a decoder or a wide mux
  counts for every endpoint behind it (up to 740), and the mixed buffers would
  move with another order of the classes.
* The three corner SPEFs of the sign-off run are one extraction, byte for byte
  the same, so each session extracted the routed layout itself with the kit's
  rules and the router's extractor. Against the FF timing of the sign-off run
  at the same endpoints, the session's hold slack differs by -12.0 to +6.5 ps
  in perf (mean +0.9 ps) and by -18.9 to +6.2 ps in shift (mean +0.1 ps), and
  971 of 4,378 endpoints in perf and 588 of 4,381 in shift differ by more than
  3 ps. The bins of the slack table are this session's, not sign-off's.
  Sign-off also reads its own copy of the sequential Liberty views, which was
  not compared.
* Only FF was timed, and only perf and shift. The sign-off record gives eff the
  same hold as perf at every corner.
* Power was not estimated. The table gives cell area only.
* No buffer was removed or resized, and no layout without them was timed.
* A macro's clock is taken from its first clock pin, which matters only for
  the DAT FIFO macros with their two clocks.

Release 1.4 (R14n)
------------------

R14n carries 3,630 hold buffers with 301.5 um2 of cell area, against 4,716
(381.7 um2) in R12, classified by ``make hold-buffers`` on R14n's final
database in the same way as above.

==========================  =============  =============  =============
class                       R12 buffers    R14n buffers   R14n area um2
==========================  =============  =============  =============
(a) SRAM macro inputs       1,707          1,612          135.477
(b) scan shift (SI pins)    626            29             2.347
(c) crossings               342            94             7.407
(d) functional D pins       2,041          1,895          156.283
total                       4,716          3,630          301.514
==========================  =============  =============  =============

===========  ====  ===  ===  =====  =====
step         (a)   (b)  (c)  (d)    total
===========  ====  ===  ===  =====  =====
4_cts        1290  2    1    159    1452
5_route      317   17   0    371    705
5_clock      0     0    0    0      0
5_eco        0     0    0    0      0
5_eco_shift  4     10   93   1365   1472
later        1     0    0    0      1
===========  ====  ===  ===  =====  =====

The one buffer of "later" is the delay buffer that the final step gives an
SRAM input left under 6 ps. The mesh inputs in shift are still the largest
group: 1,599 of class (d) on clk_mesh have a port in their fanin, nearly all
from the shift round, as in R8 and R12.

Three changes brought the count down. Each repair runs just under 0 and takes
its margin as extra hold uncertainty (plan, Hold and setup), so an end that
meets hold narrowly is not padded. The margins come from this layout's own
gap between the flow's extracted hold and sign-off's at the endpoints that
sign-off read under 15 ps on R14l (``scripts/hold_gap.py``: flops +2.7 ps at
most, scan inputs +1.6, SRAM data inputs +4.5, command port registers in shift
+4.9), so the routed rounds keep 3 ps, SRAM inputs 6 ps and the input ports in
the shift round 5.5 ps. The AND-OR test muxes of R14n then took 5.7 ps off the
early-late gap of every clk_q pin (``runs/clock_tree.rst``), which the hold
checks between flops of one tree carry as pessimism.

====================================  =====  =====  =====  =====
run                                   R14j   R14l   R14m   R14n
====================================  =====  =====  =====  =====
hold buffers                          4,713  4,044  4,014  3,630
worst hold at sign-off, FF (ps)       +5.65  +3.08  n/a    +1.42
====================================  =====  =====  =====  =====

R14m was not signed off on its own. The sign-off figures are ``signoff run
--only slack,electrical`` on each layout, the worst over modes and corners.

Release 1.6 (R16d)
------------------

R16d, the 900 MHz layout, carries 3,446 hold buffers with 296.6 um2 of cell
area, under R14n's 3,630, classified by ``make hold-buffers`` on R16d's final
database.

==========================  =============  =============  =============
class                       R14n buffers   R16d buffers   R16d area um2
==========================  =============  =============  =============
(a) SRAM macro inputs       1,612          1,751          148.264
(b) scan shift (SI pins)    29             16             1.371
(c) crossings               94             76             5.686
(d) functional D pins       1,895          1,603          141.295
total                       3,630          3,446          296.616
==========================  =============  =============  =============

===========  ====  ===  ===  =====  =====
step         (a)   (b)  (c)  (d)    total
===========  ====  ===  ===  =====  =====
4_cts        1499  1    1    117    1618
5_route      249   5    0    266    520
5_clock      0     0    0    0      0
5_eco        3     0    0    0      3
5_eco_shift  0     10   75   1220   1305
===========  ====  ===  ===  =====  =====

The SRAM inputs take 139 more than on R14n, all in the tree stage (1,499
against 1,290), and every SRAM input keeps the Liberty view's 50 ps hold
requirement. The layout has more SLVT cells (7.1% against 4.7%), but which of
them sit on the short paths into the macros was not traced. The SRAM clocks
stay at the flops' median, so no SRAM clock was moved earlier to take these
buffers back (plan, section Faster speed grade). The functional D pins take
292 fewer, mostly at the mesh inputs in the shift round.
