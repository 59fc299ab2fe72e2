Notchback-QAE integration notes
===============================

Notchback-QAE is a flat hard block, one for each 16-core cluster, eight on the
SoC. It faces the cluster's mesh stop with its north edge, which carries the
command, completion and CHI ports. The west edge takes the clocks, the resets,
the clock select from the power controller, the register port from system
control and the scan ports. The east and south edges have no pins. Ports,
formats and port timing are given in the Notchback-QAE interface specification.
The die is 177.174 by 177.390 um (31,429 um2), with the core 2.16 um inside
each edge.

Release 1.7 is the 900 MHz part: clk_pa may run at up to 900 MHz, and the
same block runs at 800 MHz as before. It replaces release 1.6 in the SoC's
slot as it is. Its outline, pins, pin order, pin layers and supply straps are
release 1.5's and 1.6's, but the block inside them is a new layout (R17c),
built again from synthesis with the RTL mends of release 1.7. The netlist, the
SPEF, the GDS and the timing and power views are therefore new. The Liberty
views of each mode and corner must be taken from release 1.7, and they are
timed with clk_pa at 1.111 ns. A faster part closed at 1.111 ns also meets its
timing at 1.25 ns, since only setup depends on clk_pa's period. The figures
below are release 1.7's (R17c) unless they name an earlier layout.

