Notchback-QAE specification
===========================

Notchback-QAE runs enqueue and dequeue operations on lock-free multi-producer,
multi-consumer rings that live in coherent memory. One block serves the sixteen
cores of a cluster, and the SoC carries eight of them. A core sends a command
over the mesh, the block takes a ticket from the queue's head or tail counter,
checks the ring slot for that ticket, writes or reads it, and sends a completion
back. The rings stay ordinary memory, so software on any core, or the block of
another cluster, can work on the same ring at the same time by the same rules.

The block keeps the head and tail counters of 128 queues and holds the ring
lines it works on in a four-way cache of 256 lines. It owns every line it holds
in the unique state, which it obtains through a CHI-style request-node port.
Holding the line unique makes the sequence compare and the slot write one atomic
step, and that is what keeps the ring lock-free for the other agents. The slot
sequence decides what an operation may do, never our own counter alone. On
resident lines the block completes one operation per core cycle at 900 MHz, and
the same layout serves the 800 MHz part.

The block is flat. Its one level is named ``qae``, with top module ``qae``, and
all 21 SRAM macros are placed in it. There are no hardened partitions. The
ports, formats and registers are specified in the Notchback-QAE interface
specification, and the faults found in this plan before design work are kept in
the Notchback-QAE design review.


Slot protocol
-------------

A ring holds N = 2\ :sup:`k` slots, with k from 2 to 14, so N is 4 to 16,384.
Slot i lies at byte address base + 16i and holds a 64-bit sequence followed by a
64-bit payload. Software sets the sequence of every slot to its own index before
it enables the queue. Tickets are 64 bits wide.

An enqueue takes ticket t from the tail counter and works on slot t mod N. It
may write only when the slot's sequence equals t. It then writes the payload and
sequence t+1, and the tail becomes t+1. A dequeue takes ticket t from the head
counter and works on the same slot. It may read only when the sequence equals
t+1. It returns the payload and writes sequence t+N, and the head becomes t+1.

Here is a ring of four slots, just set up by software. The sequences are listed
for slots 0 to 3.

===  ============================  =========  ====  ====  =================================
no.  operation                     sequences  tail  head  result
===  ============================  =========  ====  ====  =================================
0    set up                        0 1 2 3    0     0
1    enqueue A, ticket 0           1 1 2 3    1     0     stored
2    enqueue B, ticket 1           1 2 2 3    2     0     stored
3    dequeue, ticket 0             4 2 2 3    2     1     returns A
4    dequeue, ticket 1             4 5 2 3    2     2     returns B
5    dequeue, ticket 2             4 5 2 3    2     2     empty, slot 2 holds 2 and not 3
6    enqueue C, D at tickets 2, 3  4 5 3 4    4     2     stored
7    enqueue E, F at tickets 4, 5  5 6 3 4    6     2     stored in the freed slots 0 and 1
8    enqueue G, ticket 6           5 6 3 4    6     2     full, slot 2 holds 3 and not 6
===  ============================  =========  ====  ====  =================================

Suppose instead that, before step 8, another agent had dequeued C at ticket 2
and stored its own item at ticket 6. Slot 2 would then hold 7, and G at ticket 6
would find the slot ahead of our counter. We move the tail on by one and try
again with ticket 7. In the block, the counter correction at a fill usually
catches this first.

The block compares only the low 16 bits. It takes the signed 16-bit difference d
between the slot's sequence and the value that the ticket expects (t for an
enqueue, t+1 for a dequeue). A match is d = 0, behind is d < 0 and ahead is d >
0. This is exact while our counter is less than 2\ :sup:`15` away from the slot,
and the counter correction at every fill keeps it within one lap.

A 64-byte line holds four slots, and the slot position within the line is p =
t[1:0], because every ring base is 64-byte aligned and N is at least 4. The line
address (bits 47:6) is ``{WINDOW[7:0], base[39:6] + ((t mod N) >> 2)}``. Every
ring therefore lies in one 1 TiB window, set by one register, and the tags need
address bits 39 to 12 only.


Units
-----

==================  ==================================================================  ========================
unit                job                                                                 storage
==================  ==================================================================  ========================
``qae_mesh_if``     north-edge port registers, CHI link credits, flop FIFOs for         flops, eight 64x64
                    command, completion, REQ, RSP, SNP and DAT headers, and the eight
                    DAT quarter FIFOs (``qae_dat_fifo``)
``qae_cmd_buf``     command buffer of ``CMD_DEPTH`` entries, age matrix, retry arbiter  flops
``qae_ticket``      head and tail counters of 128 queues, ticket forwarding             two 128x64
``qae_slot_pipe``   slot address, sequence compare, bank access, completion             two 128x64, four 256x128
``qae_waiter``      parked dequeuers, one linked list per queue                         one 256x34
``qae_own``         tags, line states, fills, writebacks, snoops, hold window, flush    four 64x28
``qae_regs``        register port on clk_reg, crossing into clk_q, queue table          flops
``qae_clk_sel``     interlocked glitch-free selector from clk_pa and clk_pb to clk_q    flops, clock gates
``qae_reset_sync``  one reset synchronizer per clock and reset                          flops
==================  ==================================================================  ========================

``qae_core`` groups the five operation-side units on clk_q. SRAMs, clock gates,
synchronizers and clock muxes sit behind wrappers (``qae_ram_*``,
``qae_clock_gate``, ``qae_sync``, ``qae_clk_mux``). ``CMD_DEPTH`` is the one
sizing parameter. It may be set from 8 to 20, and it is chosen after the first
synthesis to bring the instance count nearest 50,000. That synthesis counted
87,620 cells with 16 entries and 82,905 with 8. Both lie far above the 50,000
planned, so ``CMD_DEPTH`` is 8, the smallest depth allowed. With the clock gates
of release 1.1 the same RTL synthesizes to 57,473 instances (646 gates in place
of about 14,200 enable multiplexers, and 12,400 fewer inverters), and this is
the size that the plan now takes for the block.

A command crosses from clk_mesh into clk_q in a flop FIFO and waits in the
command buffer until the arbiter issues it. The buffer issues the oldest ready
entry. An operation issues only when a completion FIFO entry is reserved for it,
so the pipeline never stalls on the completion port and a snoop never waits for
``cpl_ready``. One buffer entry is kept for wake-ups of parked dequeuers, so
commands can hold at most 7 of the 8 entries. The interface specification gives
the depth of the command port that follows from this.


Pipeline
--------

Slot operations and the engine's own operations share one six-stage pipeline on
clk_q.

=====  ========  =============================================================================
stage  name      work
=====  ========  =============================================================================
S0     issue     oldest ready entry chosen, ticket SRAM and queue table read
S1     ticket    ticket from the SRAM or forwarded, line address, set and slot position,
                 tag and sequence SRAMs read
S2     lookup    four tags compared, the four ways' sequences at that position compared with
                 the ticket in parallel, then selected by the hit way
S3     commit    outcome decided on a line that is still unique, counter and sequence written,
                 younger operations squashed where needed
S4     bank      an enqueue writes its slot, a dequeue reads it
S5     complete  completion pushed into the crossing
=====  ========  =============================================================================

A resident line is written four cycles after issue, well inside the seven that
the requirements allow. The sequence SRAMs are organised by set and slot
position rather than by line. One 64-bit word holds the four ways' 16-bit
sequences of one position in one set, so S1 can read them together with the tags
before the way is known, and every update is a masked 16-bit write.

A two-port SRAM read returns the word as it was before the edge that captured
its address, and a write on that same edge is not seen. So we forward from every
older operation whose write was not yet in the SRAM when our read was captured.

=============  =======  ==============================  =====================
value          read in  forwarded from, youngest first  matched on
=============  =======  ==============================  =====================
head or tail   S1       S2, S3, S4                      queue and counter
slot sequence  S2       S3, S4                          set, position and way
=============  =======  ==============================  =====================

For example, take an enqueue at ticket t, any other operation, and a dequeue at
ticket t, issued in three consecutive cycles. The enqueue writes sequence t+1 at
the end of its S3, on the same edge that captures the dequeue's sequence read.
Without forwarding from S4 the dequeue would read t and report the ring empty.

Ticket forwarding from S2 and S3 is speculative. An operation there has not
committed yet, so S1 takes the ticket plus one of the youngest older operation
of the same queue and counter in S2 or S3, whatever that operation's outcome
turns out to be, and the outcome rules below repair the guess. From S4 it takes
only the value that the operation there actually wrote to the counter, so an
operation in S4 that wrote nothing is passed over for the next older source or
the ticket SRAM. Sequence forwarding is exact, because
it takes the value actually written in S3, or failing that the one in S4. Tag
reads are not forwarded. An operation that looks its line up right behind the
line's fill therefore misses and retries.

Two loops must close in one cycle. Consecutive operations on one queue need the
previous ticket plus one in S1. The sequence written in S3 must reach the
compare in S2, and the S3 outcome also steers the squash and the next issue
choice. The S2 lookup and this S3 loop are the paths to watch in timing.


Outcomes
--------

The S3 outcome decides what happens to the operation and to the younger
operations of its queue.

=======  ===================  =====================  ====================  ==================
outcome  enqueue              blocking dequeue       non-blocking dequeue  younger operations
=======  ===================  =====================  ====================  ==================
match    OK, tail + 1,        OK with payload,       OK with payload,      go on
         wakes a waiter       head + 1               head + 1
behind   FULL                 parks (WAIT_FULL if    EMPTY                 same outcome, see
                              no waiter entry free)                        below
ahead    tail + 1, retries    head + 1, retries      head + 1, retries     squashed
miss     waits for the fill,  waits for the fill,    waits for the fill,   squashed
         retries              retries                retries
=======  ===================  =====================  ====================  ==================

A counter moves only at a commit, by one on an ahead outcome, or by the
correction at a fill. A behind outcome keeps the counter. The younger operations
of the same queue and counter then take the same outcome in age order without a
second pass, and each carries the counter value of the operation that it repeats.
Had they gone round again they would read the same counter and the
same slot, and nothing can change that slot while we hold the line. The
exception is an operation on the other counter that commits between the two,
because it can change the slot. The younger operation then does not take the
behind outcome, and it is repaired or squashed as described below. From release
1.3 a repeat, and likewise a repair, is squashed while a snoop has a line
closed, because neither looks its line up again and a stream of them would keep
the snoop's drain waiting. Ahead and miss outcomes squash the younger operations of
the queue that took tickets after them, and those return to the buffer in age
order. This keeps the completions of each queue in ticket order,
and it keeps a queue that reports FULL or EMPTY at one operation per cycle.

The commit between is usually the one operation of the other kind that a ring
at its edge lets through, and then we know where the younger operation commits.
Take a ring of four slots with the tail at 8 and the head at 4. An enqueue A at
ticket 8 finds slot 0 holding item 4 and reports FULL. A dequeue B then commits
at ticket 4, takes item 4 and writes sequence 8 into slot 0. The next enqueue C
took ticket 9 from A in S3, but its real ticket is 8, which is exactly the slot
that B has just freed. So C commits at ticket 8 in B's slot, with the counter
value that A carried (tail 9), and the ring is full again. This is a repair.
The same holds for dequeues at an empty ring with one enqueue between.

