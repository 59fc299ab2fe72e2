Notchback-QAE interface specification
=====================================

Cores reach Notchback-QAE through the mesh stop. A command goes in on the
command port, and one completion comes back for it on the completion port. The
block reads and writes the rings in memory over a CHI-style link to the home
node, and software sets up the queues through a register port on clk_reg. The
command, completion and CHI ports are on the north edge and run on clk_mesh.
Clocks, resets, the clock select, the register port and scan are on the west
edge.


Ports
-----

West edge, from top to bottom:

===============  ===  =====  ========  =======================================
port             dir  width  clock     use
===============  ===  =====  ========  =======================================
``clk_pa``       in   1                900 MHz, selector input 0
``clk_pb``       in   1                400 MHz, selector input 1
``clk_sel``      in   1      async     0 selects clk_pa, 1 selects clk_pb
``clk_sel_ack``  out  1      async     1 while clk_pb drives clk_q
``rst_por_n``    in   1      async     selector reset
``clk_mesh``     in   1                1 GHz
``rst_mesh_n``   in   1      async     mesh side and link reset
``clk_reg``      in   1                100 MHz
``rst_reg_n``    in   1      async     register port reset
``rst_q_n``      in   1      async     core reset
``reg_req``      in   1      clk_reg   register request
``reg_wr``       in   1      clk_reg   1 for a write
``reg_addr``     in   12     clk_reg   byte address, bits 1:0 ignored
``reg_wdata``    in   32     clk_reg   write data
``reg_ack``      out  1      clk_reg   acknowledge
``reg_rdata``    out  32     clk_reg   read data, valid while ``reg_ack`` is 1
``scan_clk``     in   1                100 MHz
``test_mode``    in   1      static    1 in scan
``scan_en``      in   1      scan_clk  shift enable
``scan_in``      in   8      scan_clk  chain inputs
``scan_out``     out  8      scan_clk  chain outputs
===============  ===  =====  ========  =======================================

North edge, all on clk_mesh, in the mesh stop's pin order from west to east,
with bit 0 first in each bus:

===================  ===  =====  ==================
port                 dir  width  use
===================  ===  =====  ==================
``cmd_valid``        in   1      command port
``cmd_ready``        out  1
``cmd_data``         in   128
``cpl_valid``        out  1      completion port
``cpl_ready``        in   1
``cpl_data``         out  96
``chi_txreq_flitv``  out  1      REQ, block to home
``chi_txreq_flit``   out  80
``chi_txreq_lcrdv``  in   1
``chi_rxrsp_flitv``  in   1      RSP, home to block
``chi_rxrsp_flit``   in   39
``chi_rxrsp_lcrdv``  out  1
``chi_txrsp_flitv``  out  1      RSP, block to home
``chi_txrsp_flit``   out  39
``chi_txrsp_lcrdv``  in   1
``chi_rxsnp_flitv``  in   1      SNP, home to block
``chi_rxsnp_flit``   in   62
``chi_rxsnp_lcrdv``  out  1
``chi_rxdat_flitv``  in   1      DAT, home to block
``chi_rxdat_flit``   in   297
``chi_rxdat_lcrdv``  out  1
``chi_txdat_flitv``  out  1      DAT, block to home
``chi_txdat_flit``   out  297
``chi_txdat_lcrdv``  in   1
===================  ===  =====  ==================

The north edge carries 1,055 pins and the west edge 108. ``scan_out`` has no
function while ``test_mode`` is 0.


Port timing
-----------

========================  ========  ===========  ===================
ports                     clock     input delay  output delay
========================  ========  ===========  ===================
``cmd_*``, ``cpl_*``,     clk_mesh  40 ps min,   500 ps before the
``chi_*``                           450 ps max   capture edge, 0 min
``reg_*``                 clk_reg   5.5 ns max   5.5 ns, 0 min
every port in shift mode  scan_clk  4 ns max     4 ns, 0 min
========================  ========  ===========  ===================

Delays count from the mean clock arrival at the block's port registers. Every
port is driven by a BUFx4_ASAP7_75t_L and loaded with 10 fF. Every north-edge
input goes straight into a register, and every north-edge output comes straight
from one. ``clk_sel`` and the resets are asynchronous, ``clk_sel_ack`` changes
on clk_pb, and ``test_mode`` is static in each mode. ``clk_sel`` may change
only while ``clk_sel_ack`` equals it, that is, once the previous switch has
completed. A reversal during a switch can enable both sources at once and
give clk_q a pulse narrower than half the clk_pa period (0.5555 ns at 900 MHz). ``test_mode`` changes only while
the clocks are low or stopped, or while ``rst_por_n`` is asserted.


