Mutants of the first passing bench
==================================

The first run of ``signoff run signoff/qae.toml --only coverage,mutants`` on the
passing bench gave coverage PASS (90% of lines and branches reached) and
mutants FAIL:

=============  ==========================  ==========================
draw           first bench                 after new checks
=============  ==========================  ==========================
all modules    22 of 30 caught (73%)       27 of 30 caught (90%)
control logic  14 of 20 caught (70%)       19 of 20 caught (95%)
=============  ==========================  ==========================

The bars are 85% and 70%. The survivors showed what the bench did not look at:
an inverted clk_reg inside the test mux went unseen because the register
master changed its signals on the falling edge, a queue disabled by QCFG was
never used again, the command port's depth was not held to a figure, every
fill was granted clean, and two snoops were never in flight at once. The bench
gained checks for each (output edges against their own clock, queue disable
and the queue table after a core reset, the port depth with issue held off,
UD_PD fills leaving by WriteBackFull, snoops during open writebacks and evicts,
three snoops in flight), and each new check was seen to fail on a planted fault.

Three survivors of the all-modules draw and one of the control draw remain.
Three of them no port can show. The selector's interlock
(``qae_clk_sel.sv`` line 34) only changes zero-delay clk_q edges, which are not
a port; the selector's own bench catches it with a 3 ps pulse. An extra read of
the head ticket SRAM goes nowhere. The hold-window reset value is overwritten
whenever it is used (control draw). The last, a closed line in way 1 sending its ReadUnique
before the snoop answer instead of after, leaves data and ownership the same,
and the interface specification does not order the two channels.


Survivors after the change to eight buffer entries
===================================================

With ``CMD_DEPTH`` at 8 the sign-off run on bed39b7 left six survivors, three in
each draw. We traced each one to what it changes at the ports and gave the bench
a check for the three that show there. Each new check was seen to fail on its
mutant, planted by hand in a scratch copy of the RTL, and to pass on the real
RTL.

========  =========================================  ==============================
survivor  change                                     now
========  =========================================  ==============================
0         a closed line in way 1 is not seen as      caught by snoop, reset_mesh
          closed (``qae_slot_pipe.sv`` line 511)     and random
101       miss entry 4 matched only while it         caught by reset_mesh
          flushes (``qae_own.sv`` line 290)
108       age row of buffer entry 3 not written      caught by full_empty
          (``qae_cmd_buf.sv`` line 170)
10        selector interlock on side A               not visible at a port
12        extra read of the head ticket SRAM         not visible at a port
92        hold window line under link reset          not visible at a port
========  =========================================  ==============================

Survivor 0 lets an operation that finds its line closed by a snoop open a miss
entry at once. The engine drops the line and sends ReadUnique while the snoop is
still unanswered, where the real RTL sends it only after the answer. The four
rings of the snoop run that share one set already put a snooped line in way 1,
so the run only lacked the check. The home now fails a ReadUnique for a line
that the block holds unique while a snoop to it is open, unless the block was
short of RSP or DAT credits during that snoop. In the twelve runs on the real
RTL, a ReadUnique that followed a snoop answer to its line came at least 5 ns
after it.

Survivor 101 needs a second miss on a line while miss entry 4 waits for that
line's data. The real RTL makes it wait on entry 4, and the mutant opens a second
entry and sends a second ReadUnique for the line. The interface allows one open
ReadUnique per line, which the home did not check before. The mesh reset run now
fills the buffer a third time, on five lines with the two spare commands behind
the fifth miss, and the home fails a ReadUnique for a line whose ReadUnique is
still open.

Survivor 108 leaves a stale row in the age matrix whenever a command takes entry
3, so that command can issue before older ones in entries 0 to 2. This happens
as soon as the buffer stays full, because its entries are then taken again in
turn. The full and empty run now holds completions back (``cpl_ready`` at 25%)
on a 64-slot ring whose lines are all resident, with only enqueues and then only
dequeues, so no operation retries. The queue must then complete in the order of the command
port, and the mutant completes a younger enqueue first.

The three that remain change nothing that any port or register shows.

* Survivor 10 lets side A raise its enable before side B has dropped its own, so
  for a few nanoseconds clk_q is the OR of both sources. The pulses that result
  are narrower than the 0.625 ns allowed, but clk_q is not a port, and this
  zero-delay simulation clocks every flop the same way on them. No count of clk_q
  cycles tells the mutant apart from a fast legal switch either, because the OR
  of the two gives no more rising edges than clk_pa alone in the same time. The
  selector's own bench sees it.