A repair is decided from registers. When C is in S2 it sees that its ticket was
forwarded from S3 and that A, now in S4, left the ring at its edge (a behind
outcome or a repair). C then drops its own lookup and takes A's counter value,
whose ticket, one less than that value, is C's real ticket, and the slot that
the operation in S3 writes, together with the sequence it would write there. In S3, C commits if that operation committed on the other
counter of the same queue and wrote exactly the sequence that C's real ticket
expects. Any other write to the queue's counters between the two squashes C as
before. After a repair the ring is back at its edge, so the operation after C
repeats the behind outcome, and the counter value that it takes over is one more
than C's. The repair's sequence write is not forwarded to S2. The next operation
on its counter does not use its lookup, and the next two on the other counter
work on other slots of the ring, which an assertion in the RTL checks. A queue
at its edge with commands back to back therefore keeps one operation per
cycle when single operations of the other kind come between its FULL or EMPTY
outcomes.

A tag miss, or a line that is held but no longer unique, or a line closed to new
operations, all count as a miss. An operation that missed in S2 but finds its
line resident in S3, filled in between for an older operation, returns to the
buffer ready to issue again, and no second fill is sent. A command with the reserved opcode, or for a
queue that is not enabled, completes with BAD_REQUEST and takes no ticket. The
status codes are listed in the interface specification.


Counter correction at a fill
----------------------------

While a line is away, other agents can move its slots on by any amount. At every
fill the engine therefore reads the 64-bit sequence s of each of the line's four
slots, at ring index i, and raises the queue's counters to what that slot proves
has been used.

=======================  ==============================  ==========================
slot condition           meaning                         new lower bounds
=======================  ==============================  ==========================
s mod N = i mod N        free for ticket s               tail and head >= s - N + 1
s mod N = (i + 1) mod N  holds the item of ticket s - 1  tail >= s, head >= s - N
=======================  ==============================  ==========================

Each counter becomes the largest of its old value and the four slots' bounds.
Counters never move backwards. Take N = 8 with our tail at 0, and a peer that
enqueues and dequeues ticket 0 while the line is away. Slot 0 now holds sequence
8, which is free for ticket 8, so our tail moves to 1 and not to 8. Tickets 1 to
7 have not been used and must not be skipped. A counter that these bounds leave
short still reaches the right value through ahead outcomes, one ticket a pass.

The correction is written into the ticket SRAM at the fill's S3. An operation of
the same queue that read the counter around that edge without seeing the
correction would hold the old value, and an ahead outcome could then move the
counter back past the correction. The RTL forwards the corrected counters from
the fill in S2 to S4 like any other ticket write, and a fill waits at S0, for up
to two cycles, while S1 or S2 holds an operation of its queue. No slot operation
issues while it waits. The pipeline model takes a different route to the same
end, described under Verification. The peer run covers a fill that moves a
counter with operations right behind it.

A dequeue updates only the 16-bit sequence, while an enqueue writes the full
64-bit sequence into the bank with the payload. When a line leaves, each slot's
64-bit sequence is brought up to date by adding the 16-bit difference to the
bank's copy. At most one dequeue can follow the last bank write of a slot, so
the difference stays below N, which is exact for every legal ring size.


Ownership engine
----------------

The engine holds the four tag SRAMs (address bits 39:12, set from address bits
11:6), a state per line (valid, unique, dirty) in flops, eight miss entries and
the writeback entries. A miss allocates a miss entry and sends ReadUnique. At
most one miss entry exists per line, and a later miss on the same line waits on
it. The two 256-bit CompData beats fill the four banks and the sequence SRAMs,
and CompAck follows both beats. The miss entry and its txn_id are free again
once both beats are in, even while the CompAck still waits to leave. A line
filled as UD_PD is dirty from the start, and any other line becomes dirty when
an OK enqueue or dequeue writes it.
A line that a SnpShared left shared is never upgraded in place. An operation on
it misses, and the engine drops the shared copy and sends a new ReadUnique.

A victim is chosen among lines with no pending operation. It is written back
with WriteBackFull when dirty, or dropped with Evict when clean. A WriteBackFull
stays open until its second CopyBackWrData beat has left the block, and an
Evict until its Comp has arrived. Until then the entry is held, the line counts
as the block's for snoops, its txn_id stays in use and a flush cannot end. A
ReadUnique is never sent for a line whose writeback or evict is still open. The
entry that evicts a line sends its own ReadUnique only after that writeback or
evict has ended, so a fill never lands in a way whose old line is still open.

Fills, snoop reads and writeback reads of the banks and sequence SRAMs enter the
pipeline at S0 as operations of their own, ahead of slot operations, so they
never collide with slot operations on the SRAM ports. A snoop or a victim waits
until no operation on its line is between S1 and S4, and S3 commits only on a
line that is still unique. Since an operation issues only with a completion
entry reserved, the drain after S3 never waits on the completion port.

The hold window limits ownership ping-pong between producers. A snoop to a line
that is unique, was filled less than ``HOLD`` clk_q cycles ago and has a command
waiting for that fill is held until the window ends or the last such command
has made its pass. When the window has ended, or the line is not unique, or no
command waits for it, the line is closed to new operations at once. An operation that looks the line up after that takes the
miss outcome, returns to the buffer and waits for a refill. The snoop is
answered once no older operation on the line is between S1 and S4. The window is
a time bound and never an event, so under steady local traffic a snoop is still
answered. The engine may end a window early, and a bench must treat ``HOLD`` as
an upper bound only.

Both halves of this rule are needed. Without the close, three operations that
take turns on the line can keep S3 and S4 busy for ever, and the snoop is never
answered. With it, the message model bounds the answer at the hold window plus
two cycles. Answering before S3 and S4 have drained would let an S4 bank write
land in a line that is no longer unique (Notchback-QAE design review, R2).

A flush (``CTRL.flush``) closes the command port, pauses issue of slot
operations, lets the issued ones finish, waits for open fills and writes back
or evicts every owned line. No new slot operation issues during a flush, so the
only ReadUniques sent during it are those of misses taken before it or by the
operations that it lets finish. The flush sets ``STATUS.flush_done`` only once
every owned line has been written back or evicted and every CopyBackWrData and
CompAck has left the block, so the block has nothing of its own open on the
link when software sees the flag. Issue then resumes. When ``rst_q_n``
releases, the engine runs the same flush before the command port opens, because
lines resident from before the core reset can carry sequences far from the new
counters.


Waiter lists
------------

A blocking dequeue that finds its ring empty parks. The waiter unit keeps one
linked list per queue in the 256x34 SRAM, each entry holding requester, request
tag and next index, with head and tail pointers in flops and a free list. A
parked dequeue holds no ticket. A committed enqueue wakes the oldest parked
dequeuer of its queue, which re-enters the command buffer through the kept entry
and issues like a new blocking dequeue. If it finds the ring empty again, it
parks again. A committed dequeue that leaves items in its ring also wakes the
oldest waiter of its queue. A queue's wake-up requests are held in one flag, so
an enqueue that commits while the flag is set adds no wake-up, and the dequeue
makes up for it.

Our own operations wake waiters, but the enqueues of other agents are seen only
by polling. When ``POLL`` is not zero, every ``POLL`` clk_q cycles the waiter
unit wakes the head of every non-empty list, one list after another. A blocking
dequeue that would park when all 256 entries are in use completes with
WAIT_FULL instead.


Memories
--------

All 21 macros come from the ASAP7 fake-SRAM set. Their pins lie on one edge on
M4, so they are placed R0 or mirrored, never rotated, with the pin edge towards
their logic.

======================  ====================  ==================  ============  =====  ==========
function                wrapper               kit macro           size (um)     count  area (um2)
======================  ====================  ==================  ============  =====  ==========
head and tail counters  ``qae_ram_rf128x64``  fakeregfile_128x64  8.36 x 33.6   2      562
slot sequences          ``qae_ram_rf128x64``  fakeregfile_128x64  8.36 x 33.6   2      562
tags                    ``qae_ram_tag``       fakeram7_64x28      14.63 x 6.0   4      351
slot banks              ``qae_ram_bank``      fakeram_256x128     16.72 x 84.0  4      5,618
waiter lists            ``qae_ram_waiter``    fakeram7_256x34     8.93 x 42.0   1      375
DAT crossings           ``qae_ram_rf64x64``   fakeregfile_64x64   8.36 x 28.0   8      1,873
total                                                                           21     9,340
======================  ====================  ==================  ============  =====  ==========

The counter SRAMs hold one 64-bit counter per queue. Both are read together, and
only on an edge that takes an operation at S0, either a slot operation from the
buffer or an engine operation. Nothing else reads them, and the queue
initialization after a ``QCFG`` write only writes them. A sequence SRAM row is
``{set[5:0], position[0]}``, with positions 0 and 1 in one macro and 2 and 3 in
the other, and each word is ``{way3, way2, way1, way0}`` at 16 bits each. Bank p
holds slot position p of line ``{way, set}`` at row ``way * 64 + set``, as
``{sequence[63:0], payload[63:0]}``. A tag SRAM serves one way. Each of the
eight 64x64 macros carries one 64-bit quarter of a DAT beat, four for each
direction, and the DAT header runs beside them in a flop FIFO.

The macros' timing views are typical only (0.7 V, 25 C). They take a 10% derate,
and every timing figure that rests on them in this document is an estimate. Some
ship no usable simulation model, so each has a behavioural model of our own with
the kit's pin names.


Clocks
------

========  ==================  =============================================
clock     period              source
========  ==================  =============================================
clk_pa    1.111 ns            performance PLL, selector input 0
clk_pb    2.5 ns              always-on fabric PLL, selector input 1
clk_q     1.111 ns or 2.5 ns  selector output, then a test mux and one tree
clk_mesh  1.0 ns              mesh stop
clk_reg   10 ns               system control
scan_clk  10 ns               tester, through a test mux into every domain
========  ==================  =============================================

clk_pa runs at 900 MHz in the faster speed grade of release 1.6 and at 800 MHz
(1.25 ns) in the part that releases 1.0 to 1.5 were closed for. Static timing
closed at 1.111 ns also holds at 1.25 ns, because only setup depends on
clk_pa's period, so one layout serves both parts.

clk_q runs all the core logic and every SRAM except the clk_mesh side of the DAT
FIFOs. clk_pa and clk_pb are asynchronous to each other, and clk_mesh and
clk_reg are asynchronous to everything.

The selector follows the interlocked scheme in the section on glitch-free clock
selection in the guide to timing, clock control, reset and clock-domain
crossing. ``clk_sel`` first passes a two-flop synchronizer in each source
domain. Side A then requests with ``~sel & ~en_b`` and side B with ``sel &
~en_a``, and each request passes two flops of its own clock to give ``en_a`` or
``en_b``. An integrated clock gate on each raw source clock takes the enable,
and its latch changes only while that clock is low. One kit OR2 cell joins the
two gated clocks. The flops take test-muxed copies of clk_pa and clk_pb and
clear asynchronously on ``rst_por_n``. ``clk_sel_ack`` is ``en_b``.

