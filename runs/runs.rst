Runs of level qae
=================

One row for each layout run that decided something. Slack is the worst of the
perf mode at SS unless the row says otherwise, from the flow's own report at
the stage named, or from the sign-off command where the row says so. Overflow
is the global router's count of tracks over capacity, at placement for R1 to
R3 and before detailed routing from R5 on.
DRC is the router's count after its last pass. Area is the standard-cell area,
macros aside.

====  ===============================  ===========  =========  ==========  =========  ========  =====  ==========
run   netlist and change               stage        WNS (ps)   TNS (ps)    hold (ps)  overflow  DRC    area (um2)
====  ===============================  ===========  =========  ==========  =========  ========  =====  ==========
R1    early core snapshot              placement    -1,019     -721,660    n/a        0.2%      n/a    n/a
R2    CMD_DEPTH 16                     placement    +51        0           n/a        662       n/a    n/a
R3    CMD_DEPTH 8                      placement    +32        0           n/a        957       n/a    n/a
R4    first route, tags abutted        ECO          0          0           0          n/a       12     n/a
R5    tags a halo apart                sign-off     +57.0      0           -77.7      923       0      14,243
R6    port buffers, shift-mode ECO     sign-off     +67.6      0           +2.9       998       0      n/a
R7    clock port buffers, scan_en      sign-off     +23.7      0           +12.1      n/a       0      14,656
R8    no overflow, 2 um M8/M9 straps   sign-off     +73.9      0           +5.1       0         0      14,395
R9    clock gates, trees through them  sign-off     +55.2      0           -6.9       0         0      12,444
R10   packed arrays, SRAM clock feed   sign-off     +101.5     0           +8.3       0         0      12,659
R11   outline at 56%, chains in tree   sign-off     +103.3     0           +1.0       0         0      n/a
      order, routed hold margin -0.1
R12   hold margins from R11's          sign-off     +102.4     0           +6.2       0         0      12,404
      sign-off (3.5 ps, SRAM 6 ps)
R13   functional ECO on R12, at        sign-off     +60.0      0           +7.3       n/a       0      12,701
      most three new sinks a clock
      leaf
      (``runs/eco.rst``)
R14j  release 1.3's RTL from           sign-off     +114.3     0           +5.65      0         0      12,505
      synthesis, spare cells, hold
      repair under 0, setup margins
      100 and 110 ps
R14l  shift delay chains set again     sign-off     +159.6     0           +3.08      0         0      12,480
      on routed wires
R14m  hold margins from R14l's gap     ECO          +154.8     0           +2.1       0         0      12,488
R14n  AND-OR test muxes, clock path    sign-off     +137.1     0           +1.42      0         0      12,350
      held, route repair under 60
      ps, port strip at 65%
R15   metal-only ECO on R14n, one      sign-off     +137.1     0           +1.42      n/a       0      12,350
      spare AND2, four nets on M2-M3
R16a  release 1.5's RTL from           sign-off     +104.3     0           +0.5       0         0      n/a
      synthesis at 1.111 ns
R16b  SLVT swap before the repair      ECO          +102.0     0           +2.0       0         0      n/a
      after the tree, 1.111 ns
R16c  SLVT swap after that repair,     ECO          +108.4     0           +6.3       0         0      n/a
      1.111 ns
R16d  late SRAM clock pins fed again   sign-off     +102.1     0           +0.45      0         0      12,399
      on the routed trees, 1.111 ns
R17a  release 1.7's mends, clock       ECO          +77.8      0           +6.5       0         0      n/a
      stage's mux guard lifted to
      shorten a chain
R17b  the flush waits for CompAcks      ECO          +111.2     0           -1.7       0         0      n/a
      only, 1.111 ns
R17c  a second shift pass on the        sign-off     +121.7     0           +2.6       0         0      12,501
      routed wires, 1.111 ns
====  ===============================  ===========  =========  ==========  =========  ========  =====  ==========

R1 to R3 are recorded in the first placement record, R4 to R8 in the record
of the first full pass, and the sign-off of R8 in its own record. In R4 the
ECO's slack was read on placement estimates, because the extracted wires never
reached the timer (found in R5), so its zeros are not comparable with the later
rows. R6 ran only the slack and electrical checks of the sign-off command, R5,
R7 and R8 ran it whole. From R5 on the hold figures are
the worst over all modes and corners, and the R5 miss is in scan shift. The
global route of R7 was not recorded. R8 is the layout that passed sign-off. The
release 1.0 run rebuilt R8 from a clean checkout of d0f6d9c, with the same DEF
byte for byte, and passed the sign-off with its release bars. R9 and R10 are the
gated layouts of release 1.1, recorded in the clock gating record; R9 missed
shift-mode hold at input ports and three other checks, and R10 passed every
check but the record of figures, which release 1.0 had set. R11 and R12 are the
layouts of release 1.2 in the outline at 56%, recorded in the outline record
(``runs/outline.rst``) with the runs between them. R11's sign-off was stopped
after its timing, power, drop, DRC and mutant checks had passed, once its hold
figures had given the margins of R12. R13 is release 1.3's ECO layout, built
from R12's final database by the ECO stages, with no global route of its own;
its earlier attempts are rows of the ECO record.
R14j to R14n are layouts of release 1.4, built again from synthesis on R12's
outline (``runs/respin.rst``, and ``runs/clock_tree.rst`` for the clock runs
between them). Their sign-off rows ran only the slack and electrical checks,
except R14n, which the release run signed off whole. R14m's figures are the
flow's, after its shift round. R15 is release 1.5's layout, R14n with one
spare AND2 connected and four nets routed again, and has no global route of
its own (``runs/eco_metal.rst``).
R16a to R16d are layouts of release 1.6 with clk_pa and clk_q in perf at
1.111 ns, built again from synthesis on release 1.5's outline
(``runs/speed_grade.rst``). Their slack is at 1.111 ns. R16a's sign-off row ran
only the slack and electrical checks, and R16b's and R16c's figures are the
flow's, from the perf round. R16d is the release layout, signed off whole.
R17a to R17c are layouts of release 1.7, with the RTL mends of eight port
faults, built again from synthesis on release 1.6's outline
(``runs/port_faults.rst``). R17a's and R17b's figures are the flow's from the
perf round, R17b's hold its shift round's at FF without the ports' margin, and
R17c was signed off with every group but the constraint audit, which the
release run adds.