* Survivor 12 reads the head counter SRAM in every cycle. The ticket stage uses
  the read data only in the cycle after a slot operation or an engine operation
  was taken, and both enable the read on that edge anyway. The one other
  operation in the ticket stage, the queue initialization, writes 0 and does not
  use the read data.
* Survivor 92 sets a hold window line address while the link reset is asserted.
  That reset clears every hold entry's valid bit, and an entry becomes valid
  again only on the edge that writes its line, so the stale address is never
  read.

Figures of ``signoff run signoff/qae.toml --only coverage,mutants`` on bed39b7
and on the bench of this change (same draw):

=============  ========================  ========================
draw           bed39b7                   this bench
=============  ========================  ========================
all modules    27 of 30 caught (90%)     28 of 30 caught (93.3%)
control logic  17 of 20 caught (85%)     19 of 20 caught (95%)
=============  ========================  ========================

Coverage is unchanged at 99.1% of lines and 97.4% of branches. The twelve
runs now take 2.4 s of simulation against 2.1 s before (the bench check, build
included, 21 s).

A run of the bench from random flop values (``+verilator+rand+reset+2``, six
seeds) failed at 1 ns for seeds 3, 13 and 21 on RTL assertions in
``qae_cdc_fifo`` (push while full) and ``qae_waiter`` (park queue). Their enable
is a synchronized reset whose last two flops have no clear, so it can read
released for two cycles before the clear reaches them, and the assertions then
judge random state. Sign-off's RTL runs start from zeros and its gate runs carry
no assertions, so no check sees this. It is left as found.


Checks for the last three survivors
===================================

The three survivors of the previous section now each fail a check. Two of them
change nothing at a port, so their checks look inside the design. They live in
a second bench (``[[extra_bench]]`` in the sign-off configuration), which is
the top-level bench with ``tb/qae_tb_probes.sv`` added and runs the clock-switch
and forwarding runs. The probes attach with ``bind`` to kit cell and macro
types rather than to instance names, because the mutants run on a flat netlist
that keeps the names of cells and macros but not of nets. Only the clock
selector instantiates ``OR2x2_ASAP7_75t_L`` and ``ICGx2_ASAP7_75t_L``, and of
the four ``fakeregfile_128x64`` macros only the two under ``u_ticket`` are
judged. A run fails at once if a probe did not attach (one clk_q probe, two gate
probes and two ticket probes are expected).

=============  ==================================  ===============================================
probe          bound to                            fails when
=============  ==================================  ===============================================
clk_q pulse    ``OR2x2_ASAP7_75t_L``, pin Y        a clk_q high or low time is below 0.625 ns
gated clocks   ``OR2x2_ASAP7_75t_L``, pins A, B    both gated clocks are high at once
gate enables   ``ICGx2_ASAP7_75t_L``, pin ENA      both clock gates are enabled at once
ticket reads   ``fakeregfile_128x64``, ren_in      a ticket SRAM is read while the block is idle
=============  ==================================  ===============================================

The clock probes judge nothing while ``rst_por_n`` is asserted, and pulse widths
count only from the first clk_q edge after it releases, because the flops and
latches hold whatever the random start gave them until the reset has acted.

Survivor 10 drops ``~enable_b`` from side A's request, so after a switch back to
clk_pa both gates are enabled for a few clk_pb cycles. The gate enable probe
fails on it at 1,323 ns, at the first switch back. In this bench the edges of
clk_pb always fell inside high phases of clk_pa, so the OR of both clocks gave
no narrow pulse and the pulse probe alone passed the mutant. The clock-switch
run now makes clk_pb 1 ps slow in each half period (2.502 ns, inside the 1%
that sign-off allows), so that its phase sweeps a whole clk_pa period over the
run. The pulse probe alone then fails on the mutant with a low time of
0.303 ns. On the real RTL the narrowest high and low times stay at 0.625 ns.

Survivor 12 reads the head ticket SRAM in every cycle. A ticket SRAM may be
read only for an issued operation or an engine request, so the ticket probe
fails on any read while the bench sees the block idle. The bench counts the
block idle once all of the following have held for 50 ns (the work inside
trails the ports by a few clk_q cycles):

* every reset is released, the port checks are on and ``cmd_ready`` is 1, so the
  automatic flush after a core reset is over,
* no command is at the port, waiting to enter or outstanding (parked dequeuers
  included), and no completion is offered,
* no snoop is open or waiting to go out, and no fill, writeback or evict
  answer is waiting, open or on its way in either direction,
* no flush was asked for since the last ``STATUS`` read that showed
  ``flush_done``,
* no operation was given up after a reset in this run, because such an
  operation may still sit in the block.