A switch from A to B takes at most two clk_pa cycles to synchronize ``clk_sel``,
two more to drop ``en_a``, two clk_pb cycles to raise ``en_b`` and one to the
first gated edge. At 1.111 ns that is 4 x 1.111 + 3 x 2.5 = 11.9 ns, or 4.8
clk_pb cycles. The switch back takes 4 clk_pb cycles to drop ``en_b`` and 3
clk_pa cycles for the new side, 13.3 ns or 5.3 clk_pb cycles, against the 8
allowed (5 and 5.5 cycles at 1.25 ns). A synchronizer whose first flop resolves
late adds one cycle of its clock. On the switch back only two synchronizers can
do so, the one of ``clk_sel`` on the clk_pb side and the one of ``en_b`` on the
clk_pa side, because the clk_pb side's own enable synchronizer samples a
request that is already in clk_pb. That switch then takes 16.9 ns (6.8 clk_pb
cycles) at 1.111 ns and 17.5 ns (7.0 cycles) at 1.25 ns, within the 8
allowed. The simulation shows the nominal
figures. Every clk_q pulse is a whole phase of one source, so none is narrower
than the high time of clk_pa, 0.5555 ns at 900 MHz and 0.625 ns at 800 MHz,
which is the limit of half the faster period at each. The bench measures this
logical pulse with zero-delay cells. In the layout the selector's OR rises
about 57 ps and falls about 65 ps after clk_pa at SS, so its low phase is some
7 ps shorter than half the period, and the tree takes more off at the sinks
(477 ps low at the narrowest sink on R16a, without credit for the common
path). The kit's widest minimum pulse width in the clock path is about 136 ps
(ICGx8DC), so the pulse-width check keeps more than 340 ps in hand. The selector bench measures both figures.
This holds only while ``clk_sel`` stays put until ``clk_sel_ack`` has followed
it. Each side's request looks at the other side's enable, not at the request
still in its flops, so a reversal in mid-switch can raise both enables for a
few cycles. The interface specification therefore lets ``clk_sel`` change only
once the previous switch has completed.

Each clock root (clk_mesh, clk_reg and the selector output) has a test mux that
passes scan_clk when ``test_mode`` is 1. The selector's clock gates take the raw
clocks, and only its synchronizer flops see test-muxed copies.


Clock gates
-----------

Most registers load only now and then. A queue table entry changes when its
queue is configured, a FIFO word when it is written, a waiter head when its
list changes. In release 1.0 each such register held its value through an
enable multiplexer, about 18,000 of them, and all 19,400 flops saw every clock
edge. The hand-off power run of release 1.0 put 26.4 of the 29.7 mW of cell
power in ``perf`` on the clock, while the flops changed state 0.009 times a
cycle on average. From release 1.1 on, registers that share a load enable get
one integrated clock gate (``qae_clock_gate``), written in the RTL beside the
group it drives, and the multiplexers go.

The gate is the kit's ICG cell. Its latch passes the enable while the clock is
low and holds it while the clock is high, so the gated clock has no glitch.
Its test pin takes ``scan_en``, so in shift every gate passes the clock and
every chain shifts, while in capture the functional enables act as they do in
operation. The selector's two gates are the same cell, but their test pins are
tied low, so that a stray ``scan_en`` outside test mode can never open both
sources at once.

Groups are chosen per entry or per word wherever a unit holds an array:

================  ==============================================  =======================  =============================================================
unit              group                                           copies x width           enable
================  ==============================================  =======================  =============================================================
register block    queue table entry, configuration bits           128 x 13                 table write to that queue's configuration word, or core reset
register block    queue table entry, ring base                    128 x 26                 table write to that queue's base word, or core reset
register block    WINDOW, HOLD, NODE, POLL                        1 x 8 to 16 each         write to that register, or its reset
register block    held request on clk_reg and on clk_q            2 x 43                   request taken
register block    read data on clk_reg and on clk_q               2 x 32                   answer ready
command buffer    entry (payload, queue, opcode, requester, tag)  8 x 99                   entry allocated to a command or a wake-up
command buffer    age matrix                                      1 x 64                   any entry taken
waiter lists      list head, list tail                            128 x 8 each             list opened, popped or linked
waiter lists      work, woken, pending and pick registers         8 x 7 to 33              step of the list engine
ownership engine  fill staging, engine operation, beat            6 x 4 to 263             stage or engine loaded
ownership engine  reader and snoop headers, reader sequence       4 x 32 to 54             reader or snoop started
ownership engine  hold slot line, hold count                      16 x 8 or 16             slot allocated, or count running
ownership engine  miss entry victim tag, response fields          16 x 28 or 15            victim chosen, response taken
mesh interface    crossing FIFO word                              64 words, 34 to 99 bits  write of that word
mesh interface    completion data, REQ, RSP and DAT flits out     4 x 39 to 297            next flit loaded
================  ==============================================  =======================  =============================================================

That is 646 gates over 14,683 of the 19,401 flops (76%). Groups narrower than about four bits stay on multiplexers,
since a gate costs more than the multiplexers it saves. The following are never
gated: synchronizers and reset synchronizers, the clock selector and its flops,
the Gray pointers of the crossing FIFOs, and registers that load every cycle
(the slot pipeline's stage registers, the port registers of the north edge and
the credit counters). Some groups keep their multiplexers because their enable
comes too late. These are the miss entries' allocation fields and the line
dirty bits, which load on the S3 miss or commit outcome, the command buffer
entries' state and wait fields, which load on the S3 result, and the closed
line register of the ownership engine.

Functional flops take their reset synchronously, so a gated group with a reset
has the reset in its enable (``load | ~rst_n``). Otherwise a reset would not
reach flops whose gate is closed, and a group would leave reset with stale
contents.

A gate's clock pin sees the clock earlier than its flops do, by its own delay
and the small tree below it, about 60 ps at SS. Its enable has that much less
time than a flop's data input, and the gate's own setup time comes off as well,
52 ps for the ICGx1 to ICGx4 cells and 92 ps for ICGx8DC at SS. An enable
launched by a flop at SS in ``perf`` then has 1,111 - 38 (uncertainty) - 80
(skew) - 60 (early gate clock) - 26 (OCV) - 52 (gate setup) - 85 (clock to
output) = 770 ps, or 733 ps after the data derate, against about 810 ps for a
path that ends at a flop (909 and 950 ps at 1.25 ns). Enables therefore come from flops through a few
levels of logic, such as a decoded write index or a stage valid bit. An enable
that would come from an SRAM read, a wide compare or the S2 and S3 outcome logic
stays on its multiplexer. The timer checks setup and hold at every gate in
every mode at every corner, with the same uncertainty and OCV as the flops.

The gates add a stage to the clk_q path. Release 1.0 measured 368.5 ps of
insertion against 420 ps, of which about 90 ps came before the tree. With gates,
the tree above them drives 646 gates and about 4,700 ungated flops instead of
19,400 flops, so it is a level shallower, and the budget is as follows.

=====================================================  ===========
item                                                   ps at SS
=====================================================  ===========
port buffer, selector gate and OR, test mux            about 90
tree from the test mux to the gates                    about 230
gate and the tree below it                             about 60
total, against 420                                     about 380
=====================================================  ===========

Skew is judged over gated and ungated flops of a domain together, against 80
ps. An ungated flop hangs one gate stage higher in the tree than a gated one,
so the tree builder, which builds from the clock sources through the gates,
balances each gated branch against the ungated leaves. The mesh side has
gates too (its FIFO words and outgoing flits), and clk_mesh keeps its 350 ps
because the delay chains that balance the trees for scan shift sit on the test
muxes' scan_clk inputs, out of the functional clock paths (see Clock tree).

The power estimate scales release 1.0's hand-off figures (TT, the workload's
activity). Of the 26.4 mW driven by the clock, 8.85 mW was the tree, so a flop
cost at most 0.90 uW. The ungated flops, about 4,700, keep about 4.2 mW. The
gated ones, about 14,700, see a clock edge only in cycles where their gate
opens, a few percent of cycles in the workload, about 0.7 mW in all. The tree's
power follows the capacitance of its sinks, 4,700 x 0.49 fF plus 646 gates x
about 3 fF, or about 4.2 pF against 9.5 pF, so about 3.9 mW. The gates
themselves add about 1 mW, and the logic that no clock drives stays at 3.3 mW.
Cell power then comes to about 13 mW against the release's target of 15 mW.
The hand-off power run measures it.

By unit, the flops' own clock power at 0.90 uW a flop, with a gate open in 5%
of cycles (the clock tree and the gates come on top):

====================  ======  ======  ========  ========
unit                  flops   gated   1.0 (mW)  1.1 (mW)
====================  ======  ======  ========  ========
register block        5,256   5,196   4.73      0.29
command buffer        904     848     0.81      0.09
waiter lists          2,741   2,185   2.47      0.60
ownership engine      2,843   1,414   2.56      1.35
mesh interface        6,105   5,040   5.49      1.19
slot pipeline         1,520   0       1.37      1.37
total of these units  19,369  14,683  17.43     4.88
====================  ======  ======  ========  ========

The slot pipeline stays the largest ungated group, since its stage registers
load every cycle while operations flow.


Resets
------

Every reset is asynchronous and active low. Each one is synchronized in every
clock that it resets by a ``qae_reset_sync``. Two flops with an asynchronous
clear assert at once and release on the clock, and two more flops on the same
clock without a clear follow them. The output of the last flop is the functional
reset, used synchronously. Both edges of every functional reset are therefore
timed paths. Only these first two flops and the selector's flops have an
asynchronous clear, and they stay off the scan chains. In test mode the
asynchronous clears are held off (the reset input is ORed with ``test_mode``).

==============  ==========================  ==================================================
reset           synchronized in             resets
==============  ==========================  ==================================================
``rst_por_n``   clk_pa, clk_pb (selector)   the clock selector only
``rst_q_n``     clk_q                       command buffer, waiter lists, queue table,
                                            ``CTRL`` and ``POLL``, slot operations in S0 to S2
``rst_mesh_n``  clk_mesh, and clk_q as the  mesh side and credits, and on clk_q the ownership
                link reset                  engine, line states, miss entries, S3 to S5, every
                                            engine operation
``rst_reg_n``   clk_reg                     register port side
==============  ==========================  ==================================================

The command and completion FIFOs are reset while either ``rst_mesh_n`` or
``rst_q_n`` is asserted, and the CHI FIFOs and DAT FIFOs while ``rst_mesh_n``
is. Each FIFO leaves reset only when both its sides have. ``WINDOW``, ``HOLD``
and ``NODE`` are reset only while ``rst_q_n`` and ``rst_mesh_n`` are both
asserted, as at power-on. The flush after a core reset writes lines back
through the home node that ``NODE`` names, and the buffered commands go on
after a mesh reset, so neither reset alone may clear them.

No port accepts a transfer while the logic behind it is in reset. ``cmd_ready``
rises only when the mesh side, the clk_q side and the engine are out of reset
and no flush is running. That condition is a level
(``core_open``) from clk_q, synchronized into clk_mesh. Receive credits on the
CHI link are granted only when the mesh side and the engine are out of reset. An
access to a clk_q register is acknowledged only when the clk_q side has made it.

A core reset alone (``rst_q_n``) clears the command buffer, the waiter lists and
the queue table, and stops issue. Slot operations in S0 to S2 are cancelled, and
those in S3 and later finish their bank write, so no slot is left torn. The
engine keeps its lines and goes on answering snoops and taking fills. When the
reset releases, the engine flushes every owned line, and only then does the
command port open. Commands and completions in the crossing are lost. clk_q
keeps running through a core reset, because ``rst_q_n`` never reaches the
selector.

A mesh reset alone (``rst_mesh_n``) resets the mesh side and, as a link reset,
the engine. Every owned line is dropped without a writeback, so its data is
lost, and a planned mesh reset must follow a flush. Operations waiting for a
fill complete with LINK_ERROR once the reset ends. Other commands in the buffer
carry on, through the window and home node that ``WINDOW`` and ``NODE`` still
hold. The contents of the command and completion FIFOs are lost.