The LEF abstract of R17c is equal to R16d's, and R16d's to R15's, in their outline (177.174 by
177.390 um) and in every pin's name, direction, use, layer and shapes, for the
1,162 signal pins and for the two supply pins with their 34 shapes
(``scripts/lef_compare.py``). Their obstructions lie on the same layers (M1 to
M9 and the kit's LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP), but the shapes on
them differ, because each layout was placed and routed again, so the files are
not byte-equal. For the top, the slot, the pins and the blocked layers stay as
they were. A top that routed through gaps between the obstruction shapes of an
earlier release on M1 to M7 must check those wires again with release 1.7's
LEF, since the shapes have moved.

Release 1.5 replaced release 1.4 as it was, with the same base layers. It is
a metal-only change of layout R14n: one spare AND2 now clears
``STATUS.flush_done`` during a core reset, and only the masks of M1, V1, M2,
V2 and M3 change. Cells, fill, taps, V3 and every layer above it, the pins,
the outline and the supply straps are R14n's, so the LEF abstract is release
1.4's.

Release 1.4 replaced release 1.3 as it was. Its outline, pin positions and
order, pin layers, supply straps and bump plan are release 1.3's (and release
1.2's): the abstracts of both layouts are equal in their outline and in every
pin's name, direction, layer and shapes. What changed inside was the clock
structure, the spare cells and the placement.


Clocks
------

============  =========  ====================================================
clock         frequency  source
============  =========  ====================================================
``clk_pa``    900 MHz    performance PLL; up to 900 MHz, 800 MHz in the
                         slower part
``clk_pb``    400 MHz    always-on fabric PLL, must run whenever the block is
                         powered
``clk_mesh``  1 GHz      mesh stop clock
``clk_reg``   100 MHz    system control clock
``scan_clk``  100 MHz    tester, used only with ``test_mode`` at 1
============  =========  ====================================================

All of them are asynchronous to each other. The core clock clk_q is made inside
the block by a glitch-free selector from clk_pa or clk_pb, and it never leaves
the block. No functional port is timed on it.

The power controller drives ``clk_sel`` (0 for clk_pa, 1 for clk_pb) and reads
``clk_sel_ack``, which is 1 while clk_pb drives clk_q. The selector needs edges
of the old clock to let go of it. So before the performance PLL is powered down,
``clk_sel`` must be set to 1 and clk_pa must keep running until ``clk_sel_ack``
reads 1. A switch back to clk_pa may start only once clk_pa runs again at its
frequency. ``clk_sel`` should change again only after ``clk_sel_ack`` has
followed the last change. A switch takes at most 8 clk_pb cycles.
``clk_sel_ack`` changes on clk_pb, so the power controller must synchronize it.


Resets
------

Every reset is asynchronous and active low, and the block synchronizes it in
each clock that it resets. A reset must be asserted for at least four cycles of
each of those clocks, with the clocks running.

==============  =======================================  ====================  ===================
reset           what it resets                           synchronized in       shortest assertion
==============  =======================================  ====================  ===================
``rst_por_n``   the clock selector, at power-on only     clk_pa, clk_pb        10 ns
``rst_q_n``     the operation side (core reset)          clk_q, clk_mesh       4 clk_q cycles
``rst_mesh_n``  the mesh side and the link to the home   clk_mesh, clk_q       4 clk_q cycles
                node (link reset)
``rst_reg_n``   the register port                        clk_reg               40 ns
==============  =======================================  ====================  ===================

``rst_q_n`` reaches clk_mesh only through the command and completion FIFOs,
which are reset while either ``rst_q_n`` or ``rst_mesh_n`` is asserted. A
clk_q cycle is 1.111 ns in ``perf`` and 2.5 ns in ``eff``, so four of them
take 4.444 ns in ``perf`` (5 ns in the 800 MHz part, clk_q 1.25 ns) and 10 ns
in ``eff``.

At power-on the block is brought up as follows:

1. Assert all four resets, hold ``test_mode`` and ``scan_en`` at 0 and
   ``clk_sel`` steady, and start clk_pa, clk_pb, clk_mesh and clk_reg.
2. Once clk_pa and clk_pb run, keep ``rst_por_n`` asserted for at least 10 ns
   more and then release it. clk_q starts a few cycles of the selected source
   later. Both selector sides leave reset with their synchronizers at 0, which
   enables the clk_pa side first. With ``clk_sel`` at 1, clk_q therefore runs a
   few clk_pa cycles before the selector moves it to clk_pb, so clk_pa must run
   at this release whatever ``clk_sel`` is. ``clk_sel_ack`` equal to
   ``clk_sel`` shows that the selection has settled.
3. Keep ``rst_q_n`` and ``rst_mesh_n`` asserted until at least four clk_q
   cycles after the release of ``rst_por_n``, and ``rst_reg_n`` for at least
   40 ns with clk_reg running. Then release the three in any order.
4. Software waits for ``STATUS.core_ready`` and ``STATUS.link_ready``, sets up
   ``NODE``, ``WINDOW``, ``HOLD``, ``POLL`` and the queues (``QBASE`` and
   ``QCFG`` of each), and sets ``CTRL.enable``. ``cmd_ready`` rises by itself
   once the mesh side, the core and the engine are out of reset and the flush
   after the core reset has finished. The block grants its CHI receive credits
   once the mesh side and the engine are out of reset.

Each reset can also be used alone. The mesh stop and software must plan for what
each one loses:

* A core reset loses every command outstanding in the block, and none of them
  will complete. The block writes back its lines by itself before it opens the
  command port again, and software must set the queues up again. ``WINDOW``,
  ``HOLD`` and ``NODE`` keep their values.
* A mesh reset drops every line the block owns without writing it back. The
  mesh stop must drop its link credits for the block whenever ``rst_mesh_n`` is
  asserted. The home node and the mesh stop must be reset with the block, or
  the link must be quiet (no CHI transaction or snoop of the block open), since
  a CompData or snoop that arrives after the reset finds no state that expects
  it. The message model allows a link reset only on a quiet link.
* A register reset loses the access in progress.

A planned mesh reset must follow a flush, or the items in the owned lines are
lost:

1. Stop sending commands and wait for their completions. Blocking dequeues that
   are parked may stay outstanding.
2. Write 0 to ``CTRL.enable``, so that no wake-up fetches a line again.
3. Write 1 to ``CTRL.flush`` and wait until ``STATUS.flush_done`` reads 1. By
   then every line has been written back or evicted, and every CopyBackWrData
   and CompAck has left the block, so the block has nothing of its own open on
   the link. The home must have no snoop of the block open by then.
4. Assert ``rst_mesh_n``, release it, and write 1 to ``CTRL.enable``.

The queues then carry on with their counters kept, and parked dequeuers stay
parked. ``WINDOW``, ``HOLD`` and ``NODE`` keep their values through a mesh reset
alone, so software does not write them again. After an unplanned mesh reset,
the rings whose lines were held must be set up again, while the buffered
commands and the other queues go on through the home node and window that
``NODE`` and ``WINDOW`` hold.


Layers and pins
---------------

Signals use M1 to M7, and M8 and M9 carry the block's power mesh, so no chip
routing can cross the block. The north edge carries 1,054 pins on M5 and M7,
in the mesh stop's order, and the west edge 108 pins on M4 and M6. The block
should be placed with its north edge towards the mesh stop, so that the
north-edge wires stay short enough for the port budgets.

The north pins are spread evenly over two spans. The command, completion, REQ,
RSP and SNP pins take the edge from the west end of the core to the column of
banks and DAT FIFOs, and the 598 DAT pins take the part above that column, so
the DAT pins sit closer together. The west pins run down from the middle of the
edge at a pitch of 0.576 um, with the clocks at the top, so that the clock
roots sit near the middle of the edge. Every pin lies on a routing track of its
layer, so the spacing of two neighbours varies a little around the mean pitch
of the tables.

The tables below are generated from the final DEF by ``scripts/edge_pins.py``
(``make pin-tables``), which rewrites the part between its two comment lines.
Positions are pin centres in um from the south-west corner of the die, and the
pitch is the mean over a bus. Each pin reaches into the die from its edge by
the depth given in the last table.

.. edge pin tables, generated by scripts/edge_pins.py (make pin-tables) from the final DEF

North edge, from west to east (1,054 pins, x in um):

=========================  ======  ====  ======  ========  ========  ==========
port                       dir     pins  layers  west end  east end  pitch (um)
=========================  ======  ====  ======  ========  ========  ==========
``cmd_valid``              input   1     M5      2.268
``cmd_ready``              output  1     M7      2.448
``cmd_data[127:0]``        input   128   M5, M7  2.604     24.272    0.1706
``cpl_valid``              output  1     M5      24.444
``cpl_ready``              input   1     M7      24.592
``cpl_data[95:0]``         output  96    M5, M7  24.780    41.040    0.1712
``chi_txreq_flitv``        output  1     M5      41.196
``chi_txreq_flit[79:0]``   output  80    M5, M7  41.360    54.876    0.1711
``chi_txreq_lcrdv``        input   1     M7      55.056
``chi_rxrsp_flitv``        input   1     M5      55.212
``chi_rxrsp_flit[38:0]``   input   39    M5, M7  55.376    61.840    0.1701
``chi_rxrsp_lcrdv``        output  1     M5      62.028
``chi_txrsp_flitv``        output  1     M7      62.224
``chi_txrsp_flit[38:0]``   output  39    M5, M7  62.364    68.844    0.1705
``chi_txrsp_lcrdv``        input   1     M7      69.008
``chi_rxsnp_flitv``        input   1     M5      69.228
``chi_rxsnp_flit[61:0]``   input   62    M5, M7  69.392    79.788    0.1704
``chi_rxsnp_lcrdv``        output  1     M7      79.952
``chi_rxdat_flitv``        input   1     M5      80.124
``chi_rxdat_flit[296:0]``  input   297   M5, M7  80.272    127.312   0.1589
``chi_rxdat_lcrdv``        output  1     M5      127.452
``chi_txdat_flitv``        output  1     M7      127.632
``chi_txdat_flit[296:0]``  output  297   M5, M7  127.788   174.780   0.1588
``chi_txdat_lcrdv``        input   1     M7      174.928
=========================  ======  ====  ======  ========  ========  ==========

West edge, from south to north (108 pins, y in um):

===================  ======  ====  ======  =========  =========  ==========
port                 dir     pins  layers  south end  north end  pitch (um)
===================  ======  ====  ======  =========  =========  ==========
``scan_out[7:0]``    output  8     M4, M6  27.088     31.116     0.5754
``scan_in[7:0]``     input   8     M4, M6  31.696     35.724     0.5754
``scan_en``          input   1     M6      36.304
``test_mode``        input   1     M4      36.876
``scan_clk``         input   1     M6      37.456
``reg_rdata[31:0]``  output  32    M4, M6  38.028     55.888     0.5761
``reg_ack``          output  1     M4      56.460
``reg_wdata[31:0]``  input   32    M4, M6  57.040     74.892     0.5759
``reg_addr[11:0]``   input   12    M4, M6  75.472     81.804     0.5756
``reg_wr``           input   1     M6      82.384
``reg_req``          input   1     M4      82.956
``rst_q_n``          input   1     M6      83.536
``rst_reg_n``        input   1     M4      84.108
``clk_reg``          input   1     M6      84.688
``rst_mesh_n``       input   1     M4      85.260
``clk_mesh``         input   1     M6      85.840
``rst_por_n``        input   1     M4      86.412
``clk_sel_ack``      output  1     M6      86.992
``clk_sel``          input   1     M4      87.564
``clk_pb``           input   1     M6      88.144
``clk_pa``           input   1     M4      88.716
===================  ======  ====  ======  =========  =========  ==========

Pin shapes:

=====  =====  ====  ==================  =========================
edge   layer  pins  width x depth (um)  closest on the layer (um)
=====  =====  ====  ==================  =========================
north  M5     527   0.024 x 0.084       0.288
north  M7     527   0.032 x 0.070       0.256
west   M4     54    0.024 x 0.084       1.152
west   M6     54    0.032 x 0.070       1.152
=====  =====  ====  ==================  =========================

Bit 0 of each bus is its westmost pin on the north edge and its northmost pin on the west edge.
Along the north edge the pins alternate between M5 and M7.
Along the west edge the pins alternate between M4 and M6.

.. end of the generated edge pin tables


Port timing
-----------

The port budgets are those of the Notchback-QAE interface specification,
section Port timing, and the hand-off SDC of each mode applies them. The
constraints drive every input with a BUFx4_ASAP7_75t_L and load every output
with 10 fF.

========================  ========  =========================  =========================
ports                     clock     input, after the edge      output, before the edge
========================  ========  =========================  =========================
``cmd_*``, ``cpl_*``,     clk_mesh  450 ps max, 40 ps min      500 ps max, 0 min
``chi_*``
``reg_*``                 clk_reg   5.5 ns max, 0 min          5.5 ns max, 0 min
other ports in ``shift``  scan_clk  4 ns max, 0 min            4 ns max, 0 min
========================  ========  =========================  =========================

In ``shift`` the clocks, the resets, ``clk_sel`` and ``test_mode`` carry no port
delay. ``scan_en`` has the scan ports' 4 ns, since it also reaches the test
pins of the block's 853 power clock gates, and the mode times shift and capture.

An input delay is the time after the launching edge at which the data reaches
the pin, and an output delay the time that the outside needs before the
capturing edge. Both count from the mean arrival of the clock at the block's
own registers, not from the clock pin. The project's constraints pick as
reference pin (``-reference_pin``) the register clock pin nearest the mean
latency of all registers of that clock, with the SRAM macros and clock gates
left out, at each corner. The hand-off gives one SDC for each mode and corner
(``qae_perf_ss.sdc`` and so on), each naming the reference registers of its
own corner. One file for every corner would be up to 2 ps off at one of them,
because in the gated trees the register nearest the mean at SS is not the one
nearest it at FF. The reference needs
propagated clocks, which the hand-off SDC sets.

On clk_mesh, with 30 ps of setup uncertainty, the block keeps 1,000 - 450 - 30
= 520 ps from an input pin to its register, less the register's setup, and
1,000 - 500 - 30 = 470 ps from a register's clock to its output pin. The top
must launch and capture with the clock as the block's registers see it. On
R17c at SS the clk_mesh registers see the clock 259.6 to 296.3 ps after the pin
(36.7 ps of skew), and the clk_reg registers 124.4 to 135.0 ps after it
(10.6 ps). At FF the same ranges are 161.7 to 182.9 ps and 72.8 to 79.4 ps
(``make check-clock-tree``, ``perf``).

The asynchronous ports and the scan ports outside ``shift`` have plain bounds
between the pin and the flop behind or before it, with clock latency ignored and
no hold check:

=======================================================  =========================================
path                                                     maximum delay
=======================================================  =========================================
``clk_sel``, ``rst_por_n`` into clk_pa                   1,111 ps
``clk_sel``, ``rst_por_n`` into clk_pb                   2,500 ps
``rst_q_n``, ``rst_mesh_n`` into clk_q                   1,111 ps in ``perf``, 2,500 ps in ``eff``
``rst_q_n``, ``rst_mesh_n`` into clk_mesh                1,000 ps
``rst_reg_n`` into clk_reg                               10,000 ps
to ``clk_sel_ack``                                       2,500 ps
from ``scan_in`` and to ``scan_out``, outside ``shift``  4,000 ps
``clk_sel`` and the resets into scan_clk, in ``shift``   10,000 ps
=======================================================  =========================================

The bounds into clk_pa, and into clk_q in ``perf``, are one clk_pa period,
1,111 ps at 900 MHz. The 800 MHz part needs only 1,250 ps, which the same
layout meets.


Power
-----

The block has one supply pair and no power domains. Its supply pins are the M9
straps of ``VDD`` and ``VSS``, which run north to south, 2 um wide, with the
straps of each rail 10.08 um apart. The static IR figures of the block assume
that the chip feeds it from bumps on a square grid of each rail:

=================  ==================================  ==================================
item               ``VDD``                             ``VSS``
=================  ==================================  ==================================
bump pitch         40 um in x and y                    40 um in x and y
bump centres, x    8.587 + 40i um, i = 0 to 4          28.587 + 40i um, i = 0 to 3
bump centres, y    8.695 + 40j um, j = 0 to 4          28.695 + 40j um, j = 0 to 3
bumps              25                                  16
feed points        252                                 192
=================  ==================================  ==================================

The ``VDD`` grid is centred on the die, and the ``VSS`` grid is offset from it
by half a pitch in x and y. Only bumps whose centre lies on the die are counted.
Each bump has a 20 um pad and enters the block at the two M9 straps of its rail
that lie under the pad, at six points 4 um apart along each strap, which makes
12 feed points a bump. The analysis holds every feed point at the supply.
``scripts/power_sources.py`` (``make power-sources``) writes these points from
the M9 straps of the DEF. A different bump plan needs a new IR run of the block.

In the sign-off of R17c the static analysis ran at the workload's power in
``perf`` at TT with clk_pa at 900 MHz, 147.8 mW, with the supply at 0.7 V. The
SRAM power in it rests on the macros' typical-only views, so the figures are
estimates.

======  ============  ========  ==============================================
rail    worst drop    of 0.7 V  where
======  ============  ========  ==============================================
VDD     15.4 mV       2.19%     tag SRAM ``u_core.u_own.g_tag[1]``
VSS     14.1 mV       2.01%     tag SRAM ``u_core.u_own.g_tag[3]``
======  ============  ========  ==============================================

The sign-off command adds the specification's SRAM power to each macro on top
of the power of its Liberty view, so the 147.8 mW above count the SRAMs twice
and bound the drop from above. The hand-off reports repeat the analysis for
each mode with its own activity from a simulation of the final netlist, the
SRAMs at the specification's power alone, and the same feed points:

=======  =====================  ==========  =================  =================
mode     activity               power       ``VDD`` drop       ``VSS`` drop
=======  =====================  ==========  =================  =================
perf     workload, clk_q        63.3 mW     6.07 mV (0.96%)    4.31 mV (0.68%)
         at 900 MHz
eff      workload, clk_q        57.1 mW     4.73 mV (0.75%)    4.17 mV (0.66%)
         at 400 MHz
shift    every chain shifting   57.0 mW     4.71 mV (0.75%)    4.19 mV (0.66%)
         at 100 MHz
=======  =====================  ==========  =================  =================

The percentages are of 0.63 V. The worst points lie at SRAM clock buffers,
one beside the DAT FIFOs on ``VDD`` in ``perf`` and ``eff`` and one beside
the sequence SRAMs on ``VSS`` in ``perf``, and at the tag SRAM ``g_tag[3]`` on
``VSS`` in ``eff``. The clock buffers switch every clk_q cycle, so ``perf``
reads 1.3 mV more on ``VDD`` than the slower modes.

The specification allows a static drop of 3% on each rail. The block's own
drop from the feed points takes 2.19% of it on ``VDD`` and 2.01% on ``VSS`` as
the sign-off counts it, and under 1% on each rail with the specified SRAM
power. No document gives a budget for the drop in the package and in the
chip's grid above the bumps. That drop adds to the block's figures.


Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, each within one
clock domain. With ``test_mode`` at 1, scan_clk drives every domain through the
block's test muxes and the reset synchronizers' clears are held off. From
release 1.4 each test mux is an AND-OR cell that reads each clock once, so a
change of ``test_mode`` while both its clocks are high can pass a low pulse
of about one gate delay into every tree. ``test_mode`` must therefore change
only while scan_clk and the functional clocks are low or stopped, or while
``rst_por_n`` is asserted, and the block must go through the power-on
sequence under Resets after it leaves test mode. The kit's
scan flop has only an inverted output, so the value shifted in is inverted at
every stage of a chain, and patterns must allow for that. The reset
synchronizers and the clock selector are not on the chains.

From release 1.1, 14,683 of the 19,401 flops sit behind clock gates, whose
test pin takes ``scan_en``. While ``scan_en`` is 1 every gate passes scan_clk,
so every chain shifts. During capture (``scan_en`` at 0) a gated flop takes a
clock edge only where its functional enable is 1, as in operation, so an ATPG
tool must model the gates as the kit's ICG cells.


Hand-off views
--------------

``make handoff`` writes the views of the routed block into
``build/qae/handoff``. A view is written again only when the content of one of
its inputs changes. The file ``manifest.sha256`` lists every view with its
SHA-256 checksum, in the form that ``sha256sum -c`` reads.

=========  ==========================  =============================================  =================
view       file                        how it is made                                 corner
=========  ==========================  =============================================  =================
GDS        ``qae.gds``                 copy of the final GDS                          none
netlist    ``qae.v``                   copy of the final netlist                      none
DEF        ``qae.def``                 copy of the final DEF                          none
LEF        ``qae.lef``                 abstract of the routed block                   none
SPEF       ``qae.spef``                extraction from the final DEF with the kit's   one rule set
                                       RC rules and via resistances
SDC        ``qae_perf_ss.sdc``,        constraints of each mode as the timer          SS, TT, FF, one
           ``qae_perf_tt.sdc``,        resolves them on the routed block at one       file each
           ``qae_perf_ff.sdc``, and    corner
           the same for eff, shift
Liberty    ``qae_perf_slow.lib``,      timing model of each mode from its SS          SS, 0.63 V, 100 C
           ``qae_eff_slow.lib``,       hand-off SDC without ``set_driving_cell``
           ``qae_shift_slow.lib``
Liberty    ``qae_perf_fast.lib``,      as above, from the FF hand-off SDC             FF, 0.77 V, 0 C
           ``qae_eff_fast.lib``,
           ``qae_shift_fast.lib``
reports    ``reports/timing_*.rpt``,   timing of each mode at each corner, its        SS, TT, FF
           ``reports/sdc_check.rpt``   summary, and the check of the SDC views
reports    ``reports/power_*.rpt``,    power and static drop of each mode with its    TT, 0.7 V
           ``reports/ir_*.rpt``        own activity, and their summary
=========  ==========================  =============================================  =================

The kit has no layout for the SRAM macros, so the GDS holds them as empty
cells, and the chip's stream must merge their layouts. The netlist leaves out
fill and tap cells. The LEF has the signal pins on the north and west edges as
given under Layers and pins, the supply pins ``VDD`` and ``VSS`` as the block's
M9 straps, and obstructions on M1 to M9 and on the kit's Vt layers.

Each hand-off SDC is plain SDC for the flat netlist ``qae.v`` and sources no
other file. It holds the clocks, clk_q as a generated clock on the selector's
OR output ``u_clk_sel.u_or/Y``, case analysis, derates, uncertainty,
exceptions with their reasons, loads, drivers and every port delay as a
number, counted from the reference registers named under Port timing. Port
slacks read with it can therefore differ from the sign-off figures by up to
0.6 ps, while paths inside the block read the same. ``make handoff`` checks
each SDC with OpenSTA on ``qae.v`` and ``qae.spef`` at SS and FF. Any warning
while the file is read fails the check, and the worst slack of every clock
group and port group must lie within 1 ps of the project's constraints on the
layout.

The SPEF carries the same parasitics as the sign-off run of R17c. The timing
reports give, for each mode at SS, TT and FF, the worst setup and hold slack
of each clock group, the worst input and output port of each interface, and
the worst path of each group. Their figures match the sign-off of R17c.

The Liberty views are written one mode and one corner at a time, because with
both corners loaded the fast view gets the slow corner's clock-to-output,
which would hide hold misses at the top. The ``set_driving_cell`` lines are
left out, since the model would otherwise count the port driver into every
arc, while the top drives the pins with its own cells. The ``eff`` views
differ from the ``perf`` views where clk_q reaches the ports, because its
clock tree hangs on clk_pb instead of clk_pa, and the bounds of ``rst_q_n``
and ``rst_mesh_n`` relate to clk_pb. The ``shift`` views time every port on
scan_clk at 100 MHz. Times are in ps and capacitances in fF, as in the SDC,
while the SPEF is in ns and pF.

The timing model leaves out path exceptions with ``-to`` or ``-through``. The
bounds on ``clk_sel_ack`` and ``scan_out`` are therefore not in the Liberty
views, and the top must apply them from the SDC. The SRAM timing inside the
Liberty views rests on typical-only macro views with a 10% derate, so those
figures are estimates.

On R17c, the worst hold slack at FF of a path that starts and ends inside the
block is 6.9 ps in ``perf`` and ``eff``, into a data input of slot bank 2
(``wd_in[51]``), and 2.6 ps in ``shift``, into the register port's access
register (``u_regs.access_wdata[17]``) from its held request, since in
``shift`` scan_clk also times the crossings (hand-off timing reports). Flat
timing of the chip, with this block's netlist and SPEF, can read such paths a
few ps worse than the block's own run, so a hold miss found there should be
compared with these figures before the block's layout is changed.