The probe fails on the mutant at 770 ns in both runs. On the real RTL none of
the twelve runs reads a ticket SRAM while idle. The clock-switch run is idle
for only 29 clk_q cycles, all before its first command, and the forwarding run
adds about 2,000 cycles between its bursts, with queue initializations among
them.

Survivor 92 was described wrongly in the previous section. The mutated netlist
ORs the mutant into the write enable of the hold line table, so the entry at
``hold_next`` takes, on every clk_q edge, the line of the lowest miss entry in
the CompAck state, or of entry 0 when none is. After eight fills inside one
hold window that entry is the oldest one still counting, and it then names
another line with the first line's queue and remaining count. A snoop to that
line is held while a command of the first queue waits in the buffer, even if
the line was filled with ``HOLD`` at 0, which the interface specification does
not allow (``HOLD`` applies to fills after its write, and a snoop may wait only
within ``HOLD`` cycles of the fill). The mesh reset run now fills ten lines of
one ring with ``HOLD`` at 8,000, writes 0, fills one line of a second ring
through miss entry 0, stops issue with a command of the first ring waiting and
snoops the second line. The real RTL answers after 41 ns and the mutant after
9,488 ns. The bench allows 150 clk_q cycles, as it does for a snoop after the
window in the snoop run.

The mesh reset run also gained the case that the previous section named: a
mesh reset while a snoop is held for a line inside its hold window, with a
dequeue of that line waiting in the command buffer (``CTRL.enable`` at 0). The
bench requires that the snoop is still unanswered when the reset comes, that
no answer to it follows, that the line is dropped without a writeback and a new
snoop to it gets SnpResp I promptly, that ``HOLD`` reads 64 again, and that the
dequeue completes exactly once after issue resumes and not with LINK_ERROR. The
real RTL completes it EMPTY, because the enqueue before it was lost with the
line. This case cannot see survivor 92, since the link reset clears every hold
entry.

Each new check was seen to fail on a fault planted by hand in a copy of the
RTL outside the repository, and to pass on the real RTL:

=========================================  ======================  ============  =================================
planted fault                              check                   run           result
=========================================  ======================  ============  =================================
request_a without ``~enable_b`` (10)       gate enables            clock_switch  fails at 1,323 ns
the same, gate probe removed               gated clocks            clock_switch  fails at 1,325 ns
the same, only the pulse probe left        clk_q pulse             clock_switch  fails at 2,142 ns, low 0.303 ns
head SRAM ``rd_en`` tied to 1 (12)         ticket reads            clock_switch  fails at 770 ns
the same                                   ticket reads            forwarding    fails at 770 ns
hold lines written on every edge (92)      snoop after HOLD 0      reset_mesh    fails, answer after 9,488 ns
every buffered command link-errored        held dequeue            reset_mesh    fails, LINK_ERROR
snoop state kept across the link reset     voided snoop            reset_mesh    fails, answer to no open snoop
hold window never hit                      snoop held at reset     reset_mesh    fails, answered before the reset
=========================================  ======================  ============  =================================

Figures of ``signoff run signoff/qae.toml --only design,bench,coverage,mutants``
on this bench (same draw as before). The middle column is sign-off's figure
for the top-level bench alone, which is what a ``--release`` run counts:

=============  ========================  ========================  ========================
draw           previous bench            this bench alone          with the probe bench
=============  ========================  ========================  ========================
all modules    28 of 30 caught (93.3%)   28 of 30 caught (93.3%)   30 of 30 caught (100%)
control logic  19 of 20 caught (95%)     20 of 20 caught (100%)    20 of 20 caught (100%)
=============  ========================  ========================  ========================

Coverage is unchanged at 99.1% of lines and 97.4% of branches. The twelve runs
take 3.1 s of simulation against 2.6 s before, by the wall-clock lines of their
logs on a loaded machine, and the two probe runs 0.14 s. The gate-level runs
(``--only gatesim``) pass all 24 runs.

A ``--release`` run was not made, and the selector's own bench was not run
again. The probe bench does not run on the gate netlists. The ticket check is
only as strong as the bench's idle windows, which are short in the clock-switch
run. The interface specification leaves open what a mesh reset does to a snoop
that the block is holding (the bench takes it as void), and whether a command
that waits in the buffer for its retry after its fill has arrived counts as
waiting for a fill, so the case above keeps its dequeue from issuing at all. It
also gives no bound for a snoop answer outside a hold window, so the 150-cycle
figure is the bench's own. Reading the hold logic also showed that the RTL holds
a snoop when any command of the line's queue waits in the buffer, while the
specification allows the wait only when operations wait for the line itself.


Assertions from a random start
==============================