A register reset alone (``rst_reg_n``) resets the register port side only. An
access already passed to clk_q is completed there, and its acknowledge is
dropped. If that access waits for the link reset (a ``WINDOW``, ``HOLD`` or
``NODE`` write, or the counter setting of a ``QCFG`` write), it is made when the
link reset ends. The next access is served at once, unless it must wait for the
link reset too, and then it waits behind the dropped one. Only one dropped
access is parked: one that a second register reset drops while it waits behind
the parked one stays in the clk_q side until the link reset ends, and the
access after it waits too.

``rst_por_n`` is asserted at power-on while both PLLs run, and never during
operation. With it on its own, a core reset can never stop or glitch clk_q.


Modes
-----

All three modes run on the one layout.

=========  ==================================  =============================================
mode       clocks                              case analysis
=========  ==================================  =============================================
``perf``   clk_pa, clk_pb, clk_q from clk_pa,  ``test_mode`` 0, ``scan_en`` 0, selector on A
           clk_mesh, clk_reg
``eff``    clk_pa, clk_pb, clk_q from clk_pb,  ``test_mode`` 0, ``scan_en`` 0, selector on B
           clk_mesh, clk_reg
``shift``  scan_clk                            ``test_mode`` 1, ``scan_en`` free
=========  ==================================  =============================================

The ``shift`` mode leaves ``scan_en`` free with the scan ports' 4 ns budget,
so it times shift and capture at scan_clk, and every clock gate passes scan_clk
to the timer.

Every crossing between asynchronous clocks goes through a synchronizer, a Gray
pointer or a held-data handshake, and is constrained with a maximum delay of the
faster clock's period and no hold check.


Scan
----

There are eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``. The ports are in
the RTL from the start with the outputs tied low, and the chains are stitched by
location after the first global placement. A chain stays within one clock
domain, and each domain's chains are equal to within one flop (in release 1.4
four of 3,165 flops and one of 3,164 on clk_q, 1,751 and 1,750 on clk_mesh and
88 on clk_reg).

A scan flop's output reaches the next flop's scan input with almost no logic,
so every hop whose capture clock arrives later than its launch clock needs hold
buffers. Chains stitched by location hop between gated and ungated branches
whose arrivals differ by up to the skew, which cost release 1.1 3,999 buffers
on scan inputs. From release 1.2 the chains are stitched again once the clock
trees stand. Release 1.2 took each domain's flops in the order of a walk down
their tree, which kept neighbours on one branch but jumped across the die
between the upper branches (694.1 mm of wire in R12 against 640.7 mm). From
release 1.4 the flops of a domain are grouped by the net at their clock pin (a
power gate's output or a leaf buffer's), each group stays whole on its chain,
and the groups follow each other by location, each entered near the end of the
last. Within a group a greedy path, shortened by 2-opt, orders the flops. Each
hop is weighed by its length plus 3 um for every ps by which its estimated
shift hold at FF falls under 21.5 ps, since on R12 most scan-input buffers sat
on short hops within one leaf from lightly loaded flops. The estimate is a fit
to the placement estimate on R12's trees (clock to output, 0.68 ps per um of
hop, the skew between the two flops and 0.07 ps per ps of tree latency that
they do not share). The order is cut into the domain's chains, and each chain
keeps its ports and their buffers. The kit's scan flop has only an inverted output, so a chain inverts at
every stage, and no scan flop has an asynchronous clear. This is why the reset
synchronizers' first flops and the selector's flops are left off the chains.


Ports, registers and the link
-----------------------------

The interface specification gives the bit layouts of commands, completions,
registers and flits, the handshakes, the port timing and the outcome wherever
two requests meet. In outline:

* The command port carries queue, opcode (enqueue, blocking dequeue,
  non-blocking dequeue), a 64-bit payload, requester and tag. The completion
  returns requester, tag, status and the dequeued payload.
* The statuses are OK, FULL, EMPTY, WAIT_FULL, LINK_ERROR and BAD_REQUEST.
* The register port on clk_reg holds the control and status registers, the ring
  window, the hold window, the poll interval, the node IDs, and a base and a
  configuration register for each of the 128 queues. Writing a queue's
  configuration also sets its head and tail to 0, by an operation through the
  pipeline.
* The link uses a small CHI subset, with flit layouts of our own. The block sends
  ReadUnique, WriteBackFull, Evict and CompAck, receives SnpShared, SnpUnique and
  SnpCleanInvalid, and answers them with SnpResp or SnpRespData. Line data always
  carries every slot's 64-bit sequence up to date.


Floorplan
---------

The macros take 9,340 um2. Of the 50,000 instances about 17,000 are flops.
Nearly every flop becomes a scan flop of 0.36 um2, so the flops alone cover
6,200 um2. The count below comes from bit widths, with the 16 buffer entries
first planned, and is an estimate until the first synthesis replaces it.

==========================================================  ======
group                                                       flops
==========================================================  ======
command buffer, 16 entries, and age matrix                  2,700
queue table, 128 x 39 bits                                  5,000
waiter list pointers, 128 x 2 x 9 bits                      2,300
pipeline stages and forwarding                              1,600
line states (256 x 3), miss and writeback entries           1,500
north-edge port registers                                   1,100
flop FIFOs for command, completion, REQ, RSP, SNP, headers  2,300
registers, synchronizers, selector                          500
total                                                       17,000
==========================================================  ======

The other 33,000 cells average about 0.07 um2, which with taps gives about 8,500
um2 of standard cells.

We define utilization as standard-cell area, taps included, over the core area
less the macro footprint, and a script of the project measures it this way. The
sign-off report counts the macros as cells too and will read near 73%. At 56%
the core needs 9,340 + 8,500 / 0.56 = 24,500 um2. The east column needs the FIFO
row (28 um), a channel of at least 10 um, the banks (84 um), the DAT port logic
under the pins and the halos, about 140 um in all. We take a core of about 155
um wide by 158 um high, which gives an aspect of 1.02 against the 1.3 allowed.
The outline is computed again from the synthesized area and fixed at RTL freeze.
The frozen netlist of release 1.0 (82,905 cells with CMD_DEPTH 8) gave a core of
182.628 by 183.060 um and a die of 186.948 by 187.380 um, or 35,030 um2.

Release 1.1 kept that outline, and its clock-gated netlist filled it to only
49.3% after placement. Release 1.2 takes the same netlist into the outline that
the outline step gives it at 56%, with the step's method unchanged:

==========================================  ==================================
item                                        release 1.2
==========================================  ==================================
standard cells (synthesized, 57,452)        9,775 um2
growth to scan flops                        1,413 um2
taps and end caps (estimate)                331 um2
cells at 56%                                20,570 um2 of rows
macros                                      9,340 um2
core                                        172.854 x 173.070 um, 29,916 um2
die (2.16 um margin)                        177.174 x 177.390 um, 31,429 um2
aspect                                      1.001
==========================================  ==================================

The outline step of release 1.2 is that release's freeze, and its die joins
the limits at 31,600 um2. Placement then adds port buffers and the repair's
buffers, so the placed layout reads 57.8%, as release 1.0's read 57.9% over
its 56.0% at the outline, and the floorplan check holds it within the 3%
tolerance. The check holds the outline step, which puts the netlist at hand
into the frozen core, within 3 points of 56%, and what placement adds within
3 points of that, so RTL changes after the freeze count against the first
budget (release 1.7: 56.8% at the outline, 59.0% placed). The core is 9.8 um narrower and 10.0 um lower than release 1.0's.
The cell area, not the macro arrangement, still sets it. The east column keeps its width
of 94.96 um (four banks of 16.72 um and two bank channels of 14.04 um, matched
by eight FIFOs of 8.36 um and four FIFO channels of 7.02 um) and its stack of
port strip, FIFO row, channel and banks, so all of the lost height comes out of
the rows under the banks, which are now 33.0 um tall (43.0 um before). The west
region is 77.9 um wide. Its bottom holds the waiter RAM, the ticket and sequence
column (30.76 um) and a channel between that column and bank 0, 67.8 um with
one tap run of 14.04 um, so 10.1 um are left over.

::

                            north edge: mesh stop ports
     +---------------------------------------------------------------------+
     | cmd, cpl, REQ, RSP, SNP logic         | DAT port logic              |
     |                                       | [Fi Fi Fi Fi] [Fo Fo Fo Fo] |
     | ownership engine                      |    channel >= 10 um         |
   W | register   command buffer             | [B0][B1]  slot   [B2][B3]   |
     | block      retry arbiter   [tag x4]   |           pipe              |
     | clock sel             [S][S]          |                             |
     |                      - gap -    |     |   bank read-data merge      |
     |              [waiter][T][T]     |     |                             |
     +---------------------------------------------------------------------+
       T counters, S sequences, B banks, Fi and Fo DAT FIFOs in and out

The DAT FIFOs sit under the DAT pins and the banks directly below them, so the
512-bit fill and snoop path runs a short vertical distance. The channel between
the FIFO row and the banks is there because the north edge is most crowded at
that point. Counters, sequences and tags lie together between the command buffer
and the banks, which keeps the S2 lookup short. Macros keep halos wide enough
for their pin escapes, and rows beside them are tall enough to take taps.

In release 1.1 the ticket and sequence column stood against bank 0 with the two
pairs abutted, so the only way from the logic inside the column to the banks and
to the command buffer ran on M6 over the macros, and nine S2 and S3 nets there
overflowed M6 until its routing reserve was taken to zero. From release 1.2 the
column has two openings. A gap of 14.04 um of rows parts the counters from the
sequences, and a channel of 14.04 um (17.44 um as placed) lies between the
column and bank 0 and joins the gap to the rows under the banks. The column is
moved west by whole sites until an M7 strap of the core grid crosses each of its
register files well inside its edges, since that strap alone joins their own
M6 straps to the mesh (3.40 um for the outline of release 1.2). The rows under
the banks take the merge of the four banks' read data, whose 512 inputs come
from both bank channels at once, so global placement fills them to at most 60%,
as it fills every channel between macros to at most 50%. Release 1.4 raises
the FIFO channels and the channel above the banks to 70% and the rows under
the banks to 75%, keeps the bank channels at 50%, and holds the rows under the
north pins west of the column to 65% (see Respin, Density).

The north edge carries 1,054 pins on M5 and M7, in the mesh stop's order. From
west to east come the command port, the completion port, then REQ out, RSP in,
RSP out, SNP in, DAT in and DAT out. Each CHI group runs flitv, the flit from
bit 0, then lcrdv, and the interface specification lists every pin. At
two-track spacing the 172.9 um edge offers 1,800 slots on M5 (0.096 um) and
1,350 on M7 (0.128 um). The 598 DAT pins fall over the east column of 95.0 um,
where they use 35% of its 1,730 slots, and the other 456 take 32% of the 1,419
slots of the west part. The west edge carries 108 pins on M4 and M6 at 0.576
um, 62 um of edge running down from the middle. Signals use M1 to M7.

Rows are cut round every macro's halo (1.944 um beside it, 1.08 um above and
below), and a tap cell stands every 25 um in a row, with end caps that serve as
taps at both ends of every run, so even the shortest runs get their taps. Those
are the runs between two FIFOs (3.13 um after the halos) and in the bank
channels (10.15 um). The strips along the column, the edge and the gap are at
least 14.04 um wide.

Cells are spread at placement with a routing reserve of 10% on M6, the only
horizontal layer over the SRAMs, and 20% on M5 and M7. The router itself takes
M6 whole. Along bank 2's pin edge the pin escapes leave 4 to 9 M6 tracks to a
routing cell, and capacity counts in whole tracks, so any reserve there takes
one of them. A reserve of 5% left the same two tracks over as one of 10%.