Command port
------------

A command is transferred when ``cmd_valid`` and ``cmd_ready`` are both 1 at a
rising edge of clk_mesh. The mesh stop holds ``cmd_valid`` and ``cmd_data``
until the transfer. ``cmd_ready`` does not depend on ``cmd_valid`` in the same
cycle. It is 0 during a flush, and otherwise it drops when the command buffer
and crossing are full as clk_mesh sees them. While one place is left, it is 1
only in alternate cycles.

The command port holds up to 23 commands that have not issued. The command
buffer has 8 entries (``CMD_DEPTH``), one of which is kept for wake-ups of
parked dequeuers, and the crossing into clk_q holds 16. A woken dequeuer that
waits in the buffer takes one of the seven places left to commands. So with
``CTRL.enable`` at 0 the port takes 23 commands, less one for each woken
dequeuer that waits in the buffer, and ``cmd_ready`` then stays low until issue
resumes. Every one of them completes once after that.

======  ============================================
bits    field
======  ============================================
63:0    payload (enqueue only, ignored for dequeues)
70:64   queue, 0 to 127
72:71   opcode
82:73   requester
98:83   tag, returned unchanged
127:99  reserved, ignored
======  ============================================

======  ====================  ==========================================================
opcode  name                  effect
======  ====================  ==========================================================
0       enqueue               stores the payload at the tail, or completes FULL
1       blocking dequeue      returns the head item, or parks until an item may be there
2       non-blocking dequeue  returns the head item, or completes EMPTY
3       reserved              completes BAD_REQUEST
======  ====================  ==========================================================

On resident lines the block sustains one completed operation per clk_q cycle.
The workload run measures this as ``FIGURE resident_ops_per_cycle``, the
completions per clk_q cycle over at least 2,000 cycles in which every line used
is resident and the command input never starves. It must be at least 0.99, with
enqueues and dequeues mixed, consecutive operations on one queue, and FULL and
EMPTY outcomes included. There is no latency bound.


Completion port
---------------

``cpl_valid`` stays 1 with ``cpl_data`` stable until a rising clk_mesh edge with
``cpl_ready`` at 1. A reset of the completion crossing is the only exception
(see Resets). ``cpl_valid`` does not depend on ``cpl_ready`` in the same cycle.

=====  ===================================================
bits   field
=====  ===================================================
63:0   payload, the dequeued item on an OK dequeue, else 0
73:64  requester
89:74  tag
92:90  status
94:93  opcode
95     0
=====  ===================================================

====  ===========  =====================================================================
code  status       meaning
====  ===========  =====================================================================
0     OK           the enqueue stored its payload, or the dequeue returned one
1     FULL         the enqueue's slot has not been freed yet (the ring is full)
2     EMPTY        the non-blocking dequeue's slot has not been written yet (the ring
                   is empty)
3     WAIT_FULL    the blocking dequeue found the ring empty, and all 256 waiter entries
                   were in use
4     LINK_ERROR   the operation was waiting for a line that a mesh reset dropped
5     BAD_REQUEST  reserved opcode, or a queue whose ``QCFG.enable`` is 0
6, 7  (reserved)   never sent
====  ===========  =====================================================================

Every accepted command completes exactly once, except the commands lost to a
reset (see Resets). The completions of one queue leave in the order in which the
operations made their last pass through the commit stage. So OK enqueues of a
queue complete in tail ticket order, and OK dequeues in head ticket order. A
blocking dequeue that parks completes only after a wake-up, and so possibly
after later commands of its queue. BAD_REQUEST and LINK_ERROR completions are
not ordered against the others of their queue. Across queues the order is free.

An OK dequeue returns the payload stored with the same ticket, whether this
block or another agent stored it.


Queues in memory
----------------

Queue q has a ring of N = 2\ :sup:`k` slots, where k is ``QCFG.log2n``. Values 2
to 14 are used as they are, 0 and 1 act as 2, and 15 acts as 14. The ring base
is 64-byte aligned. Its address bits 47:40 come from ``WINDOW``, bits 39:32 from
``QCFG`` and bits 31:6 from ``QBASE``. A ring must not cross a 2\ :sup:`40` byte
boundary. Slot i lies at base + 16i and holds the 64-bit sequence at offset 0
and the 64-bit payload at offset 8, both little-endian.

