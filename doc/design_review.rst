Notchback-QAE design review
===========================

Before design work, concrete cases were worked through the plan against the
requirements, and its budgets were recomputed. Findings R1 to R11 came from the
first pass, S1 to S6 from a second pass over the fixed plan, G1 to G6 from
a review of the clock gates of release 1.1, in which enable timing, reset,
scan, a clock switch, a crossing FIFO and skew were worked through the plan,
O1 to O5 from a review of the outline of release 1.2, in which the DAT pins,
the fill path, the nets across the ticket column, the west region, the clk_q
tree and the drop at the banks were worked through the plan, and E1 to E10
from a review of the functional ECO of release 1.3, in which a snoop against a
fill, a retry, a victim choice and a flush, a mesh reset in a hold window, the
first snoop and command after a mesh reset, ``HOLD`` at 0 and 65,535, and the
timing of the new logic were worked through the plan and the interface
specification, and P1 to P12 from a review of the respin of release 1.4, in
which a gated group split across two regions, SRAM clock pins against their
flops, scan_clk across the five trees in shift, a clock switch on the new
clock path, a spare flop and a 10-gate metal-only change in S3 were worked
through the plan, and M1 to M7 from a review of the metal-only ECO of release
1.5, in which the spare in reach of the flag's register and its timing, the
load on the core reset net, the tie cut, the frozen check, equivalence with
used and unused spares, a ``STATUS`` read in the first clk_reg cycle after a
core reset and a ``clk_sel`` switch back on the first cycle that the rule
allows were worked through the plan and the interface specification, and F1
to F5 and V1 to V8 from a review of the speed grade of release 1.6, in which
the worst perf paths of R15 at 1.111 ns, the SLVT share and its cost, an SRAM
clock schedule within the skew target, the selector's pulse at both periods,
the clk_q to clk_mesh crossings at the new ratio and retiming were worked
through the plan, and K1 to K6 from a review of the mends of release 1.7, in
which the repair at a full or empty ring, repairs back to back, an operation of
either kind right after a repair, a fill's correction, a snoop that closes the
line, a victim's way refilled, a flush against snoops and register accesses
dropped by a register reset were worked through the plan and the interface
specification. Each row
gives
the failing case, the fix now in the specification, and the run or model that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Enqueue at ticket t, any operation, then dequeue at t on one queue in
       consecutive cycles. The enqueue's sequence write lands on the edge that
       captures the dequeue's read, so the dequeue sees an empty slot. The
       ticket SRAM has the same gap.
     - Forward the sequence into S2 from S3 and S4, and the ticket into S1 from
       S2, S3 and S4, youngest first.
     - ``+test=forwarding``, ``model/murphi/pipe.m``
   * - R2
     - high
     - HOLD at 0 and a SnpUnique answered while an enqueue on the line sits
       between commit and bank write. The bank write lands in a line no longer
       owned, and the peer gets the old payload with the new sequence.
     - Engine reads enter the pipeline at S0. A snoop or victim waits until no
       operation on its line is in S1 to S4, S3 commits only on a line still
       unique, and an operation issues only with a completion entry reserved.
     - ``+test=snoop``, ``model/murphi/msg.m``
   * - R3
     - high
     - A ring of 1,024 slots that a peer moves on by 65,536 operations while the
       block is idle on it. The low 16 bits match again, and the block writes
       over a newer slot.
     - Compare by signed 16-bit difference, and correct the counters from the
       64-bit sequences at every fill (as settled in S1).
     - ``+test=peer_lap``, ``model/murphi/pipe.m``
   * - R4
     - high
     - A core reset with a dirty line owned and a ReadUnique open cleared the
       line states and miss entries, so CompData got no CompAck and the items
       were lost. A mesh reset alone left the miss entries waiting for ever.
     - The engine, line states, miss entries and CHI crossings move to the mesh
       reset, which as a link reset drops lines and ends waiting operations with
       LINK_ERROR. A flush with a done bit serves a planned mesh reset.
     - ``+test=reset_q``, ``+test=reset_mesh``
   * - R5
     - high
     - ``rst_q_n`` also reset the selector. In eff mode with clk_pa stopped, the
       reset chose input 0 and clk_q never started again. The mesh side also
       left reset first, read stale Gray pointers and raised ``cmd_ready``
       early.
     - The selector has its own power-on reset. A crossing FIFO leaves reset
       only when both sides have, and a port opens only on the far side's
       synchronized reset-done level.
     - ``make selector``, ``+test=reset_q``, ``+test=reset_mesh``,
       ``+test=clock_switch``
   * - R6
     - medium
     - Non-blocking dequeues on an empty resident queue. Each EMPTY squashed the
       three younger dequeues, giving 0.25 operations per cycle.
     - A behind outcome keeps the counter, and the younger operations of the
       same queue and counter take the same outcome. Only ahead and miss
       outcomes squash.
     - ``+test=full_empty``, ``+test=workload``, ``model/murphi/pipe.m``
   * - R7
     - medium
     - Two ReadUniques with interleaved CompData beats. The DAT data FIFOs
       carried no TxnID, DataID or response, so a beat could fill the wrong line
       or the wrong pair of banks.
     - A narrow header FIFO in each direction, pushed and popped with the four
       data quarters.
     - ``+test=interleave``
   * - R8
     - medium
     - 17,000 scan flops at 0.36 um2 already take 6,200 um2, so the 7,500 um2
       cell estimate was below its own floor, and the east column did not fit a
       core 134 um high.
     - Cells estimated at 8,500 um2 and a core of about 155 by 158 um,
       recomputed after synthesis. Utilization is measured by the project's
       script as the plan defines it.
     - ``make synth`` (cell area), floorplan check in ``make ci``
   * - R9
     - medium
     - 49.5 mW of SRAM and 25 mW of logic, near 4 W/mm2 over the FIFO and bank
       column. One feed point per bump on a 40 um grid gives 3.3 to 4.2% drop.
     - Each bump enters as points along the M9 straps under its 20 um pad, a
       bump row lies over the FIFO and bank column, and logic power is counted.
     - static IR drop in ``make signoff``
   * - R10
     - medium
     - Test mux, clock gate, OR and a second test mux cost about 122 ps at SS,
       and a tree across 170 um about 300 ps, for 422 ps against 420.
     - The selector gates the raw clocks, one test mux remains in the clk_q
       path, and the tree root sits near the middle of the west edge. The
       design has no clock gates for power, so the selector's two are the only
       gates in any clock path.
     - insertion script in ``make signoff``
   * - R11
     - low
     - The logic budget at 1.25 ns left out clock variation and skew, and the S2
       path needed about 100 um of wire between the tags and the sequence SRAMs.
     - The budget is stated as 0.79 ns, and tags, sequences and counters are
       placed together.
     - placed timing at SS in ``make place``, routed timing in ``make signoff``
   * - S1
     - high
     - N = 8, and a peer enqueues and dequeues ticket 0 while the line is away,
       leaving slot 0 at 8. Correcting by whole laps moved our tail from 0 to 8
       and skipped tickets 1 to 7.
     - Counters move only past tickets that a slot proves used, taking the
       largest bound over the line's four slots and never moving backwards.
     - ``+test=peer_lap``, ``model/murphi/pipe.m``
   * - S2
     - high
     - Steady local traffic on a line with a snoop waiting. After the hold
       window, new operations kept entering S1 to S4, so the snoop was never
       answered.
     - Once the window has ended, or no local operation waits, the line is
       closed. Later lookups take the miss outcome, and the snoop is answered
       when the older ones have passed S4.
     - ``+test=snoop``, ``model/murphi/msg.m``
   * - S3
     - high
     - A core reset while a fill or snoop read is in the pipeline cancels it and
       leaves a line half filled, or cuts off a committed slot operation before
       its bank write.
     - S3 to S5 and every engine operation belong to the link reset. ``rst_q_n``
       stops issue and cancels slot operations in S0 to S2, and later ones
       finish their bank write.
     - ``+test=reset_q``
   * - S4
     - high
     - After a core reset the counters restart at 0, while resident lines still
       hold sequences near 40,000. With no fill to correct them, the 16-bit
       compare reads every slot as behind, and the queue answers FULL to every
       enqueue and EMPTY to every dequeue.
     - An automatic flush when ``rst_q_n`` releases, before the command port
       opens. Software flushes before it reconfigures a queue, and a ``QCFG``
       write zeroes head and tail.
     - ``+test=reset_q``
   * - S5
     - medium
     - A synchronizer output that clears asynchronously reaches
       synchronous-reset flops at any point in the cycle, so some of them enter
       reset a cycle before others, and the assertion edge is never timed.
     - Two more flops without a clear follow each synchronizer, and their output
       is the functional reset, so both edges are timed.
     - ``+test=reset_q``, ``+test=reset_mesh``, ``+test=reset_reg``, timing in
       ``make signoff``
   * - S6
     - medium
     - With 256 dequeuers parked, one more blocking dequeue finds its ring
       empty. It has no waiter entry, and retries of such dequeues from the
       buffer could fill it and lock out wake-ups.
     - It completes with WAIT_FULL, and one command buffer entry is kept for
       wake-ups.
     - ``+test=full_empty``
   * - G1
     - medium
     - The first gate table of release 1.1 gated waiter heads and tails, miss
       entry allocation, hold slots and the wake-up entry of the command buffer,
       whose enables follow the S2 tag compare or the S3 outcome. On the S2
       lookup path a gate's enable keeps 714 ps after the derate (676 ps with
       ICGx8DC), 77 to 115 ps less than the 791 ps that the plan budgets.
     - Enables come from registered steps (the waiter's work registers, the
       command buffer's state flops, the hold slot allocation). The miss
       entries' allocation fields, the line dirty bits and the command buffer
       entries' state and wait fields keep their multiplexers. The plan states
       the gate's setup and the enable budget.
     - Clock-gating setup at every gate in the sign-off timing of every mode
       and corner
   * - G2
     - medium
     - A queue with head 3 and tail 7, and a dequeue parked in entry 9, under
       one gate for head and tail. The gate opens both, the head has no hold
       path, so it loads the tail's value, and waiters 3 and 7 are never woken.
       Miss entries gated for "allocation or update" had the same fault.
     - One gate for each set of flops loaded by exactly the same condition:
       head and tail of each queue have gates of their own (256 gates of 8
       bits), and the engine entries' victim tag and response fields are
       separate groups.
     - ``+test=full_empty``, ``+test=random``, equivalence of the netlist with
       the RTL
   * - G3
     - medium
     - The mesh side's FIFO words and outgoing flits are gated, which adds a gate
       stage to clk_mesh. With the delay chain that balances clk_mesh against
       clk_q for scan shift on its functional path, insertion reaches about
       360 ps against 350 ps.
     - The shift delay chains sit on the test muxes' scan_clk inputs, out of the
       functional clock paths, and the tree is built through the gates.
     - ``make check-clock-tree`` on the final layout
   * - G4
     - low
     - With ``scan_en`` held at 1 in the shift mode, no mode times the scan
       enable net to about 650 gate and 19,000 flop test pins, the gates'
       enable checks vanish in shift, and capture paths are never timed.
     - The shift mode holds only ``test_mode`` by case analysis and gives
       ``scan_en`` the scan ports' 4 ns budget, so shift and capture are both
       timed and repaired.
     - Sign-off timing of the shift mode, the shift round of the layout's ECO
   * - G5
     - low
     - If the selector's two gates took ``scan_en`` on their test pins, a
       ``scan_en`` of 1 outside test mode would OR clk_pa and clk_pb onto clk_q,
       with pulses narrower than 0.625 ns.
     - The selector's gates tie their test pins low. Only power gates take
       ``scan_en``, and the plan says so.
     - The selector bench, the probe bench's selector probes
   * - G6
     - low
     - The power estimate took 1.0 uW a flop and 8.85 mW of tree, 28.25 mW
       against the 26.4 mW measured for the whole clock, and left out 3.3 mW
       of logic that no clock drives.
     - The estimate now takes at most 0.90 uW a flop, scales the tree with its
       sink capacitance and keeps the 3.3 mW, about 13 mW in all.
     - The hand-off power run of release 1.1
   * - O1
     - high
     - The outline is sized on 11,519 um2 of cells at 56%, but release 1.1
       placed the same netlist at 11,877 um2 (port and repair buffers), which
       is 57.7% of the new core before the trees and hold buffers come in.
     - None to the outline, which the specification sets by its starting
       utilization and which the outline step sizes by release 1.0's method.
       The plan now states the placed figure, and the floorplan check holds
       the placed layout to 56% plus its 3% tolerance.
     - ``make check-floorplan`` on R12 (56.0% at the outline, 57.8% placed),
       global route of R12 without overflow
   * - O2
     - medium
     - The east column keeps its width, so most of the 3,516 um2 taken from
       the core comes out of the west region, which must run at 61 to 64% of
       its rows where release 1.1 ran at about 48%.
     - None to the outline. The west region was measured at 71% of its rows
       after placement and the east column at 51%, and the layout was judged
       by its congestion map at global route.
     - Global route of R12 without overflow, ``runs/congestion.png``
   * - O3
     - low
     - The plan said that no run of rows beside a macro is shorter than
       14.04 um, but the FIFO channels leave runs of 3.13 um after the halos
       and the bank channels 10.15 um.
     - The plan now gives the true runs. Every run gets an end cap at each
       end, and end caps serve as taps, so each still has its taps.
     - The sign-off's placement check on R12
   * - O4
     - low
     - The plan explained the 1,720 buffers of release 1.0's first routed
       round by a zero margin padding narrow endpoints, yet the worst hold
       before that round was +8.7 ps, so no endpoint was under the target.
     - Measured on R11's trees, a margin of exactly 0 gave 8,750 hold buffers
       against 2,726 at -0.1 ps and 4,716 at 3.5 ps, so the repair pads at 0
       whatever the slack. The margins are now taken from R11's sign-off,
       3.5 ps from global route on and 6 ps at SRAM data inputs, and 0 is never
       used.
     - ``runs/outline.rst``, section Hold margins
   * - O5
     - low
     - The specification fixes the outline at RTL freeze, and release 1.2
       moves the same netlist to a new outline without saying where it is
       frozen again.
     - The plan states that the outline step of release 1.2 is its freeze,
       and the die joins the limits at 31,600 um2.
     - The floorplan check's frozen die and its planted fault ``outline_1_0``
   * - E1
     - high
     - One command waits for line L, and a snoop to L is looked up before it
       issues. The plan's ECO section lets the command commit before the
       close, but the message model ended the window at its issue, so there
       the command missed and a second ReadUnique followed.
     - The message model now keeps the wait through the waiter's pass until
       S3, and a planted fault that ends the window at issue is caught by the
       lone-waiter cover.
     - ``make model`` (cover: lone waiter commits on its line before the
       snoop's close), ``make model-faults``
   * - E2
     - medium
     - A SnpUnique taken one clk_mesh cycle before the CompData of the line's
       open ReadUnique can be looked up after the fill has entered, and is
       then answered as for a held line, where the interface specification
       required SnpResp I.
     - None in the RTL. The snoop and the data cross on separate channels,
       and fills go ahead of the snoop's lookup. The interface specification
       now allows the answer of a held line for a snoop looked up after the
       fill has entered.
     - Interface specification, Requests that meet
   * - E3
     - medium
     - A line with a held snoop chosen as victim or flushed, and a new line
       filled into its way and set, whose waiter then holds the first line's
       snoop through the way-and-set probe.
     - None needed: the way choice and the flush already pass by the line of
       a snoop from its hold state on. The plan and the interface
       specification now say so.
     - ``+test=snoop`` (snoops against victim choice and open writebacks)
   * - E4
     - medium
     - The drain after the close was stated three ways (S1 to S4, older
       operations only, S3 and S4), giving answers two to eleven cycles after
       the close.
     - One rule in the interface specification and the plan: the answer waits
       for operations in S3 and S4. Operations behind them find the line
       closed at S3 and miss. The message model checks the close at S3.
     - ``make model`` (cover: operation behind the close misses at S3)
   * - E5
     - medium
     - A hold window ends as ``rst_mesh_n`` falls, the first SnpRespData beat
       leaves before the third clk_mesh edge and the second never does, where
       the specification called the snoop void with no answer.
     - The interface specification now says that such a SnpRespData loses its
       second beat and the snoop is void all the same.
     - Interface specification, Resets
   * - E6
     - medium
     - The squash term and the new entry flags sit on S3 paths that closed at
       about +100 ps at SS in perf, and the ECO's repair may not close them.
     - Measured on the ECO layout. The flags take their fill from a
       registered copy of the CompAck, and the repair round inserts buffers
       and swaps thresholds on the new cones with start cells locked.
     - ``runs/eco.rst``, setup before and after the repair round
   * - E7
     - low
     - Whether a command whose fill had arrived gets LINK_ERROR at a mesh
       reset depends on whether it issued again, which the ports do not show.
     - The interface specification now says that the ports settle it only
       where nothing could issue the command again (``CTRL.enable`` at 0 from
       before its fill), and either completion may be seen otherwise.
     - ``+test=reset_mesh`` (command held by ``CTRL.enable`` at 0 after its
       fill)
   * - E8
     - low
     - The first snoop after a mesh reset that voided a held snoop has no
       start for its bound, since the previous answer never leaves.
     - The bound now counts from the latest of the snoop's arrival, the
       previous answered snoop's departure, the end of the last mesh reset
       and the end of its own hold window.
     - Interface specification, CHI link; ``+test=reset_mesh``
   * - E9
     - low
     - At ``HOLD`` 0, or when the window runs out while the waiter is in
       flight, the sentence that the last waiter makes its pass before the
       close is false.
     - The sentence is now limited to a running window, and ``HOLD`` at 0 is
       said to turn the protection off.
     - ``make model`` (window 0 to 4)
   * - E10
     - low
     - A waiter right behind its own fill can miss on tags that are not
       forwarded, and a squashed waiter makes no pass, so it was not stated
       whether either ends the wait.
     - Only a pass that finds the line at S3 ends the wait (completion, park
       or retry on the sequence). A miss or a squash keeps it. The RTL clears
       ``fill_seen`` only on those results. The interface specification now
       also says how long a miss on another line, where the fill moved the
       ticket, keeps the wait.
     - ``+test=snoop`` (a dequeue misses right behind its own fill on the line
       that its ticket moved to, and the waiter issued behind it is squashed
       while a snoop waits in the window). A waiting command cannot miss on
       its own tags behind its fill, since it becomes ready only after its
       miss entry completes, by which time the tag and line state are
       written, so no run has that case. The message model has no squash.
   * - P1
     - medium
     - A power-gated group split across the west region and the east column:
       gates are copied by pin count only, so a copy can drive a net that
       spans both regions, and the early-leaf delay tests only a leaf's latest
       sink, so its near flops stay early. The plan also gave R12's region
       densities on two bases.
     - Not changed in this release. Every flop and SRAM clock pin counts in
       the skew targets, and the plan now quotes the densities over rows
       alone.
     - ``make check-clock-tree`` on R14n (clk_q 57.0 and 57.4 ps against 64);
       open in the README
   * - P2
     - medium
     - The clock stage resizes and reconnects clock cells with no stated
       limit, so it could move a sink to another gate, undo the selector's
       rejoin, or trade insertion in eff for skew in perf.
     - The cells from the ports to the roots are held from the tree builder
       on, so the stage cannot touch the selector or the muxes. The stage
       still judges its rounds in perf alone.
     - Sign-off equivalence of the final netlist, ``make scan-shift`` on it,
       and ``make check-clock-tree`` in every mode on R14n
   * - P3
     - medium
     - SRAM clocks fed at the middle of the flops' arrival leave every SRAM
       input to be padded for its 50 ps of hold, at the most crowded pin
       edges, and give up setup on the SRAM-launched paths.
     - Not changed in this release. R14n carries 1,612 hold buffers on SRAM
       inputs (1,707 in R12).
     - ``make hold-buffers`` (``runs/hold_buffers.rst``); open in the README
   * - P4
     - medium
     - The plan named only SRAM data inputs for the 6 ps rule and did not say
       when it runs, and a 4.5 ps gap close to 10% of 50 ps suggested the
       SRAMs' derate as its cause.
     - The plan now states the rule as the flow runs it: every SRAM input but
       the clocks (2,485 pins), in each routed round ahead of that round's
       detailed route. The flow reads the same constraints with the same
       derates as sign-off, so the derate is not the cause; the gap was not
       traced further.
     - The rounds' logs of R14n (one buffer in perf, none in shift)
   * - P5
     - medium
     - The shift delay chains are set by the medians of the trees at SS, which
       bounds neither scan_clk's skew over the five trees nor hold in shift at
       FF, and the plan gave no scan_clk figure for the final layout.
     - The plan now gives R14n's scan_clk skew. Hold in shift at FF is judged
       by sign-off.
     - ``make check-clock-tree`` on R14n (56.2 ps at SS, 37.3 ps at FF);
       sign-off of R14n (hold met in every mode and corner)
   * - P6
     - medium
     - The 3 ps hold margin rests on the largest gap over about 200 endpoints
       of one trial layout.
     - The gap was measured again on R14n (``runs/respin.rst``). Sign-off
       remains the check of hold.
     - ``scripts/hold_gap.py`` on R14n; sign-off of R14n
   * - P7
     - low
     - Without the consensus term the AND-OR test mux passes a low pulse to
       every tree when ``test_mode`` changes while both of its clocks are
       high.
     - The interface specification and the integration notes let
       ``test_mode`` change only while the clocks are low or stopped, or
       while ``rst_por_n`` is asserted, with the power-on sequence after
       leaving test mode.
     - Documents only; no simulation changes ``test_mode`` with the clocks
       running
   * - P8
     - high
     - A reversal of ``clk_sel`` in mid-switch can raise both selector enables
       at once, which gives clk_q a 75 ps low pulse and two edges 0.70 ns
       apart in a worked trace.
     - The interface specification and the plan now let ``clk_sel`` change
       only once ``clk_sel_ack`` has followed it, as the integration notes
       already said. The selector RTL is unchanged.
     - Release 1.5's selector bench: an assertion that the two enables are
       never high together, and 200 switches back on the first clk_pb edge
       that the rule allows (5.49 cycles, 0.625 ns). ``make
       selector-reversal-bad`` reverses ``clk_sel`` before ``clk_sel_ack``
       follows and must fire the assertion. The selector RTL stays as it was.
   * - P9
     - medium
     - The plan gave the perf figures alone, with 9.5 ps left under the
       insertion target, and the clock port buffers are not among the held
       cells.
     - The plan now gives eff, clk_mesh and scan_clk beside perf. The five
       port buffers are BUFx12f in LVT on R14n, as placed.
     - ``make check-clock-tree`` on R14n (eff insertion 368.9 ps)
   * - P10
     - low
     - A spare flop has only QN, is on no chain, has no reset and exists only
       on clk_q, so a new bit costs two to four island cells and is neither
       scanned nor reset unless the change adds it. The plan's tie rule also
       named the flops' clock pins.
     - The plan now exempts the clock pin from the tie rule, as the floorplan
       check does. The rest is unchanged, and the record of a metal-only
       change must list its unscanned flops.
     - ``make check-floorplan`` on R14n; open in the README
   * - P11
     - medium
     - The spares are RVT and mostly x1 with one of most types an island, so
       a 10-gate change on the S3 loop may miss timing or need three islands.
     - Not changed in this release.
     - Open in the README
   * - P12
     - low
     - One TIELOx1 drives 52 inputs on a dont-touch net, and no island has a
       tie-high cell.
     - Neither the Liberty views nor the constraints limit fanout, and the
       sign-off's electrical check passes. No tie-high was added.
     - Sign-off electrical check of R14n; open in the README
   * - M1
     - medium
     - The plan argued the new reset path's hold at FF from another endpoint
       of the reset net (+63.7 ps), although the flag's clock arrives
       elsewhere. With a skipped stage of 25 ps and the flag's clock 57 ps
       later the worked figure is -8.3 ps, and no fallback was stated.
     - The plan now gives the flag's own figures on R15, timed with the
       sign-off's parasitics, and the fallback (the island's spare BUFx2 or a
       longer route, at the cost of a fifth rerouted net).
     - Sign-off slack of R15 (every mode and corner); flag hold at FF +65.0 ps
       in ``runs/eco_metal.rst``
   * - M2
     - medium
     - The patch clears ``flush_done`` from the assertion of a core reset, but
       the interface specification said 0 only from the start of a flush
       until it ends, so a read during a long core reset returns a 0 that the
       text did not allow.
     - The interface specification now says that ``flush_done`` is 0 from the
       assertion of a core or link reset until the automatic flush that
       follows ends.
     - ``+test=reset_q`` of the patched bench
   * - M3
     - medium
     - The interface specification did not say when the automatic flush
       starts after a core reset. A core reset of 4 clk_q in perf lasts 7.5 ns
       on the clk_q side, shorter than a clk_reg cycle, so ``core_ready`` may
       never read 0 and a read right after the release may return stale bits.
     - The interface specification now gives the flush's start and end after
       a core reset, that a reset shorter than one clk_reg cycle may not show
       in ``core_ready``, and how long software waits before it polls. No RTL
       change.
     - ``+test=reset_q`` of the patched bench reads from the first clk_reg
       cycle after a long reset; the short reset is not simulated, open in the
       README
   * - M4
     - medium
     - The plan assumed routing on M2 and M3 and the mask list without
       enforcing them, and set no limit on the spare's reach.
     - Both routing stages limit signal routing to M2 and M3, the edit stops
       if a new connection would exceed 25 um, and the sign-off's frozen check
       holds M4 to M9 and V3 to V9 and fails if any other net's wires change.
     - Frozen check and ``nets_rerouted`` goal of the ECO's sign-off on R15
   * - M5
     - medium
     - The spares and their tie nets are dont-touch, so the database refuses
       the edit's connections.
     - The edit lifts the mark from the used gate and its tie net and sets it
       again afterwards, as the plan now says.
     - Edit stage of R15 (``make eco``)
   * - M6
     - low
     - The plan did not define the polarity of the reset nets that the walk
       keeps, and the wrong one would clear the flag whenever the core runs.
     - The plan now defines it (1 while the core is out of reset, the
       synchronizer's flop storing the RTL's value), and the equivalence
       proof confirms it.
     - Equivalence checks (equiv, rtl) of the ECO's sign-off on R15
   * - M7
     - low
     - The floorplan check's spare rule (every input tied, every output open)
       fails on the ECO layout, where the used AND2 drives the flag.
     - The check takes the ECO's record of the spares in use, holds them to
       the opposite rule and the rest of their islands to the old one, and
       reads utilization after placement from the start, since no cell moved.
     - ``make check-floorplan-eco`` on R15, and ``make
       check-floorplan-eco-bad`` (R14n with the record fails)
   * - F1
     - high
     - A change to the selector's interlock (``request_a`` without
       ``~enable_b``) passes the top-level bench, and the selector bench that
       catches it could change with the same edit. The probe bench, which
       alone catches the command buffer gate and ticket SRAM survivors, was
       not held either.
     - The lock holds the selector's RTL and wrappers, the top-level, probe
       and power benches and their data. The selector bench may change only
       by its period option, precision and pulse limit.
     - ``signoff lock`` in CI and at the release; ``make selector`` and
       ``make selector-reversal-bad`` at both periods
   * - F2
     - medium
     - The +50 ps bar was argued from room for a later metal-only change,
       which release 1.5's change alone spent (84 ps on its path), and it
       dropped release 1.4's +100 ps without saying so.
     - The bar now stands for the gap between the flow's timer and the
       sign-off's and the spread between runs, and replaces +100 ps at
       1.25 ns. A later metal-only change is judged on its own path's slack.
     - Sign-off of the release layout at SS in perf
   * - F3
     - medium
     - With a time precision of 1 ps the bench rounds half of 1.111 ns to
       0.556 ns, and a fixed limit of 0.556 ns fails a correct selector, while
       0.60 ns would pass at 900 MHz and break 0.625 ns at 800 MHz.
     - The bench runs at 1 fs, checks the clk_pa period it simulated, and
       takes half that period as its limit. It runs at 1.111 and 1.25 ns.
     - ``make selector`` at both periods (``runs/selector.rst``)
   * - F4
     - medium
     - The 64 ps skew target bounds how far an SRAM clock can move, so an
       SRAM clock schedule cannot be counted on for the hold buffers.
     - Each SRAM's advance is taken from its own early arrival against the
       latest late one, the latest sinks are pulled in first, and the hold
       buffers are counted on the layout.
     - ``make check-clock-tree`` and ``make hold-buffers`` on R16d
   * - F5
     - medium
     - Moving the counter and sequence write from S3 to S4 would widen the
       forwarding window to distance 4, which neither the forwarding case nor
       the pipeline model covers, and the benches alone would not show it.
     - A retiming that moves an SRAM access, a forwarding source or the S3
       outcome goes first into the pipeline table and model, with a case file
       for new distances. None was needed, and the pipeline is unchanged.
     - R16a and R16d closed without retiming; the pipeline model is
       unchanged
   * - V1
     - high
     - R16a met setup but failed release 1.4's clock targets: clk_q skew 67.8
       and 68.1 ps, scan_clk 67.1 ps against 64, clk_q insertion 378.4 ps
       against 378. Two SRAM clock pins (a DAT FIFO read clock and the waiter
       list's clock) arrived 30 ps after the flops' median of 346.9 ps.
     - The clock evening on the routed design feeds each clk_q SRAM clock
       pin that lies later than every flop again, from the ungated tree net
       in reach nearest the median.
     - ``make check-clock-tree`` on R16d: skew 60.6, 60.9 and 61.0 ps,
       insertion 371.2 ps
   * - V2
     - medium
     - The plan kept the scripted SLVT swap although its trial lost: R16b
       routed at +102.0 ps with 2.0 ps of hold against R16a's +112.7 and
       6.8 ps, and the repair undid most of the swap.
     - The swap left the flow. The repair after the tree keeps moving cells
       between the Vt views. SLVT leakage (6.4 times LVT per cell at SS) is
       0.41 of R16a's 0.73 mW at SS, small against the power target.
     - R16b and R16c (``runs/speed_grade.rst``)
   * - V3
     - medium
     - The plan said that no loop limits the period, while 64 of R15's worst
       100 paths are the ticket forwarding from S1 into S2, the one-cycle loop
       of consecutive operations, and 8 more the miss entries' next state.
     - The plan names both loops. No retiming is needed because the repair
       closes them on R16d. Should a later layout fall under the bar, the
       forwarded ticket plus one can be formed beside the compare without
       moving a stage.
     - Worst paths of R16d by unit (``runs/speed_grade.rst``)
   * - V4
     - medium
     - The plan gave R15's gap as about 2 ps while its own table reads
       -26.1 ps, and R16a's +112.7 ps came from the extraction before the
       shift round (a fresh one reads +90.0 ps).
     - The plan gives both timers' figures. The bar is judged by the
       sign-off, which extracts the final layout.
     - Sign-off of R16d
   * - V5
     - medium
     - The allowed SRAM advance of 32 ps, or 12 ps with the early-late gap,
       counts that gap twice. On R16a each SRAM may advance 13.2 to 53.8 ps,
       and an advance buys no setup, since no SRAM path is among the worst.
     - The plan derives the advance from each pin's early arrival against
       the latest late one, and treats it as a means for skew and hold at the
       SRAM inputs, not setup. It was not applied.
     - ``make check-clock-tree`` on R16d; SRAM-input hold buffers in
       ``runs/speed_grade.rst``
   * - V6
     - low
     - The bench meets the pulse limits with zero-delay cells and no margin,
       while in the layout the selector's OR falls 7 ps later than it rises
       and the narrowest sink pulse is 477 ps low at SS.
     - The plan says that the bench measures the logical pulse and gives the
       layout's figures beside it; the minimum pulse width check keeps more
       than 340 ps in hand.
     - ``make selector``; the pulse width check of the sign-off in perf
   * - V7
     - low
     - The late-resolution figure of the switch back counted three
       synchronizers, but the clk_pb side's enable synchronizer samples a
       request already in clk_pb, and 20 ns at 1.25 ns is exactly 8 cycles.
     - The plan now counts two: 16.9 ns (6.8 cycles) at 1.111 ns and
       17.5 ns (7.0 cycles) at 1.25 ns.
     - Arithmetic in the plan
   * - V8
     - low
     - The budget tables kept 80 ps of skew and the clock gate enable budget
       kept 1,250 ps (909 and 866 ps), and the SRAM path is not the one that
       limits the layout.
     - Both tables are at 1.111 ns (708 and 674 ps for the SRAM path, 770
       and 733 ps for an enable), with the limiting flop-to-flop paths named.
     - Arithmetic in the plan; enable paths in the sign-off of R16d
   * - K1
     - high
     - The plan said that S1 takes its ticket from an operation in S2 to S4
       whatever that operation's outcome. Taken at its word, an enqueue that
       follows a FULL enqueue in S4 guesses one ticket too far, reports FULL
       beside a free slot or, behind later dequeues, skips a ticket for good.
     - The plan now says that S4 forwards only the value that its operation
       wrote to the counter, as the RTL does, so only S2 and S3 guess.
     - ``+test=forwarding``; the near-full and queue-run windows of
       ``+test=workload``; ``model/murphi/pipe.m`` at three commands, which
       cannot reach the cases with four or six
   * - K2
     - medium
     - The plan left open which counter value a repeat of a behind outcome
       carries, and so the real ticket of a repair after a run of FULLs.
     - Each repeat carries the value of the operation that it repeats, and a
       repair's real ticket is one less than the value it takes over.
     - Near-full window of ``+test=workload`` (runs of FULLs with repairs,
       1.000 per cycle); ``model/murphi/pipe.m``
   * - K3
     - medium
     - A flush that waited for every flit in the transmit crossings could be
       held open by a home that keeps snooping or holds back RSP credits,
       also in the scan after a mesh reset, against its ``cmd_ready`` bound.
     - The flush waits only for the block's own CopyBackWrData and CompAcks.
       The home has no snoop of the block open before a planned mesh reset.
     - ``+test=snoop`` (a flush while a CompAck waits for an RSP credit, and
       under withheld DAT credits)
   * - K4
     - medium
     - A fill into a victim's way while the victim's WriteBackFull is open
       would let a snoop of the victim read the new line's data.
     - The plan now states the RTL's order: the entry sends its own
       ReadUnique only after the victim's writeback or evict has ended.
     - ``+test=snoop`` (writebacks held open while DAT credits are withheld),
       ``+test=interleave``
   * - K5
     - low
     - A repair one cycle after a snoop closes the line would write a closed
       line, against the rule that an operation reaching S3 after the close
       misses.
     - A repair, like a repeat, is squashed while a snoop has a line closed,
       which the RTL does with the same term.
     - No directed case; the closed-line squash of repeats in ``+test=snoop``
   * - K6
     - low
     - Three cases are left to the reader: whether a CopyBackWrData has begun
       when a snoop meets it, an access dropped while the core reset is
       asserted, and core and mesh resets that overlap for less than one
       clk_q cycle.
     - Both snoop answers are allowed and the bench accepts both. The clk_q
       side and its synchronized request are reset with the core, so such an
       access is lost whole. An overlap that spans no clk_q edge leaves
       ``WINDOW``, ``HOLD`` and ``NODE`` as they were, and power-on holds
       both resets long enough, so no fix.
     - ``+test=snoop`` reaches both answers; the others are not simulated