The power grid has rails on M1 and M2, straps on M5 and M6 at 2.16 um that also
take the SRAMs' M4 pins, sparse M7 straps at 10.24 um, and the main mesh of 2 um
straps on M8 and M9 at 10.08 um. The pitches are those of release 1.0, and so is
the bump plan of the integration notes, a bump for each rail every 40 um. The
counters and sequences carry their own M6 straps at 6.48 um, which leaves more
M6 tracks to the nets that cross them. The same power is drawn from an area
11.5% smaller, so the static drop is expected to grow about in proportion,
from 1.98% on VDD and 2.57% on VSS (sign-off of release 1.1, which counts the
SRAMs twice) to about 2.2% and 2.9%, and from at most 0.78% and 0.87% by the
hand-off method to about 0.9% and 1.0%. These are estimates. The VSS figure
at sign-off is the one nearest the 3% limit, at the north-east FIFOs, which
lie farthest from a VSS bump. No pins or straps are needed on the east and
south edges.


Clock tree
----------

The clk_q path from the pin runs through the port buffer, the selector's clock
gate and OR, one test mux and the tree. The cells before the tree cost about 90
ps at SS in LVT, which leaves about 330 ps of the 420 ps insertion limit for a
tree whose root sits near the middle of the west edge. A tree reaching across
about 170 um costs about 300 ps. clk_mesh enters on the west edge too and must
reach the north edge and the FIFO row, about 300 ps of tree behind one test mux,
against 350 ps. These are estimates from cell delays, and the insertion script
measures the routed trees. Skew is held to 80 ps in each domain. From release
1.4 each test mux is an AND-OR cell that reads each clock once, and every cell
from the clock ports to the roots is LVT at x2 and held so by the tree builder
and the repairs (see Respin). R14n's cells ahead of clk_q's root cost 83 ps at
SS, up to the mux's output.

From release 1.1 the trees are built from the clock sources through the power
clock gates, which are nodes of the tree. A gate that drives more than 32
clock pins is copied, with the same clock, enable and test enable, and each
copy drives one part of its group, split by location, so that no gated branch
needs more than the gate. Each gate is then sized for the pins it drives (ICGx2
up to 16, ICGx3 up to 32). The 646 gates of the RTL become 853 in the layout.
The SRAM clock pins are taken off before the build and joined after it, each
through a buffer of its own beside the macro, fed from the tree net within 60
um whose arrival plus that buffer's measured delay comes nearest the middle of
the tree's flops. In
scan shift one scan_clk edge reaches the five test muxes at once, so clk_mesh,
clk_reg and the selector's two synchronizer clocks get a delay chain on their
mux's scan_clk inputs, which brings the middle of their sinks in shift up to
that of clk_q. The chain is out of the functional clock path, so clk_mesh's
insertion is what its own tree makes.

A few leaf nets of clk_q come out of the tree builder well ahead of the rest,
such as those of the completion FIFO, and an SRAM that no tree net in reach
feeds late enough. Each leaf whose latest sink lies more than 10 ps ahead of
the middle of the tree's flops gets delay buffers ahead of its driver, one at
a time until it is within that, since the skew check counts the earliest early
arrival against the latest late one, which added about 25 ps to the tree's
own spread in R12 and about 20 ps in R14n. In shift, the small trees of clk_reg and of the selector's
synchronizers aim 25 ps under the estimated middle of clk_q, because the
placement estimate reads the long clk_q tree about 30 ps later, against
extraction, than the short trees beside their muxes.

Hold is repaired at the fast corner in three places: after the tree, on
placement estimates, after global routing, and in two ECO rounds on extracted
wires, one in ``perf`` and one in ``shift``. From release 1.4 a clock stage
between routing and those rounds evens out the routed trees and sets the shift
delay chains against the routed medians (see Respin), and the margins of every
round come from R14's own gap to sign-off. The shift round repairs shift and
capture together, since ``scan_en`` is free in that mode.


Budgets
-------

=================  ========================================================
item               value
=================  ========================================================
setup uncertainty  clk_q 38 ps in perf and 75 ps in eff, clk_pa 38 ps,
                   clk_pb 75 ps, clk_mesh 30 ps, clk_reg 300 ps,
                   scan_clk 300 ps
hold uncertainty   10 ps on every clock
skew               80 ps per domain
insertion          350 ps on clk_mesh, 420 ps on clk_q through selector and
                   test mux
SLVT share         at most 35% of cells
static IR drop     3% per rail
=================  ========================================================

The port budgets are given in the interface specification. At 1.111 ns a path
from an SRAM is the case with the least room for logic. Its share of the period
goes as follows.

=========================================  =====
item                                       ps
=========================================  =====
period                                     1,111
SRAM clock to output, with the 10% derate  -240
setup uncertainty                          -38
scan flop setup                            -31
on-chip variation on the clock paths       -30
skew, release 1.4's target                 -64
left for logic and wire                    708
after the 5% data derate (708 / 1.05)      674
=========================================  =====

This leaves 0.67 ns for logic and wire, or some 12 LVT gate levels at SS. The
SRAM figure comes from the typical view, so the whole budget is an estimate.
The paths that limit the layout are flop to flop, with 18 to 31 cells mostly
in SLVT, where a flop's 80 to 100 ps clock to output takes the SRAM's place. The
eff mode has 2.5 ns and 37 ps more uncertainty, so perf binds.

The port budgets count from the mean clock arrival at the port registers. An
input then has 1,000 - 450 - 30 = 520 ps, less the register's setup, from its
pin to its register, and an output has 1,000 - 500 - 30 = 470 ps from its
register's clock to its pin. Every north-edge port therefore meets a flop close
to its pin. The register port keeps 10 - 5.5 - 0.3 = 4.2 ns each way and is
easy.

For IR drop the SRAMs count at 5 mW per 256x128, 2 mW per 64x64 and 1.5 mW for
each other macro, 4 x 5 + 8 x 2 + 9 x 1.5 = 49.5 mW. The logic adds about 25 mW
at 800 MHz, an estimate that the workload run's activity replaces (13.8 mW of
cells in perf at 900 MHz on R17c). That is about
75 mW over 24,500 um2, or 3 W/mm2 on average, and near 4 W/mm2 over the FIFO and
bank column, which holds 36 mW of SRAM. The feed is taken at bumps on a 40 um
grid for each rail, about 16 per rail over the core. With one feed point per
bump the drop would be about 3.3 to 4.2% (Notchback-QAE design review, R9). So
each bump enters as points along the M9 straps under its 20 um pad, with a bump
row over the FIFO and bank column, which roughly halves the spreading drop in
M9. We estimate about 2% against the 3% allowed on each rail. The IR analysis of
the sign-off run will measure it.


Functional ECO (release 1.3)
----------------------------

Release 1.2 (layout R12) is frozen, and release 1.3 changes its function by an
ECO on R12's routed database. The RTL and bench changes are patches in
``eco/`` that make applies to a copy under ``build/qae_eco/src``. R12's RTL,
bench and scripts stay as they are, so make still rebuilds R12 byte for byte.

What changes
~~~~~~~~~~~~

The interface specification now settles four rules that release 1.2 left open
or got wrong.

======================================  ===================================================
rule                                    release 1.3
======================================  ===================================================
snoop inside a hold window              waits only while a command waits for that line's
                                        own fill, from its miss until its next pass
                                        through the pipeline gives a result
mesh reset with a snoop held            the snoop is void: no answer, the line is dropped
mesh reset, command whose fill arrived  LINK_ERROR, as for every command from its miss
but that has not issued again           until it issues again
snoop outside a hold window             answered within 125 clk_q plus 18 clk_mesh cycles
======================================  ===================================================

Release 1.2 held a snoop while any command of the line's queue sat in the
command buffer. So a snoop to line A waited out the whole window while a
command of the same queue waited for line B, or was merely ready. We now keep
the line with the command that waits for it. Each command buffer entry gets
three flags and a line number:

================  =====  ===========================================================
register          bits   meaning
================  =====  ===========================================================
``fill_wait``     8 x 1  missed, and has not issued again (decides LINK_ERROR)
``line_wait``     8 x 1  the miss waits for the ReadUnique of its own line, not for
                         an entry whose victim it is
``fill_seen``     8 x 1  the fill of its line was acknowledged, and its next pass
                         has not given a result yet
``fill_line``     8 x 8  way and set of that line
================  =====  ===========================================================

The engine registers the CompAck push as ``filled_valid``, ``filled_entry``
and ``filled_line`` (12 flops), so that the buffer sees it in the cycle of
``entry_done``. An entry that waits on that miss entry with ``line_wait`` set
takes the line. A flush completion gives no line, and a later fill into the same
way and set clears ``fill_seen``, because the line was given up. The engine's
miss logic already knows whether the entry that a miss waits on brings the
missing line or evicts it, and passes that as ``miss_own_line``. The snoop
probe then compares the snoop's way and set with ``fill_line`` of every entry
with ``fill_seen``, eight 8-bit compares. The hold table loses its queue field
(``hold_queue``, 56 flops), and the probe no longer needs a queue.

The flag stays set while the waiting command is in flight. If it were cleared
at issue, the last waiter would end the window with its own issue, the line
would close before its lookup in S2, and it would miss again (found by the
message model). With the flag held to the result, the waiter commits on its
line, and the snoop closes the line in the next cycle.

The bound outside a hold window needed one RTL change. An operation that
repeats the behind outcome of the one ahead (see Outcomes) does not look its
line up again. On a ring of four slots, a stream of FULL or EMPTY outcomes
therefore kept S3 busy on a closed line, and the drain before the snoop answer
lasted as long as the stream. In release 1.3 such a repeat is squashed while a
snoop has a line closed, and it issues again with its own ticket. This costs
FULL and EMPTY streams some throughput only while a snoop is being answered. The
bound's parts are listed in the interface specification: the lookup behind up
to eight fills and writeback reads, the close and drain, a writeback read
ahead of the snoop's own line read, and the two crossings.

A mesh reset already voided a held snoop in release 1.2: the engine's snoop
state and both crossings reset. Only the command buffer's reset branch changes,
so that an entry with ``fill_wait`` also gets LINK_ERROR.

The bench of release 1.3 also found that an access to ``WINDOW``, ``HOLD`` or
``NODE`` during a mesh reset was acknowledged and lost, although the interface
specification says that it waits. The register unit's access state now stays
in its access step while the engine's reset holds such a word.

Layout
~~~~~~

The patched copy is synthesized with the frozen script. Synthesis restructures
logic far from the change, so the patch is found by function, not by
structure: every net of both synthesized netlists gets a signature (its
values under 16,384 random patterns of the register, macro and port outputs,
in eight groups of different densities of ones), and an endpoint whose
signature changed takes its cone from the new netlist. The equivalence checker
adds the points that it finds different between the two synthesized netlists,
and the net whose change mends them (the squash term) is replaced in the
database. The walk back through a changed cone stops at any net of R12's
database with the same values and the same leaves. Registers that the
sign-off's proof still found wrong, because only rare states tell their cones
apart, are listed in ``eco/exact_cones.txt`` and take their cones whole.

The changed cones sit where their fan-in is. The new entry flags take their
inputs from the engine's miss entries and the CompAck, so they are placed
between the miss entries and the command buffer, and hang on the nearest leaf
of clk_q among the registers that share their clock in the synthesized
netlist (the ungated entry state registers). Each joins the scan chain of that
register, right after it, so the chain keeps its domain and ports. The
removed ``hold_queue`` flops leave their chains, which close over them.