Before software enables a queue, it sets the sequence of every slot i to i, and
then writes ``QBASE`` and ``QCFG`` with ``enable`` set. The ``QCFG`` write sets
the queue's head and tail to 0. Other agents may run the same slot protocol on
the ring at any time, through the home node.


Register port
-------------

The register port uses a four-phase handshake on clk_reg. The master raises
``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until it sees ``reg_ack`` at 1. ``reg_rdata`` is valid while ``reg_ack`` is
1, and it carries no meaning for a write. The master then drops ``reg_req``, the
block drops ``reg_ack``, and only then may a new request start.

``ID`` and ``STATUS`` are answered on clk_reg. The other registers live on
clk_q, and an access to them is acknowledged only after the clk_q side has made
it. Such an access waits, with ``reg_ack`` at 0, while the clk_q side is in core
reset. An access to ``WINDOW``, ``HOLD`` or ``NODE``, and a ``QCFG`` write, also
wait while the link reset is asserted. Unmapped addresses are acknowledged
normally, ignore writes and read 0. Bits not listed below read 0 and ignore
writes.

==========  ===========  ======  ======================================  ===========  ==============
address     name         access  fields                                  reset value  cleared by
==========  ===========  ======  ======================================  ===========  ==============
0x000       ``ID``       RO      0x0AE0_0100                             constant
0x004       ``CTRL``     RW      [0] enable, [1] flush                   0            ``rst_q_n``
0x008       ``STATUS``   RO      [0] flush_done, [1] core_ready,         0            ``rst_reg_n``
                                 [2] link_ready, [3] clk_sel_ack
0x00C       ``WINDOW``   RW      [7:0] address bits 47:40 of every ring  0            ``rst_q_n`` with
                                                                                      ``rst_mesh_n``
0x010       ``HOLD``     RW      [15:0] hold window, clk_q cycles        64           ``rst_q_n`` with
                                                                                      ``rst_mesh_n``
0x014       ``POLL``     RW      [15:0] poll interval, clk_q cycles      0            ``rst_q_n``
0x018       ``NODE``     RW      [6:0] own node ID, [14:8] home node ID  0            ``rst_q_n`` with
                                                                                      ``rst_mesh_n``
0x400 + 8q  ``QBASE`` q  RW      [31:6] ring base bits 31:6              0            ``rst_q_n``
0x404 + 8q  ``QCFG`` q   RW      [7:0] ring base bits 39:32,             0            ``rst_q_n``
                                 [11:8] log2n, [31] enable
==========  ===========  ======  ======================================  ===========  ==============

``WINDOW``, ``HOLD`` and ``NODE`` return to their reset values only while
``rst_q_n`` and ``rst_mesh_n`` are both asserted, as at power-on. They keep
their values through a core reset alone and through a mesh reset alone.

``CTRL.enable`` lets the command buffer issue. While it is 0 no command issues,
so none completes, BAD_REQUEST included. Commands are still accepted until the
buffer and crossing are full, and fills, writebacks and snoops go on. Writing 1
to ``CTRL.flush`` starts a flush, and the bit reads 0.

A parked dequeuer is woken when an enqueue of its queue commits, or when a
dequeue of its queue commits and leaves items in the ring. Either wakes the
oldest waiter of the queue. The enqueues of other agents are seen only by
polling. While ``POLL`` is not 0, every ``POLL`` interval wakes the head of
every non-empty list, one list after another. A woken dequeuer issues like a
new blocking dequeue, and it parks again if it finds the ring empty.

``STATUS`` holds synchronized copies of levels from other clocks, so each bit
follows its source within three clk_reg cycles. ``flush_done`` is 0 during a
flush, from a ``CTRL.flush`` write until the flush ends. A flush ends only once
every owned line has been written back or evicted, every Evict has had its
Comp, and every CopyBackWrData and CompAck has left the block, so the block has
no transaction of its own open on the link when ``flush_done`` rises. A snoop
answer may still be on its way, so the home must have no snoop of the block
open before a planned mesh reset.
``flush_done`` is also 0 from the assertion of a core reset or a link reset
until the automatic flush that follows the reset ends, and it is 1 otherwise.
``core_ready`` is 1 when the clk_q side is out of core reset, and
``link_ready`` when the engine is out of link reset. ``clk_sel_ack`` copies
the port of that name.

