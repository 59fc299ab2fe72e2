First full pass: clock trees, routing, GDS and sign-off
=======================================================

The CMD_DEPTH 8 netlist (82,905 cells, 19,401 registers) was taken from the
placement of R3 through clock trees, routing, ECO and GDS on one layout, and
the sign-off command was run on it whole. The flow runs from synthesis to GDS
in about three minutes with 4 threads (8 in routing), so each fix below was
judged on a complete layout.

First route (R4)
----------------

The tree builder met its targets on every domain, and timing repair at both
corners left +37.8 ps of setup and +14.9 ps of hold after the trees. Detailed
routing then converged in 45 s but stopped at 9 violations, all at the top pins
of the four tag macros (Lef58 end-of-line spacing and metal spacing on M4 near
x = 75 um). The tags were stacked edge to edge, and each one's top pin ends 48
nm below its edge, so the pin of one tag and the bottom of the next left the
router no legal way in. The tags now keep a halo apart, like the other macros.

R5: clean route, first whole sign-off
-------------------------------------

With the halo the router finished with no violations. The whole sign-off run
(`signoff run signoff/qae.toml`, 40 minutes) then gave SIGNOFF FAIL. Most of the
failing checks failed only because their pending rows, written before there was
a routed layout, had nothing left to fail under. The real misses were these:

::

  fail hold/shift/SS: -0.077699 ns (at least 0), scan_in[7] to u_regs.cross_wdata[22]$_DFFE_PP_/SI;
       341 of 40523 endpoints miss, by 3.598 ns in all
  fail slew/perf/SS: 1 pins over; worst hold14209/Y 0.3476 ns (at most 0.32)
  fail port_buffers: 63 ports meet logic with no buffer or pad between
  fail unread_input: 53 unread inputs not listed under [[allow]]
  fail drop/VSS: 3.0291 % (at most 3), 21.2 mV at u_mesh_if.g_dat_out[3].u_fifo.u_ram.u_macro

Setup passed in every mode and corner (perf +57.0 ps at SS), and so did hold in
perf and eff. Clock trees, DRC, LVS, antennas, equivalence, crossings, the bench
on the final netlist and the mutant bars passed.

The causes, in order:

* The layout is built in the perf mode only, so nothing repaired hold in scan
  shift. In shift every domain takes scan_clk through its test mux, and the
  smaller trees carry delay chains to match clk_q, so the inputs (`scan_in`,
  and the mesh inputs with their 0 ns minimum delay) reach flops whose clock
  comes later than the mean that the port budget counts from.
* A hold buffer placed before routing ended on a long wire.
* No stage put buffers on the ports.
* The unread inputs are fields that the interface specification leaves unused
  (tgt_id, resp_err, the low data_id bit, RSP resp, reserved command bits and the
  byte offset of `reg_addr`). This needed no design change. The specification
  now names them, and signoff/qae.toml allows each group with its reason.
* The VSS drop is the bump plan: with the grid centred on the block, the VSS
  bumps fall 20 um off the VDD ones and their last column lies outside the
  die, so the east-edge DAT FIFO macros are fed from 27 um away.

A further fault showed while the views for hand-off were being written: the
ECO stage read slack before and after its repair on placement estimates,
because extracted wires reach the timer only through a SPEF. The ECO and the
clock tree check now write the extraction as SPEF and read it back.

R6 and R7: port buffers and a shift-mode ECO round
--------------------------------------------------

Placement now buffers every port, and the ECO runs twice on the routed
database, once in perf (slew, setup and hold) and once in shift (hold only).
`signoff run --only electrical,slack` on R6:

==================  ============  ============
item                R5            R6
==================  ============  ============
setup, worst        +57.0 ps      +67.6 ps
hold, worst         -77.7 ps      +2.9 ps
hold misses, SS     341           0
slew misses         1             0
ports unbuffered    63            5
==================  ============  ============

The five ports left were the clock ports, which the port buffering leaves out.
R7 puts a buffer beside each clock pin, ahead of the selector and the test muxes,
and the clock tree stage finds its sources behind those buffers.

R7: scan_en slew and the VSS drop
---------------------------------