Every start cell is locked while the new cells are legalized into free sites
(R12 is 61.1% full after routing). Nets whose pins changed lose their wires and
are routed again, first globally and then in detail. Timing is judged only
after extraction, because estimates of the unchanged nets read setup 270 ps
worse than R12's extraction. A round in perf then repairs setup (sizes within
a footprint in place, then buffers with start cells locked), slew and
capacitance on the nets that the cones loaded, and hold, and a round in shift
repairs hold. A start cell that a size widened takes back its size and place.

The commit logic is the risk. The squash term and the buffer's state update
sit on the S3 paths that closed at about +100 ps at SS in perf, and their
copied cones lose R12's repair. ``runs/eco.rst`` gives the slack before and
after the repair round.


Respin (release 1.4)
--------------------

Release 1.4 carries release 1.3's function without its ECO. The RTL and bench
are release 1.3's, with the patches folded in, and the block is built again
from synthesis on release 1.2's outline. The outline, pin sides, pin
positions and order, layers, strap pitches and bump plan stay as R12's, so
1.4 replaces 1.3 in the SoC floorplan as it is. The macros keep R12's places.
The layout of this release is R14, built as run R14n.

Clock trees
~~~~~~~~~~~

The clock record of R12 (``runs/clock_tree.rst``) shows where its margins
went. At SS in perf, clk_q's earliest early arrival was 316.4 ps at a
completion FIFO word in the south-east and its latest late one 389.3 ps at a
command buffer payload flop, 7 and 8 levels below the root, both behind power
gates. Four things made up the 72.9 ps of skew:

* The early and the late reading of one pin differ by 25 ps on average. About
  6 ps of it comes from the test mux. Synthesis maps each ``qae_clk_mux`` to an
  OA222 with a consensus term, (tn | s) & (t | c) & (s | c), which reads the
  functional clock on two pins and scan_clk on two. Timing takes the faster
  pin's arc for early arrivals and the slower one's for late arrivals, and the
  two leave with different slews. The rest grows by 1 to 2 ps at each stage,
  where the early and late delays of one cell and net differ.
* The cells ahead of the roots were not held. The repairs sized the
  selector's OR and the muxes for area, and in the trials of this release the
  tree builder took clk_q's mux to an AO22x1 and the OR to an OR2x4, both in
  RVT, which put 12 to 36 ps on every clk_q sink.
* The tree builder balances on estimated wires. After routing the late
  arrivals of clk_q spread over 48 ps (1% to 99%: 36 ps), and the tails are
  gates with a small tree below them, fed from an overloaded leaf (75 ps of
  slew into a gate's clock pin) or hung two buffers deep.
* In eff, clk_pb reached the selector's gate through a buffer that the tree
  builder had put on the raw clk_pb net for the synchronizer flops, 19 ps that
  perf does not have (407.7 against 389.3 ps).

The delay cells added 66 early-leaf delays (26 ps each, on 1,028 paths), 25
SRAM clock buffers and 38 cells of shift delay chains. The west region, at
74.0% of its rows against 54.7% in the east column (see Density), also made
clock wires detour in the congested logic.

The release keeps the tree builder's tree through the power gates, with each
gate copied above 32 clock pins and sized for its load, the SRAM clock pins
fed at the middle of the flops' arrival, and the shift delay chains. It adds
six changes, each against one of the causes:

* Each test mux is an AO22, (c & tn) | (s & t), placed in place of the OA222
  before placement. The select is constant in every mode, so the consensus
  term guarded against nothing, and each clock now passes one arc. The
  equivalence proofs of the placed and the final netlist cover the change.
* The clock path from the ports to the roots (the selector's gates and OR and
  the five muxes) is taken to LVT at x2 and kept so: the tree builder and
  every later repair leave these cells as they are. The tree builder makes no
  copies of the muxes, since a copy would read scan_clk ahead of its tree's
  shift delay chain.
* The selector's gates are joined to their port buffers again after the tree
  is built, so that both sources reach the selector through the same two
  cells and eff's insertion equals perf's within a few ps.
* The east column's channels and the strip under the banks take more logic
  (see Density), which takes congestion out of the west region, where the
  trees' wires detoured.
* A clock stage between routing and the repair rounds evens out the routed
  trees against extracted wires with the router's own evening step: it
  resizes and reconnects clock cells and keeps a round only where the skew
  falls. The repair rounds then time hold against the trees as they stand.
* The same stage sets the shift delay chains again on the routed wires. The
  tree stage sets them on estimates, which read clk_q about 40 ps late and
  clk_mesh about 25 ps late, so clk_mesh came out 18 ps after clk_q in shift
  (R14k: scan_clk skew 78.9 ps, and hold buffers at the mesh ports). Each chain
  loses or gains whole delay buffers until the median of its tree's routed
  sinks lies within half a buffer (about 10 ps) of clk_q's.
* Since release 1.6 the same stage also feeds again every clk_q SRAM clock
  pin that routing left later than every flop. Its buffer moves to the
  ungated net of the same tree, within 30 um, whose routed arrival plus the
  buffer's own delay comes nearest the flops' median, and both nets are routed
  again.

On R14 (layout R14n) at SS clk_q's skew is 57.0 ps in perf and 57.4 ps in
eff, its insertion 368.5 and 368.9 ps, with an early-late gap of 19.8 ps on
average. clk_mesh reads 41.6 ps of skew and 275.9 ps of insertion, and
scan_clk 56.2 ps of skew in shift over all five trees. Two forms that
were built to balance by construction did worse on this netlist, and were
dropped: gates as the leaves of their branch with every last stage at most 24
pins within 20 um (clk_q skew 106.6 ps), and every leaf fed from the tree net
whose arrival suits its own stage delay (the middle of the tree rose by 27 ps
as the chosen nets took load). ``runs/clock_tree.rst`` has their figures.

The release's clock targets are tighter than the specification's limits, so
that a later change on this layout does not reach them: at SS, over every flop
and SRAM clock pin, skew at most 64 ps in every domain and mode (80% of 80 ps),
clk_q insertion at most 378 ps in perf and eff and clk_mesh at most 315 ps
(90% of 420 and 350 ps). ``make check-clock-tree`` judges them beside the
limits.

Spare cells
~~~~~~~~~~~

A metal-only change needs cells already on the rows. The layout carries 704
spare cells, about 1% of its routed cells, in 32 islands of 22 cells and a tie
cell each. The mix
follows the logic of the command buffer, the ownership engine and S2 and S3
of the slot pipeline, where release 1.3's change went: inverters (24% of that
logic), the registers' AO32 enable multiplexers (17%) and two-input gates,
plus what a change of about ten gates needs.

=============================================  =====
cells of one island (RVT)                      count
=============================================  =====
DFFHQNx1                                       2
INVx1, INVx2, BUFx2                            3, 1, 1
NAND2x1, NOR2x1, AND2x2, OR2x2                 2, 2, 1, 1
AO21x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1     1 each
AO22x1 (multiplexer), AO32x1, XOR2x2           1, 2, 1
TIELOx1                                        1
=============================================  =====

Twenty islands are shared over a 4 x 4 grid of the core in proportion to the
placed cells of each tile, and twelve more sit over the placed cells of the
ownership engine (6), the command buffer (3) and S2 and S3 of the slot
pipeline (3). Each island is a block of two rows, at most 12 x 12 um, placed
after the last global placement and legalized with the rest. Every input is
tied low by the island's tie cell and every output is open. The spares and
their tie nets are dont-touch, so no repair resizes or removes them.

A spare flop is a plain DFFHQNx1 whose clock pin hangs on clk_q's root net
before the tree is built, so the tree builder places it as an ungated sink
and a change only has to wire its D and QN. It is not on a scan chain: the
chains restitch every scan flop, and a scan flop left off a chain would break
the shift run. A flop that a metal-only change takes into use is therefore
not scanned, and the record of that change must say so. The equivalence
proof pairs the registers of both netlists and leaves the 64 spare flops
unpaired, since no compare point reaches them. The floorplan check counts the
cells of every island, their share of the standard cells (0.8% to 1.5%), that
every input but a spare flop's clock pin is on its tie, every output open and
every spare flop on clk_q's tree.

Density
~~~~~~~

The floorplan check measures each region's placed density as standard-cell
and tap area over its rows, and holds the west region and the east column
within 8 points of the whole core. R12 was placed at 74.0% in the west and
54.7% in the east column against 66.0%. The placer packs every free area to
the same cap and fills a partial blockage only to its own density, and nearly
all of the east column's rows lie under such blockages: the FIFO row's
channels and the channel above the banks (50%), and the strip under the banks
(60%). The FIFO channels and the channel above the banks now take 70% and the
strip 75%, while the banks' own channels keep 50% for their pin escapes. M3,
which runs along the macros' M4 pin edges, then went one track over at a
bank's pin edge in three trial layouts, so the router keeps 25% of M3 in
reserve rather than 30%. The rows under the north pins, west of the column,
hold the port buffers of 527 pins and their wires. They packed to 75% and
were one track over in global routing at spots that moved from trial to
trial, so they take at most 65%.

Hold and setup
~~~~~~~~~~~~~~

The router's hold repair pads every end that meets hold narrowly whenever
its margin is 0 or more. With the margins of release 1.2 the shift round of a
trial layout buffered 3,127 scan inputs that had 20 ps of hold, and the layout
carried 8,229 hold buffers. Each repair now runs just under 0 and takes its
margin as extra hold uncertainty for that repair alone.

The margins come from this layout's own gap between the flow's extracted hold
and sign-off's. The endpoints that sign-off read under 15 ps at FF on R14l
were timed again the flow's way (``scripts/hold_gap.py``):

=============================  =========  =================================
endpoints                      count      flow above sign-off (ps)
=============================  =========  =================================
flops, perf and shift          6, 183     +2.7 at most
scan inputs                    23         +1.6 at most
SRAM data inputs               16         +4.5 at most
command port registers, shift  among 183  +4.9 at most
=============================  =========  =================================

So the tree stage and the routed rounds keep 3 ps, every SRAM input pin but
the clocks that a routed round leaves under 6 ps gets a delay buffer of its
own ahead of that round's detailed route, and the shift
round lowers the input ports' minimum delay by 5.5 ps in its session for a
second repair. The tree stage's margin is judged on estimated wires, and the
routed rounds repair what it leaves.

The density spread moves logic away from its fan-in. With the setup margins
of release 1.2 (10 ps after the tree and 0 at global route) perf closed at
+46 ps after the routed rounds, so the repair after the tree now aims at 100
ps. The estimate at global route reads about 70 ps under the routed slack, and
a repair there at 110 ps resized 13,000 cells and left M2 and M4 a few tracks
over, so that stage mends only slack under 60 ps. Where the incremental route
after a repair still leaves overflow, the stage routes the whole design again.



Metal-only ECO (release 1.5)
----------------------------

Release 1.4 (layout R14n) is frozen, and release 1.5 changes one register's
function by connecting a spare cell that R14n already carries. The base layers
stay, and only wires and vias change. The RTL and bench changes are patches in
``eco/``, applied by make to a copy, and R14n's RTL, bench and layout scripts
stay as they are. ``eco/start.sha256`` holds the sums of R14n's synthesized netlist,
final netlist and final DEF, and the release compares the rebuilt start with
them before the ECO.

What changes
~~~~~~~~~~~~