The assertions of ``qae_cdc_fifo``, ``qae_dat_fifo``, ``qae_waiter`` and the
link credit checks of ``qae_mesh_if`` now start only once their reset has been
low at three clock edges in a row. One edge was not enough: a random start can
show the reset low and then high, and a simulator that sees no edge of the
asynchronous clear at time zero clears the synchronizer's second flop only at
the first clock edge. The flags that track this are read by nothing but the
assertions, and synthesis gives the same netlist byte for byte as before.

The top-level bench, built with Verilator as sign-off builds it, ran its twelve
runs from random flop values (``+verilator+rand+reset+2``) for seeds 1 to 32.
Before the change 17 of the 32 seeds failed a run, all on these assertions at
1 ns. After it none failed. With only the crossing FIFO and waiter assertions
gated, 7 seeds still failed, on the DAT FIFOs and the link checks, which is why
those were gated too.

``make assertion-cases`` (in CI) runs the FIFO and waiter assertions in small
benches under ``tests/cases`` from eight random starts each, and then plants a
push while full, a pop while empty and a park queue overflow, each of which must
fail on its own assertion. The same target plants a read of each counter SRAM
without an operation, which must fail the new counter read assertion in
``qae_ticket``. Sign-off's mutant runs simulate a netlist without assertions, so
that assertion does not count towards the mutant figures above.


Mutants of the gated design (release 1.1)
-----------------------------------------

The sign-off run of R10 drew a new set of mutants from the gated netlist. The
top-level bench alone caught 26 of 30 in all modules and 16 of 20 in control
logic (86.7% and 80.0%, bars 85% and 70%). The six survivors:

======  =======  ==============================================================
number  draw     change
======  =======  ==============================================================
2       all      waiter list 7: the link write condition inverted
10      all      the clock at one gate of a command buffer entry inverted
90      control  waiter list 68: a list never starts on its queue
102     control  register port: the clk_reg read data loads on every request
106     control  waiter list 96: the core reset inverted in the head's enable
110     control  waiter list 7: every pop taken as a pop of queue 7
======  =======  ==============================================================

Four of them act on one waiter list alone, of queues that no run of the locked
bench parks a dequeuer on. A fourth run of the probe bench uses the bench's own
forwarding test with a case file written from the reference model
(``tests/cases/waiter_case``, made by ``make_case.py`` beside it), which parks
dequeuers on queues 7, 68 and 96 and wakes them one at a time, so that each of
those lists is started, linked and popped. The bench's scoreboard then sees a
duplicate or an unknown completion tag for each of the four. Survivor 10
shifts one gate's clock by half a cycle, which the data hides. A probe on every
power gate now checks that its gated clock rises only with a rise of its own
clock root. Survivor 102 loads the read data of the register port from the
address pins alone. A probe checks that the read data register of clk_reg loads
only on the edge where ``reg_ack`` rises.

Each check was planted with its mutant by hand in a copy of the RTL outside the
repository and failed there, and passed on the real RTL. With the probe benches,
``signoff run signoff/qae.toml --only mutants`` caught 30 of 30 and 20 of 20.
The edge check assumes simulation without delays and knows clk_q, clk_mesh and
clk_reg only, and only the clk_reg read data gate has a load check. Catching 90
and 106 rests on the waiter lists handing out the lowest free entry, which the
specification does not fix.

The quiet-block probe (an earlier probe of this release) found one gate that
opened on every idle cycle, the ownership engine's operation gate, whose enable
was the engine's load condition. The RTL now opens it only when an operation
starts. Gate enables stuck at 1 were planted by hand on ten gates of five units:
the top-level bench alone caught seven, and the probe caught the other three
(``u_regs.u_gate_cross``, ``u_cmd_buf.u_gate_older`` and a hold count gate of
the ownership engine).

Release 1.6
-----------

Release 1.6 folds release 1.5's one-line change into the RTL and runs the
top-level bench with clk_pa at 1.111 ns. The first mutant run stopped before
any mutant: with no mutant on, the probe bench's ``+test=clock_switch`` run
failed on the RTL, because its clock probe, which the lock holds, requires
every clk_q phase to be at least 0.625 ns, and at 1.111 ns a correct selector
gives 0.5555 ns::

  %Error: qae_tb_probes.sv:93: Assertion failed in qae_tb.dut.u_clk_sel.u_or.u_clock_probe.unnamedblk1: clk_q high for 0.556 ns at the selector

The probe bench's runs now name ``+period_ns=1.25`` ahead of the period that
the sign-off adds, so they run at the period that the probe was written for;
the selector bench checks half of 1.111 ns. ``signoff run signoff/qae.toml
--only mutants`` then caught 30 of 30 in all modules and 20 of 20 in control
logic, and the top-level bench alone 90.0% and 100.0%, as in release 1.5.