With the clock port buffers in, the same two checks found nine pins of the
scan_en tree up to 3.6 ps over the 320 ps slew limit (``rebuffer84/A 0.3236
ns``). Every mode holds scan_en constant by case analysis, so the router's
repair passed that tree by, and its own report gave 22 ps on the same pin. The
perf ECO round now repairs slew and load with scan_en left free, which resized
two cells. The second whole sign-off run on R7 then failed on two items only:

::

  fail drop/VSS: 3.03 % (at most 3), 21.2 mV at u_mesh_if.g_dat_out[3].u_fifo.u_ram.u_macro (180.608, 157.104)
  error run: runs/signoff.csv has no row for qae: run once with --record, and commit it

The drop map put the worst VSS drop in the north-east corner, over the eight
DAT FIFO macros, the corner farthest from any VSS bump, with VDD there at about
12 mV. The M8 and M9 straps were 1.6 um wide. They now take the layers'
largest width, 2 um (2.4 um was refused by the grid generator, PDN-0107).

R8: no overflow before detailed routing
---------------------------------------

Global routing had ended every run so far with 900 to 1,000 tracks of overflow,
776 of them on M6 over the column of ticket and sequence register files, which
most nets between the west channel and the east half cross on M6. The core's
M6 straps every 2.16 um took about a third of M6 there. That column now has its
own grid with M6 straps every 6.48 um, M5 to M7 keep a smaller routing reserve
than the layers that reach pins, and the route stage stops on any overflow
after either global route.

With this grid, the port buffers and the wider straps, one track of overflow
was still left in single gcells, moving between M3, M4 and M6 from run to run.
Two causes were found in the logs. A cluster of the registers' enable muxes
(AO32 and AO332, 719 cells in a 12 by 11 um window at (41, 82) um) was the
tightest place at the first route, and the hold repair at global route added
2,856 buffers, most of them padding endpoints that already met hold, whose
wires then overflowed at (72, 92) um. Placement now aims its routability at 85%
of capacity in place of 90%, and the repair at global route mends only real
hold misses (margin 0, against 15 ps in the trees' stage), which cut its hold
buffers from 2,856 to 1,720.

==========================  ============  ============
item                        R7            R8
==========================  ============  ============
overflow, first route       not kept      0
overflow after repair       not kept      0
router violations           0             0
setup, sign-off             +23.7 ps      +73.9 ps
hold, sign-off              +12.1 ps      +5.1 ps
IR drop VDD / VSS           2.14 / 3.03%  1.98 / 2.63%
standard-cell area          14,656 um2    14,395 um2
==========================  ============  ============

The third whole sign-off run, on R8, passed. Its record is the sign-off record
of the first full pass.

The hold repair is the largest single cost in cells. Each round pads endpoints
that meet hold only narrowly, and the counts were 2,355 hold buffers after the
trees, 2,105 at global route, 1,945 in the perf ECO and 3,231 in the shift ECO
of R6. The fakeram inputs need 50 ps of hold at every corner and take part of
this.

A later look at the routed layout of R8 asked whether the repair padded hold
because its sessions load the slow and fast corners together, which can give a
generated clock the wrong corner's latency. It does not. The final database was
timed in perf with its SPEF twice, once with the fast corner alone and once
with both corners loaded, and the clk_q latency at FF was the same in both
(31.5 to 36.4 ps at the source, 177.1 to 241.4 ps at the registers), as was the
worst hold slack (+15.4 ps). Over the 28,033 endpoints the two sessions' hold
slacks at FF differed by -5.6 to +8.9 ps, 0.0 ps on average. In the fast-corner
session 17,490 endpoints meet hold by less than 30 ps and only 2,148 by less
than 20 ps. The repair's log says that it pads endpoints that meet hold only
narrowly, as an allowance for coupling and variation (4,968 endpoints in the
perf ECO of R8), and the band from 20 to 30 ps fits that, although no single
endpoint's buffers were traced. The padding stays, because the repair can leave
it out only by letting hold miss by the same amount.

Not run in this pass: the clock tree check on R5 (it ran on R6, all domains
passing), and the scan shift simulation on the R5 netlist (it ran on R6, all
eight chains passing).