After a core reset alone, ``STATUS.flush_done`` kept its old value through the
automatic flush, although the interface specification says that it reads 0
from the start of that flush until it ends. The engine restarted the flush on
its synchronized core reset without clearing the flag. The patch clears the
flag while that reset is asserted, so its next state becomes the old next
state AND the engine's ``rst_q_n``. The automatic flush that follows sets it
again at its end, as before. In gates this is one two-input AND in front of
the flag's D pin.

Mapping
~~~~~~~

The ECO script finds every object by query on R14n's final database:

* the flag's register by its name (``u_core.u_own.flush_done``), a scan flop
  whose D pin is driven by the AO32 that computes its next state, on a net
  with no other load;
* the nets that carry the engine's core reset at its own polarity, 1 while
  the core is out of reset, by a walk from the QN pin of the reset
  synchronizer's last flop through buffers and inverters (34 nets on R14n).
  Synthesis maps each register to a flop that stores the RTL's value, so that
  QN carries the inverse, and the sign-off's equivalence proof confirms the
  polarity on the ECO layout;
* every AND2 spare whose inputs are still on its island's tie net and whose
  output is open.

Each pair of AND2 spare and reset net is scored by the new wire (spare to the
flag's D pin, and to the AO32 output) plus the reach to the nearest pin of the
reset net plus that net's own spread, since the router lays the whole reset
net again once it gains a load. The nearest island, over the ownership engine
about 9 um from the flag, only reaches a 60-pin reset net with a 61 um spread,
a score of 84 um. The chosen pair is the AND2 of the grid island 19 um
south-west of the flag and a two-pin reset net 7.5 um from it, with a score of
47 um. A new connection longer than 25 um would not stay on M2 and M3, so the
script stops there rather than take a farther spare.

The spares and their tie nets are dont-touch, which forbids any new
connection, so the script lifts that mark from the used gate and its tie net
for the edit and sets it again afterwards. The edit cuts both inputs of that
AND2 from the tie net, moves the flag's D
pin to the gate's output on a new net, joins input A to the old next-state net
and input B to the reset net. The other 21 spares of the island stay on the
tie, so only the two pins of the used gate leave it. The flop keeps its scan
input and enable, so its chain is unchanged.

Nets, layers and masks
~~~~~~~~~~~~~~~~~~~~~~

The edit touches exactly four nets: the old next-state net (its load moves),
the new net, the reset net (one more load) and the island's tie net (two
loads leave). These lose their wires and get new global and detailed routes.
Every other net keeps its wires, and the router leaves them as they are, so
the ECO's goal on nets rerouted is 4. All four nets are local, with at most
20 um between pins, so both routing stages of the ECO limit signal routing
to M2 and M3. The masks that
change are therefore M1 (the landing pads of VIA12), V1, M2, V2 and M3. V3
and every layer above it, the cells, fill and taps, the pins and the outline
stay as R14n drew them, and the ECO's sign-off configuration holds M4 to M9
and V3 to V9 in its ``[frozen]`` table beside base layers, placement, pins,
pin order, outline and clock tree. Its goals allow no cell added, removed,
moved or resized, and the frozen check fails if any other net's wires or any
held layer changed, so a router that ripped up a neighbour would be caught.

Timing
~~~~~~

The flag's D path closed at +221.8 ps at SS in perf on R14n. On the ECO
layout R15 it gains the AND2 and 41 um of M2 and M3 wire over two nets,
and closes at +138.0 ps, still above the release's +100 ps bar. The new hold
path runs from the reset synchronizer through the reset net and the AND2 to
the flag. R14n's +63.7 ps at FF belongs to another endpoint of that net, so
it says little about the flag, whose clock arrives elsewhere. On R15 the
flag's hold at FF is +65.0 ps through the reset and +85.6 ps through the old
next state. These figures come from the flow's timer with the sign-off's
extracted parasitics of each layout. The reset net drives one more input pin
and 8 um more wire, and its other paths keep 622 ps of setup at SS. No
clock net and no cell of a clock tree is touched, so skew and insertion stay
R14n's. Had hold failed, only the island's spare BUFx2 or a longer route could
have mended it, since no cell may be added, at the cost of a fifth rerouted
net.

Equivalence and test
~~~~~~~~~~~~~~~~~~~~

The sign-off's equivalence check compares the ECO's final netlist with the
patched RTL's synthesis and with the patched RTL. The used AND2 sits inside
the flag's next-state cone. The unused spares have open outputs, so no compare
point reaches them, and the unused spare flops stay unpaired as in release
1.4. Scan shift through every chain and the four-state run on the final
netlist run on the ECO layout as on R14n.

Faster speed grade (release 1.6)
--------------------------------

Release 1.6 is the 900 MHz part of the same block: clk_pa, and clk_q in perf,
at 1.111 ns at SS, on release 1.5's outline, pins and pin order, so that the
abstract and the SoC's slot stay as they are. clk_pb, clk_mesh, clk_reg,
scan_clk and every port budget are unchanged. Release 1.5's RTL and bench are
folded into ``rtl/`` and ``tb/``, and the block is built again from synthesis
with the new period in the constraints.

Budget
~~~~~~

R15's worst perf path used 1,075 ps of the 1,250 ps period after the
uncertainty (+137.1 ps at sign-off), so at 1.111 ns it would miss by about
2 ps by the sign-off's timer. The flow's timer reads release 1.5's flag path
at -26.1 ps there, so by its figures about 76 ps must be found to reach the
bar. The release's own bar is +50 ps at SS in perf. It covers the gap between
the flow's timer and the sign-off's and the spread between runs, and it
replaces release 1.4's +100 ps at 1.25 ns, because a speed grade spends that
headroom on frequency. A later metal-only change is judged on the slack of the
path that it touches, not on this bar.

Where the time goes
~~~~~~~~~~~~~~~~~~~

We timed R15 as it stands at 1.111 ns with the flow's timer on its own
extraction (``scripts/path_units.tcl``) and sorted the worst 100 clk_q paths by
the units that they start and end in (``scripts/path_units.py``). Cell delay is
the delay of every logic cell after the launching flop, and wire is the delay
into each input pin.

================  ================  =====  ======  ===========  =====  ====  ======  ============  =============
start             end               paths  worst   clock to Q   cells  wire  stages  launch clock  capture clock
================  ================  =====  ======  ===========  =====  ====  ======  ============  =============
own               own               29     -26.1   78           938    18    19      363           311
own               mesh_if           5      -9.8    65           924    15    23      366           309
slot_pipe S1      slot_pipe S2      64     -6.6    91           932    9     23      358           307
own               DAT FIFO SRAM     1      -0.3    99           881    17    29      357           309
cmd_buf           regs              1      +8.2    107          875    30    26      365           317
================  ================  =====  ======  ===========  =====  ====  ======  ============  =============

Figures are means over the paths of a row in ps, except the worst slack. The
worst path is release 1.5's own flag, which runs from the miss entries'
states through 28 cells and the spare AND2 to ``flush_done``. The others are
the miss entries' own next state, the REQ flit into its crossing FIFO, and the
ticket forwarding from S1 into S2 (``s1_queue`` to ``s2_tail_value``). No SRAM
output and no wire dominates. Cells take 85% of each path, and every path
launches from a late clk_q sink (357 to 366 ps) and is captured by an early
one (307 to 317 ps), of which clock reconvergence gives back 15 to 37 ps, so
the clock costs 15 to 33 ps a row. Two of the rows are loops that must close
in one cycle. The ticket forwarding from S1 into S2 is the one-cycle loop of
consecutive operations on one queue, and the miss entries' state feeds its own
next state. Both are made of cells, not of wire or SRAM time, so sizing and
the Vt mix of the repair reach them, and clocks cannot help the second.

Fixes
~~~~~

The fixes were tried cheapest first and judged after the tree or on the routed
layout (``runs/speed_grade.rst``).

1. The layout is built again at 1.111 ns (R16a). The repair after the tree
   aims at +100 ps at the period that it is given, and it sizes cells and
   moves them between the LVT, RVT and SLVT views. This alone closed perf at
   +104.3 ps at sign-off, with 7.1% SLVT.
2. A slack-driven swap to SLVT of the logic cells on the worst path to every
   clk_q endpoint under a target, in rounds, sparing the clock tree, flops
   and spares, was tried before the repair (R16b) and after it (R16c). Neither
   routed better than the repair alone, and the repair moved most of the
   early swaps back, so the swap is not part of the flow.
3. The latest clk_q sinks are pulled in. On R16a two SRAM clock pins, the
   waiter list's and a DAT FIFO's read clock, arrived 7 to 9 ps after every
   flop and set clk_q's skew (67.8 ps) and insertion (378.4 ps) above
   release 1.4's targets. The clock evening on the routed design now feeds
   each such pin's buffer again from the ungated tree net in reach that brings
   it nearest the flops' median (R16d).
4. SRAM clock pins could arrive earlier, within the 64 ps skew target. The
   clock-tree check takes the earliest early arrival against the latest late
   one, so a pin may move until its early arrival reaches the latest late
   arrival less 64 ps (304.5 ps on R15, 13 to 54 ps of advance for the SRAMs
   of R16a). An advance costs setup on the paths into the macro and gains on
   the paths out of it and on hold at its inputs. No SRAM path is among the
   worst, so no SRAM clock was moved.
5. RTL retiming is kept for a loop of the pipeline that limits the period. A
   retiming that moves an SRAM access, a forwarding source or the S3 outcome
   between stages goes first into the pipeline table and the pipeline model.
   None was needed, so the pipeline, its table and its model are release
   1.5's. Should a later layout fall short on the ticket loop, the forwarded
   ticket plus one can be formed beside the compare without moving a stage.

Bars
~~~~