A reset reaches the clk_q side on the second clk_q edge after its assertion,
through the reset synchronizer, ``flush_done`` falls on the next edge, and
``STATUS`` shows both up to three clk_reg cycles later. The automatic flush
starts while the reset is still asserted. It ends with the first scan of the
256 line entries that begins after the clk_q side has left reset and finds no
owned line left to write back, so ``flush_done`` stays 0 for at least 256
clk_q cycles after the release. A core reset shorter than one clk_reg cycle may therefore
never show as ``core_ready`` at 0. Software that reads ``STATUS`` after a
core reset either holds the reset for at least three clk_reg cycles or waits
three clk_reg cycles after the release, and then polls ``flush_done``.

``QBASE`` and ``QCFG`` read back as written, ``log2n`` included. Writing
``QCFG`` of a queue also sets its head and tail to 0, by an operation through
the pipeline, before the write is acknowledged.


CHI link
--------

Every channel runs on link credits. A transmitter sends one flit, with ``flitv``
at 1 for one clk_mesh cycle, for each credit it holds. A receiver grants a
credit by holding ``lcrdv`` at 1 for one cycle. The block grants one credit for
each free entry of its receive buffers, 4 on RSP, 4 on SNP and 8 on DAT, once
the mesh side and the engine are out of reset, and a new one for each flit that
leaves a buffer. On its transmit channels (REQ, RSP and DAT to the home) it
holds at most 15 credits, and the mesh stop must not grant more than that.

The flit layouts are ours. All IDs are 7 bits, transaction IDs and DBIDs 8 bits.

========  ============  ========  ========  ========  ==========
REQ bits  field         RSP bits  field     SNP bits  field
========  ============  ========  ========  ========  ==========
6:0       tgt_id        6:0       tgt_id    6:0       src_id
13:7      src_id        13:7      src_id    14:7      txn_id
21:14     txn_id        21:14     txn_id    19:15     opcode
27:22     opcode        25:22     opcode    61:20     addr[47:6]
30:28     size          27:26     resp_err
78:31     addr[47:0]    30:28     resp
79        exp_comp_ack  38:31     dbid
========  ============  ========  ========  ========  ==========

========  ==================================================
DAT bits  field
========  ==================================================
6:0       tgt_id
13:7      src_id
21:14     txn_id
25:22     opcode
27:26     resp_err
30:28     resp
38:31     dbid
40:39     data_id, 0 for bytes 0 to 31, 2 for bytes 32 to 63
296:41    data, byte k of the beat at data[8k+7:8k]
========  ==================================================

=======  ===============  =====  =============
channel  opcode           value  direction
=======  ===============  =====  =============
REQ      ReadUnique       0x07   block to home
REQ      Evict            0x0D   block to home
REQ      WriteBackFull    0x1B   block to home
RSP      SnpResp          0x1    block to home
RSP      CompAck          0x2    block to home
RSP      Comp             0x4    home to block
RSP      CompDBIDResp     0x5    home to block
SNP      SnpShared        0x01   home to block
SNP      SnpUnique        0x07   home to block
SNP      SnpCleanInvalid  0x09   home to block
DAT      SnpRespData      0x1    block to home
DAT      CopyBackWrData   0x2    block to home
DAT      CompData         0x4    home to block
=======  ===============  =====  =============

The resp field encodes I as 0b000, SC 0b001, UC 0b010, I_PD 0b100, SC_PD 0b101
and UD_PD 0b110.

In every flit it sends, the block puts ``NODE`` bits 6:0 in src_id, 0 in
resp_err, and 0 in any field that the transaction below does not name. Requests
go to the home node in ``NODE`` bits 14:8, with size 6 (64 bytes) and a
line-aligned address. Of the incoming flits the block ignores tgt_id (the mesh
stop delivers only the block's own flits), resp_err, bit 39 of data_id (only
bit 40 tells the two beats apart) and the resp field of RSP flits (Comp and
CompDBIDResp carry no state that the block uses).

============  ==============================================================================
transaction   flits
============  ==============================================================================
miss          REQ ReadUnique (txn_id = miss entry 0 to 7, exp_comp_ack 1). The home answers
              with two DAT CompData beats (txn_id = that miss entry, resp UC or UD_PD, its
              own dbid and src_id), DataID 0 and 2, in either order and possibly interleaved
              with other misses' beats. After both, RSP CompAck (tgt_id = the CompData
              src_id, txn_id = its dbid).