The release layout carries every limit of the specification and these bars of
its own: setup at SS in perf of at least +50 ps at 1.111 ns; hold in every mode
and corner; skew at most 64 ps in every domain and mode, clk_q insertion at
most 378 ps and clk_mesh at most 315 ps; at most R14n's 3,630 hold buffers;
SLVT at most 35% of the cells; cell power in perf at 900 MHz at most 15 mW
(R15's 11.9 mW scales to about 13.4 mW); drop at most 3% per rail in every
mode; the 704 spare cells in release 1.4's islands and mix; outline, pins, pin
order and LEF equal to R15's; the die goal; throughput of at least 0.99
operations per cycle at 1.111 ns.

The selector bench runs at both periods. At 1.111 ns a switch must complete
within 8 clk_pb cycles and no clk_q pulse may be narrower than 0.5555 ns, and
at 1.25 ns the limit stays 0.625 ns. The sign-off runs the top-level bench with
clk_pa at 1.111 ns, and the release runs it at 1.25 ns too.


Verification
------------

Two Murphi models under ``make model`` check the protocol. They run outside CI,
and each must finish within five minutes.

* ``model/murphi/msg.m`` covers the messages. It holds this block, a peer
  requester and the home node on one line, over the CHI subset above, with the
  hold window as a small counter, the close rule, the flush, a core reset with
  its automatic flush, and two kinds of link reset. One meets a quiet link and
  leaves the home as it is. In the other the mesh stop and the home reset with
  the block, so every message in flight is lost. Both drop the line, send the
  pipeline's operations back to the buffer and mark every command that waits
  for a fill for LINK_ERROR, and the second also voids a snoop that the block
  holds or that is still on its way. The buffer counts the commands that wait
  for the line's fill apart from the ready ones, and only the former hold a
  snoop. Such a command keeps holding it after it issues, until its pass
  reaches S3. It then commits, or it misses and goes on waiting. The close is
  checked at S3, so the operations in S1 and S2 at the close miss there, and
  the answer waits only for the operation that passed S3 in the closing cycle
  to leave S4. A message that a state does not expect is an error. The model
  checks that there is at most one unique owner, that the block reads or writes
  a slot only while unique, that every reader gets the last value written, that
  a snoop stays open only while the window is running and a command waits for
  the fill, that the answer goes out at the latest on the edge after the close,
  which is two cycles after the cycle that ends the window, that it never waits
  more than the hold window plus one cycle after arrival, and that snoops,
  requests, operations and flushes all finish. A void snoop that was still
  answered would reach a home that has no record of it, which the home treats
  as an unexpected message.
* ``model/murphi/pipe.m`` covers the slot pipeline cycle by cycle. It has one
  queue on a ring of four slots in one line, the stages S0 to S4, the counter
  and sequence tables with the SRAM read-before-write timing, the forwarding
  window, the squash and repair rules and the counter correction at a fill,
  with a peer that uses tickets while the line is away. It checks that
  completions come in ticket order, that a slot is written only when its sequence matches the
  ticket, that the compare never aliases, that the correction never passes an
  unused ticket, that the 64-bit sequence is rebuilt exactly, and that every
  command completes. It has no hold window and no link reset.

The run of ``make model`` on the release 1.3 models gave these figures, with no
error in either model, at four threads.

===========================  ==========  ===========  ====  ========
model                        states      rules fired  time  covers
===========================  ==========  ===========  ====  ========
``model/murphi/msg.m``       6,918,402   43,698,054   73 s  16 of 16
``model/murphi/pipe.m``      2,458,693   5,666,468    17 s  4 of 4
===========================  ==========  ===========  ====  ========

Writing the models turned up these cases, and each is now a rule above or a
bench test.

* The pipeline model found the R1 case again when forwarding from S4 was left
  out. With an enqueue at ticket 0, one empty issue cycle and a dequeue at ticket
  0, the dequeue reads sequence 0 in S2 while the enqueue is in S4, and it
  completes EMPTY. The forwarding run covers this case at issue distance 2.
* The fill's counter correction has no forwarding path in the pipeline model.
  An operation of the same queue issued on the fill's commit edge read the old
  counter, and an ahead outcome then moved the counter back past the
  correction. In the model the fill's commit squashes the younger operations of
  its queue and holds issue on that edge, as a miss does. The RTL forwards the
  correction and holds the fill at S0 instead, as described under the counter
  correction, and the model does not check that variant. The peer run covers it.
* In the message model, a snoop answered before S3 and S4 drain let a bank write
  land in a line that was no longer unique, and without the close rule a snoop
  could wait for ever. Both led to the hold window rule under the ownership
  engine.
* A link reset while a ReadUnique is open leaves CompData arriving at a block
  that has forgotten the request. The message model therefore resets the block
  alone only on a quiet link, and otherwise with the home, as the interface
  specification requires.

The rules of release 1.3 turned up three more cases in the message model. The
bench does not test them yet.

* A core reset while a snoop waits in its window loses the commands that held
  it, so the window ends there and the count of the answer starts at the reset.
  The snoop is answered at the next close, within the drain.
* The end of a window is the edge at which the last waiting command passes
  S3, or the window runs out, and not the last edge before it. An operation
  that passed its lookup before that edge meets the closed line at S3 and
  misses, so the answer waits only for the operation that committed on that
  edge. In an earlier form of the model the close was checked at S2, and such
  an operation could still commit, which made the drain one cycle longer.
* A waiter that ended the window by issuing, as the first model of release 1.3
  had it, closed the line before its own lookup when it was the only one. It
  then missed, and a second ReadUnique followed the answer. With the wait kept
  to the pass at S3, the lone waiter commits first. In one trace with a window
  of three cycles, the waiter issues in the first cycle after the fill, a
  SnpCleanInvalid arrives while it is in S2 and waits one cycle, the waiter
  commits at S3, the line closes on that edge, and the answer is SnpRespData
  I_PD with the waiter's slot in it once the write has left S4. A window that
  runs out while the waiter is in flight still closes the line under it, and
  the waiter misses and waits for a refill (one trace with a window of 0).

The models contain the decisions stated above: speculative ticket forwarding
and exact sequence forwarding, the repair or squash that replaces an inherited
behind outcome after a commit of the other kind, a miss that finds its line
resident by S3, tag reads without forwarding, no upgrade in place from SC, no
slot operation issued during a flush, the flush after a core reset before the
command port opens, and the hold window for commands that wait for the line's
fill. They also answer a snoop that meets a WriteBackFull before its
CopyBackWrData with SnpRespData I_PD, followed by CopyBackWrData resp I, and a
snoop after it with SnpResp I, as the interface specification states.

Both models are kept small, and they leave things out. In the message model the
two CompData beats travel as one message, each channel holds one message in
place of link credits, the peer's own exchanges with the home are atomic, the
home never passes dirty data, a miss taken before a flush sends its ReadUnique
only after the flush, and the hold window runs from 0 to 4 cycles with at most
three local operations. A waiter needs three cycles from issue to S3,
so a window shorter than three cycles never lets a lone waiter commit, and
four cycles are needed to see a ready command at a close inside a running
window. A window never ends early, and no pass of a waiter is squashed or
returned with its line resident, so every pass reaches S3. Its single line
stands for the snooped one, so a ready command also stands for every command
that waits for another line. A
command marked for LINK_ERROR completes at issue without entering the
pipeline. The model takes the choice of those commands as given and checks only
that they complete and never hold a snoop, so the status itself is left to the
bench. At a reset with the home, the peer keeps its copy and loses only a
request that the home had not finished. The answer's bound is counted in model
cycles, so the figure of 125 clk_q and 18 clk_mesh cycles in the interface
specification is not checked here. The pipeline model has a single queue, so
the queue compare of the forwarding match is not exercised, and three commands
a run. Its sequences stop at 10, to which it was cut down after a first size
passed 240 million states in 15 minutes, and its sequence SRAM counts modulo 16
on a ring of four slots, standing in for the 16-bit field. Its peer moves only
while the pipeline is empty, S5 is folded into S4, a snoop is just the line
leaving once S1 to S4 hold none of its operations, and blocking dequeues, the
waiter lists and polling are left out. Neither model covers more than one line,
several miss entries, the register port or the clock crossings. For liveness
both show only that an answer can always be reached, not that it always comes,
and the snoop is the one event with a hard bound.

Nine patches plant faults, and ``make model-faults`` expects each model to end
in an error with them. Seven under ``model/faults/`` target the message model,
the eighth is the pipeline patch of release 1.2 under ``tests/cases/``, and the
ninth moves a repair one ticket past the counter with no sequence check.
The two message patches of release 1.2 no longer apply to the model and are
carried over under ``model/faults/``. The third message patch restores the
window rule of release 1.2, and the seventh ends the wait at the waiter's
issue. That fault breaks no safety check, because the waiter only misses and
fetches its line again, so it is caught by the cover of the lone waiter, which
every model run must reach.

==========================================  ===============================================
planted fault                               check that reports it
==========================================  ===============================================
answer before S3 and S4 drain               slot written while the line is not unique
no close of the line                        snoop held with no command waiting for the fill
window held for any command of the queue    snoop held with no command waiting for the fill
void snoop answered after the reset         the home's check for an unexpected SnpResp
answer also waits for the misses at S3      answer within the drain after the window
window stops counting while a snoop waits   answer within the hold window and the drain
wait ends at the waiter's issue             lone waiter commits before the close (cover)
no forwarding from S4 (pipeline model)      stale sequence at S3
repair one ticket late (pipeline model)     repair on a slot that its ticket does not match
==========================================  ===============================================

A Python reference model of this specification (``model/qae_ref.py``) gives the
expected completions. It runs one operation at a time, so it has no hold window
and no answer bound. At a link reset it takes the command buffer with a mark for
each command that waits for a fill, completes the marked ones with LINK_ERROR
and runs the others after the reset, and a snoop held at the reset is never
answered. Its tests (``python3 test_qae_ref.py`` in ``model/``) cover these
cases.

The self-checking top-level bench is written from this specification and not
from the RTL. Every run checks that each accepted
operation completes once, in ticket order per queue, with the right status and
payload, that no line leaves the block unless it was owned, the CHI rules, that
no port accepts while the logic behind it is in reset, that every clocked output
changes only at a rising edge of its own clock, and that no control output is
unknown after reset.

======================  ================================================================
run                     content
======================  ================================================================
``+test=workload``      sustained traffic on resident lines, then one 4-slot ring
                        kept near full by 90% enqueues, then eight queues with runs
                        on one queue and FULL and EMPTY outcomes, 2,200 cycles each;
                        prints ``FIGURE resident_ops_per_cycle X``, the lowest of
                        the three, and gives the activity for power
``+test=forwarding``    one queue at issue distances 1, 2 and 3, enqueue and dequeue
                        of one ticket
``+test=full_empty``    full and empty rings, parked dequeuers, wake-ups, polling,
                        a full waiter list, throughput with FULL and EMPTY outcomes,
                        completion order with ``cpl_ready`` held back
``+test=snoop``         snoops inside and after the hold window, against traffic,
                        with ``cpl_ready`` held low, steady polling against a snoop,
                        three snoops in flight, flushes against upgrades from SC,
                        snoops to lines not held inside and outside ``WINDOW``,
                        writebacks held open while DAT credits are withheld, a
                        flush against a CompAck held back, snoops 2 to 20 cycles
                        before a CompDBIDResp, and a second snoop of a victim whose
                        data a snoop took
``+test=peer_lap``      a peer that shares a ring and laps it by more than 2^16 slots,
                        an upgrade and a victim choice in one set in one cycle, and
                        commands that meet their line closed as its snoop ends
``+test=interleave``    several misses with CompData beats interleaved and reordered,
                        writebacks and evicts, snoops during an open writeback or
                        evict, UD_PD fills that must leave by WriteBackFull and UC
                        fills by Evict, one miss for each of the 7 buffer entries
                        that commands can use
``+test=reset_q``       core reset alone in mid-traffic with sequences above 32,768,
                        and an access in the first cycle after, every queue disabled
                        by a core reset
``+test=reset_mesh``    mesh reset alone in mid-traffic, access in the first cycle
                        after, the command port depth unchanged across mesh resets,
                        LINK_ERROR for all 7 commands waiting for fills, with one
                        miss each, with three behind another's miss, and with two
                        behind the fifth of five misses, the planned mesh reset of
                        the integration notes and an unplanned one with commands
                        buffered, with ``WINDOW``, ``HOLD`` and ``NODE`` kept
``+test=reset_reg``     register reset alone in mid-traffic, access in the first cycle
                        after, register resets while a ``HOLD`` or ``QCFG`` write
                        waits for a link reset
``+test=clock_switch``  switches between clk_pa and clk_pb under load
``+test=registers``     register map, flush, register writes against traffic, the
                        command port depth with issue off, BAD_REQUEST from a queue
                        disabled through ``QCFG``
``+test=random``        random mix of every operation and snoop (``+seed=1``)
======================  ================================================================

The selector has a bench of its own (``make selector``). Under repeated
switching with load on clk_q it measures each switch time in cycles of the
slower source (at most 8) and the narrowest clk_q high or low pulse (at least
half the simulated clk_pa period), at clk_pa 1.111 ns and 1.25 ns. The project's own scripts cover a scan shift simulation through every
chain, a four-state run in which no control output is unknown after reset, skew
and insertion per domain, utilization as defined above, and the SLVT share.