dirty victim  REQ WriteBackFull (txn_id = 8 + writeback entry, exp_comp_ack 0). The home
              answers RSP CompDBIDResp. Two DAT CopyBackWrData beats follow (tgt_id = the
              CompDBIDResp src_id, txn_id = its dbid, resp UD_PD, or I where a snoop has
              taken the line's data, see Requests that meet).
clean victim  REQ Evict (txn_id = 8 + writeback entry). The home answers RSP Comp.
snoop         SNP from the home. One RSP SnpResp or two DAT SnpRespData beats answer it,
              with tgt_id = the snoop's src_id and txn_id = the snoop's txn_id.
============  ==============================================================================

Of the two beats of a SnpRespData or CopyBackWrData, the block sends the beat
with DataID 0 first.

===============  =======================  =======================  =============
snoop            line held clean          line held dirty          line not held
===============  =======================  =======================  =============
SnpShared        SnpResp SC, line kept    SnpRespData SC_PD, line  SnpResp I
                 but no longer unique     kept, clean, not unique
SnpUnique,       SnpResp I, line dropped  SnpRespData I_PD, line   SnpResp I
SnpCleanInvalid                           dropped
===============  =======================  =======================  =============

A line is dirty when it was filled as UD_PD or when an OK enqueue or dequeue has
written it since its fill. A line whose ReadUnique has not yet received both
CompData beats is not held. A snoop to a line whose WriteBackFull or Evict is
open is answered as given under Requests that meet. A line counts as one whose
WriteBackFull or Evict is open from its choice as a victim, also while the
request waits for a REQ credit, and that request still leaves after the snoop's
answer. Line data always carries each slot's 64-bit sequence up to date. Slot p
of a line lies in the beat with DataID 0 for p = 0 and 1, and 2 for p = 2 and 3.
Within the beat, slot p has its sequence at data[128m+63:128m] and its payload
at data[128m+127:128m+64], where m = p mod 2.

The block keeps these rules:

* At most eight ReadUniques are open, at most one per line, and no ReadUnique is
  sent for a line whose WriteBackFull or Evict is still open. At most eight
  writebacks and evicts are open (txn_id 8 to 15).
* A WriteBackFull is open until its second CopyBackWrData beat has left the
  block, and an Evict until its Comp has arrived. Until then the line counts as
  the block's for snoops, and the txn_id stays in use.
* A miss entry and its txn_id are free once both CompData beats are in, so a new
  ReadUnique, on that txn_id or for the same line, may leave before the CompAck
  of the last one. The home matches a CompAck by its dbid.
* A line may be written back or evicted before its CompAck has left the block.
* CompAck follows both CompData beats, and CopyBackWrData follows CompDBIDResp.
* Each snoop gets exactly one response. A snoop to a line that is not held is
  answered with SnpResp I and waits for no operation. A snoop to a held line is
  answered within the hold window rules below and never waits on the completion
  port.
* Line data leaves the block only for a line that it owns, or one whose writeback
  is open.

The home node must keep these:

* CompData goes only to an open ReadUnique, with resp UC or UD_PD.
* No snoop is sent for a line between its CompData and the matching CompAck, and
  at most one snoop per line is outstanding to the block.
* Every WriteBackFull gets CompDBIDResp and every Evict gets Comp.
* A ReadUnique may arrive before the answer to the home's snoop of the same
  line, and the home sends its CompData only after that answer.

A snoop to a held line closes the line to new operations, and is answered once
no operation on the line is in S3 or S4. An operation that reaches S3 after the
close misses and waits for a refill, so the drain takes at most two clk_q
cycles. The close may wait only inside the line's hold window, which ends at
most ``HOLD`` clk_q cycles after the CompAck of the line's fill leaves the block,
and only while a command waits for that fill. Such a command missed on the line
and waited for the line's own ReadUnique. It keeps the line from that miss until
a pass of it through the pipeline finds the line at S3, where it completes,
parks or retries on the slot sequence. A pass that is squashed keeps the wait.
A pass that misses on another line, because the fill moved the command's ticket
there, keeps it too, until the fill of that other line arrives or a later pass
completes, parks or retries. So while the window runs, the last
waiting command makes its pass on the line before the snoop closes it. A window
that runs out first gives no such pass, and ``HOLD`` at 0 turns the window off
and with it any protection against ping-pong. A command that is merely ready,
that missed only on another line, or that waits for a line only because its own line
is that fill's victim, never holds a snoop, even when it belongs to the same
queue. A line under a snoop is never chosen as a victim or flushed before the
snoop is answered. ``HOLD`` bounds the wait, and the block may answer sooner
only once no command waits for the line. A snoop also waits for the snoop ahead
of it, so a snoop to a line that is not held can wait out another line's hold
window. The home must not rely on the order in which snoops to different lines
are answered.

The block takes snoops one at a time in the order in which they arrive. Outside
a hold window, the answer leaves within 125 clk_q cycles plus 18 clk_mesh
cycles. The count starts at the latest of four events: the rising clk_mesh edge
that takes the snoop's flit from ``chi_rxsnp``, the departure of the answer to
the previous snoop that was answered, the end of the last mesh reset, and, for a
snoop that was held, the end of its hold window.
It ends at the rising clk_mesh edge after which ``flitv`` carries the answer,
and a SnpRespData has left when its second beat has. A clk_mesh cycle in which
the block holds no RSP credit, or no DAT credit, is not counted. The bound
covers the worst contention inside the block:

===================================================  =======================
part                                                 worst case
===================================================  =======================
SNP port register and crossing into the engine       1 clk_mesh + 10 clk_q
(1 clk_mesh + 4 clk_q), or the previous snoop
finishing (10 clk_q)
lookup behind the fills of eight ReadUniques (four   50 clk_q
fill operations each) and writeback reads, then
S0 to S2
close of the line and drain of its operations        4 clk_q
reader busy with a writeback, then the line read     45 clk_q
for SnpRespData
waits for space in a full outgoing crossing, at      16 clk_q + 8 clk_mesh
most four pushes
outgoing crossing to the port, behind at most        9 clk_mesh
seven flits
total                                                125 clk_q + 18 clk_mesh
===================================================  =======================

For example, in ``perf`` (clk_q 1.111 ns, clk_mesh 1 ns) a SnpUnique that the
block takes from ``chi_rxsnp`` at 0 ns, long after the previous answer left and
outside any hold window, must see its SnpResp, or the second beat of its
SnpRespData, leave by 125 x 1.111 + 18 x 1 = 156.9 ns (174.25 ns in the 800 MHz
part, clk_q 1.25 ns). If the home holds back the RSP and DAT credits for 20
clk_mesh cycles in that time, the limit moves to 176.9 ns. In ``eff`` (clk_q 2.5 ns) the same limit is 330.5 ns.


Resets
------

Each reset must be asserted for at least four cycles of every clock that it
resets, with those clocks running. ``rst_por_n`` is asserted only at power-on,
with clk_pa and clk_pb running, and clk_q is stopped while it is asserted. At
power-on, ``rst_q_n`` and ``rst_mesh_n`` must stay asserted until at least four
clk_q cycles after ``rst_por_n`` releases. The other three resets may then be
released in any order, and each port opens when the logic behind it is ready.

No port accepts a transfer while the logic behind it is in reset. While a reset
holds a port closed, its ready, valid, ``flitv`` and ``lcrdv`` outputs and
``reg_ack`` are 0. From the third rising clk_mesh edge after ``rst_q_n`` or
``rst_mesh_n`` falls, ``cmd_ready`` and ``cpl_valid`` stay 0, and a transfer at
an earlier edge counts. From the fourth rising clk_reg edge after ``rst_reg_n``
falls, ``reg_ack`` stays 0. The table gives what each reset alone shows at the
ports.

=============  ==================================  =================================  ====================
port           ``rst_q_n`` alone                   ``rst_mesh_n`` alone               ``rst_reg_n`` alone
=============  ==================================  =================================  ====================
``cmd_ready``  0, until the automatic flush after  0, until the automatic flush       unaffected
               release has finished                after release has finished
``cpl_valid``  0, an offered completion is         0, an offered completion is        unaffected
               withdrawn                           withdrawn
CHI channels   unaffected, fills, writebacks and   all 0, credits void on both sides  unaffected
               snoop answers go on
``reg_ack``    clk_q registers wait, ``ID`` and    ``WINDOW``, ``HOLD``, ``NODE``     0, requests ignored
               ``STATUS`` answer                   and writes to ``QCFG`` wait, the
                                                   rest answer
``STATUS``     ``core_ready`` 0                    ``link_ready`` 0                   may read 0 for three
                                                                                      cycles after release
=============  ==================================  =================================  ====================

A core reset loses the commands in the crossing, in the command buffer and in
the waiter lists, and the completions not yet taken. None of them completes. An
operation that had reached the commit stage when the reset came still takes
effect in the ring, although its completion is lost. The queue table is cleared,
so every queue is disabled until software writes its ``QBASE`` and ``QCFG``
again. When the reset releases, the block writes back every line it owns before
``cmd_ready`` rises, so memory holds every committed slot write. The counters
restart at 0 with the ``QCFG`` write, and the correction at each fill brings
them forward one line at a time. The first operations on a queue after a core
reset can therefore take up to N/4 fills and retries. Software that does not
need the ring's contents can set the ring up afresh instead.

A mesh reset loses the commands and completions in the crossing and the
operations in the pipeline. Commands already in the command buffer complete
after the reset ends, and they and the queues go on through the home node and
window that ``NODE`` and ``WINDOW`` hold. A command waits for a fill from its
miss until it issues again, and every such command completes with LINK_ERROR,
also one whose fill had arrived before the reset. Every other command in the
buffer completes normally. Owned lines are dropped without a writeback. After an
unplanned mesh reset the rings whose lines were held are therefore undefined,
and software must set their slots up again and write their ``QCFG``. Before a
planned mesh reset, software stops sending commands, waits for their
completions, clears ``CTRL.enable`` and flushes. Parked dequeuers survive a mesh
reset. The mesh stop must drop its credits for this link whenever ``rst_mesh_n``
is asserted, and the block grants its receive credits again after the reset. The
mesh stop grants its credits again from the cycle after it sees the block's
first receive credit, and a credit granted earlier may be lost. The mesh stop
and the home must reset with the block, or the link must be quiet (no CHI
transaction or snoop open) when ``rst_mesh_n`` is asserted, because a response
that arrives after the reset, such as CompData for a ReadUnique sent before it,
finds no record of its request.

A mesh reset also voids every snoop that the block has not answered, whether it
waits in the SNP crossing or in the engine, inside a hold window or not. From
the third rising clk_mesh edge after ``rst_mesh_n`` falls, every transmit
channel stays at 0 until the reset ends. A flit sent before that edge was
already leaving the block. A void snoop gets no SnpResp or SnpRespData, neither
during the reset nor after it, and its line is dropped with every other owned
line. A SnpRespData whose first beat left before that edge loses its second
beat, and the snoop is void all the same.

The ports show whether a command whose fill had arrived issued again before
the reset only where nothing else could issue it, for example with
``CTRL.enable`` at 0 from before its fill. Where it could have issued again,
either completion may be seen, LINK_ERROR or a normal one.

When ``rst_mesh_n`` releases, the engine runs the same automatic flush as after
a core reset, and ``cmd_ready`` stays 0 until it has finished. Because the reset
has dropped every line, nothing is written back, but the flush still steps
through all 256 line entries, one per clk_q cycle. It starts one clk_q cycle
after the engine leaves link reset, the same event that lets the receive
credits out. The first credits therefore come a few clk_mesh cycles into the
scan, and ``cmd_ready`` rises about 257 clk_q cycles after them. In ``STATUS``,
``link_ready`` rises early in the scan and ``flush_done`` only at its end.

For a mesh reset alone, ``cmd_ready`` is 1 within 262 clk_q cycles plus 4
clk_mesh cycles. The count starts at the rising edge of ``rst_mesh_n`` and ends
at the rising clk_mesh edge after which ``cmd_ready`` is 1. A ``CTRL.flush``
write during the scan adds a pass of 256 clk_q cycles.

=======================================  ======================
part                                     worst case
=======================================  ======================
reset synchronizer on clk_q, four flops  5 clk_q
start of the flush                       1 clk_q
scan of the 256 line entries             256 clk_q
synchronizer on clk_mesh, two flops      3 clk_mesh
``cmd_ready`` port register              1 clk_mesh
total                                    262 clk_q + 4 clk_mesh
=======================================  ======================

Each synchronizer counts one cycle more than it has flops, because the edge
that it takes is asynchronous to its clock. For example, in ``perf`` (clk_q
1.111 ns, clk_mesh 1 ns) ``cmd_ready`` is 1 by 262 x 1.111 + 4 x 1 = 295.1 ns
after ``rst_mesh_n`` rises (331.5 ns in the 800 MHz part, clk_q 1.25 ns), and
in ``eff`` (clk_q 2.5 ns) by 659 ns.

A register reset drops an access in progress. If the access had already reached
clk_q, it is made there and only its acknowledge is lost. A dropped ``WINDOW``,
``HOLD`` or ``NODE`` write, or the counter setting of a dropped ``QCFG`` write,
that waits for the link reset is made when the link reset ends.

After each reset, the first access is served at once. After a register reset
this holds also while a dropped access waits for the link reset, unless the
first access must itself wait for the link reset, and then it waits behind the
dropped one. The exception is a second register reset in one link reset that
drops an access waiting behind the first dropped one: the first access after it
may then wait until the link reset ends. Every dropped access is made, in
order. A command with ``cmd_valid`` at 1 in the first cycle that
``cmd_ready`` is 1 is taken. The home may send a flit in the cycle after it sees
the first credit. A register request raised at the first clk_reg edge after
``rst_reg_n`` releases is served.

Release 1.2 differs in three rules. Its snoop inside a hold window also waits
for any command of the line's queue in the command buffer. A command whose fill
had arrived before a mesh reset completes normally there. Its answer outside a
hold window has no bound, because on a ring of four slots a stream of FULL or
EMPTY outcomes holds back the answer to a snoop of the ring's line for as long
as the stream lasts.


Requests that meet
------------------

====================================  ============================================================
case                                  outcome
====================================  ============================================================
enqueue and dequeue of one ticket,    They take effect in issue order, which on resident lines
both from the command port            with no retry pending for the queue is their order at the
                                      command port. If the enqueue goes first, the dequeue returns
                                      its payload. If the dequeue goes first, it completes EMPTY,
                                      or it parks and the enqueue's commit wakes it.
our operation and another agent's on  The agent that first holds the line unique goes first. Both
one ticket                            results follow the slot protocol, and the order is free.
snoop against operations on its line  Every operation that commits before the snoop is answered
                                      is in the snooped data. An operation that looks the line
                                      up after the line is closed misses and waits for a refill.
two misses on one line                One ReadUnique is sent, and both operations wait for it.
miss on a line whose writeback or     The ReadUnique is sent after the writeback or evict has
evict is open                         finished.
snoop to a line whose ReadUnique is   SnpResp I, the fill goes on. The snoop and the CompData beats
open                                  cross into clk_q on separate channels, and fills go ahead of
                                      the snoop's lookup. A snoop taken at the port before the
                                      CompData beats, but looked up after the fill has entered,
                                      finds the line held and gets the answer of a held line.
snoop to a line whose WriteBackFull   Any snoop gets SnpRespData I_PD with both beats of the
is open                               line's data, and the CopyBackWrData that follows carries
                                      resp I, unless the block has begun the CopyBackWrData,
                                      which then carries UD_PD while the snoop gets SnpResp I.
                                      Once a snoop has taken the line's data, the block holds
                                      nothing of the line. Every later snoop of it gets SnpResp
                                      I, and a WriteBackFull that still waits for a REQ credit
                                      leaves afterwards with CopyBackWrData resp I. The home
                                      ignores the data of a CopyBackWrData with resp I.
snoop to a line whose Evict is open   SnpResp I.
victim choice against operations      A line with an operation pending is never chosen.
wake-up against a new dequeue of the  The order is free. Whichever issues first takes the item.
same queue                            The other parks again if it blocks, or completes EMPTY.
                                      A woken dequeuer gives its waiter entry up when it leaves
                                      the list, so with the other 255 entries in use it or a new
                                      blocking dequeue may complete WAIT_FULL.
poll and commit wake-ups of one       The waiter is woken once.
waiter
``QBASE`` or ``QCFG`` write against   Not allowed while the queue has commands outstanding,
traffic                               parked dequeuers included, or lines resident. Parked
                                      dequeuers are excepted after an unplanned mesh reset, and
                                      they stay parked. Commands accepted after the write's
                                      ``reg_ack`` see the new entry and counters from 0.
``CTRL.enable`` write                 Operations issued before the write complete. The new value
                                      applies to every issue after ``reg_ack``.
``HOLD`` or ``POLL`` write            ``HOLD`` applies to fills after ``reg_ack``, ``POLL`` from
                                      the next interval.
``WINDOW`` or ``NODE`` write          Not allowed while a line is owned or a transaction is open.
flush against traffic                 Issue of slot operations pauses, issued operations finish,
                                      open fills complete, and every owned line is written back
                                      or evicted. When the flush ends (see Register port),
                                      ``flush_done`` rises and issue resumes. ``cmd_ready`` is 0
                                      meanwhile, and snoops are answered. A flush write during a
                                      flush adds a pass of the 256 line entries.
====================================  ============================================================
