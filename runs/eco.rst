Functional ECO of release 1.3 on R12
====================================

Release 1.3 changes the snoop hold, the mesh reset and the snoop bound by an
ECO on R12's routed database (the plan, section Functional ECO). ``make eco``
applies ``eco/rtl.patch`` and ``eco/bench.patch`` to a copy, synthesizes it
with the frozen script, finds the changed cones and brings them into R12's
final database in four stages: the edit with legalization (7_1), detailed
routing (7_2), a repair round in perf (7_3) and one in shift (7_4). Each stage
saves its database. The runs below decided how.

Finding the patch
-----------------

The patched RTL moves one term in S3, adds 100 flops and removes the 56 of
``hold_queue``. Synthesis of the patched copy gave 57,636 cells against
57,473, but a structural comparison of the two netlists found 7,674 of about
20,000 endpoints changed, because synthesis restructured logic everywhere, far
from the change. So the patch is found by function. Every net gets its values
under 16,384 random patterns of the cone leaves. That found 13 changed
endpoints for a first trial change of the probe alone, and 239 for the first
full patch.

Random patterns miss differences that only a rare state shows. The first full
patch passed the flow (R13a) and, in run R13b, and failed the sign-off's equivalence proof on
60 registers, among them S2 and S3 registers whose next state the squash term
changes only when a repeat meets a closed line. Three fixes followed, each
judged by the proof:

* (R13c) The equivalence checker compares the two synthesized netlists register by
  register and names the points that differ and a net whose change mends them.
  That net (the squash term) is replaced in the database, so the S3 endpoints
  keep R12's own logic. Its points are taken as changed even where the patterns
  saw none.
* (R13e, R13f) Values are taken from the database's own netlist, not from the frozen
  synthesis, since R12's repair sized and rebuilt cells after synthesis. A net
  of the database stands for a net of the patch only where both cones have the
  same leaves, so that two cones alike in all but rare states are told apart.
* (R13g) 16 registers (the buffer entries' state bits 1 and 2,
  ``s2_wr_tail``, ``s3_slot``) still failed the proof in run R13f. They are listed in
  ``eco/exact_cones.txt`` and take their cones whole.

Run R13g then passed the proof (``equiv`` 6 of 6). A first attempt to
replace further nets on the patterns alone (R13b) repaired endpoints in the
patterns and broke them in the proof, so only the checker's proved net is
replaced.

Placement and timing
--------------------

The release run's sign-off of R13h found four clock pins of new registers at
62.5 ps of slew at TT (limit 60), on a leaf of the clk_q tree that had taken
ten of the new sinks; another leaf had taken 26. A leaf now takes three new
sinks at most, and a new register hangs on the nearest register of its group
whose leaf has room (R13). The perf round of R13 also left one M6 short
between a new net and a scan enable buffer's net after its detailed route, so
nets named in the router's violation report are routed again from their
guides, which cleared it.

New cells go to the mean place of what they connect to, relaxed over the new
nets. An endpoint counts four times, and the driver of a net with more than 8
loads does not count, since it says little about where the net runs. With
equal weights (R13a) the last cells of a cone sat between their far inputs
and the register, and the worst path had two new cells driving 10 and 11 fF.
The weighting took the worst setup before repair from -342 to -179 ps on the
same patch.

Every start cell is locked while the new cells are legalized. R12 is 61.1%
full after routing, and in the crowded S3 region 983 new cells moved more than
12 rows, up to 24.1 um. The repair rounds keep R12's placement: the first
setup pass swaps thresholds and sizes within a footprint in place, a start
cell that a size widened takes back its size and place, and the second pass
and the hold pass add buffers with every start cell locked. The runs that let
the hold pass move cells shifted 16 start cells by a site (R13b, R13d), one
that locked everything before any repair left setup at -28.7 ps (R13e), and
one whose buffering pass ran unlocked moved 78 (R13f).

=====  ================================  =====  =======  ======  =====  ===============================
run    change                            cone   setup    setup   hold   sign-off (equiv, frozen)
                                         cells  before   after   (ps)
=====  ================================  =====  =======  ======  =====  ===============================
R13a   first patch, cones by values      585    -514.8   +68.9   +13.0  not run
R13b   E10 rule, endpoint weight 4       637    -178.6   +21.3   +12.2  60 registers differ; 16 start
                                                                        cells moved by the hold pass
R13c   checker's points and its net      581    -47.1    +23.8   +13.0  31 registers differ
R13d   no net replaced on patterns only  581    -14.8    +24.0   +13.0  25 registers differ; 16 moved
R13e   leaves compared, all locked       797    -71.2    -28.7   +13.0  96 registers differ; passed
R13f   values from the database          943    -328.9   +77.2   +13.0  16 registers differ; 78 moved
R13g   exact cones for those 16          2,354  -736.9   +18.7   +11.4  passed; 4 moved by sizing
R13h   sized cells take back their       2,354  -736.9   +25.6   +11.0  passed; passed; clock slew
       size and place                                                   62.5 ps at TT (limit 60)
R13    three new sinks per clock leaf    2,354  -843.0   +31.1   +13.0  ``runs/signoff.rst``
=====  ================================  =====  =======  ======  =====  ===============================

Setup and hold are the flow's own extracted figures in perf at SS, before and
after the perf round (R12's flow read +91.0 ps where sign-off read +102.4
ps). R13's edit added 2,454 cells (100 registers) and removed 639 dead cells
and the 56 ``hold_queue`` flops, whose chains close over them, and 1,437
routed nets lost their wires. Its perf round added 1,238 setup buffers, since
the copied cones lose the repair that R12 gave their originals, and 7 slew
buffers, and its shift round found three hold misses and added 57 buffers;
shift hold ended at +3.9 ps in the flow. The detailed routes of every stage
ended with no violation, after the one short above was routed again.

``runs/eco.png`` (``make eco-picture``, drawn from R13 of the release 1.3 run) shows R13's placement with the cells
that the ECO added in red and the places of the removed cells in blue. The
added cells gather between the miss entries and the command buffer and along
the S3 logic beside the ticket and sequence column, and the rest spread over
the west region, where the copied cones of the snoop logic read their leaves.

.. image:: eco.png

Bench cases added after R13
---------------------------

Two cases went into ``eco/bench.patch`` after R13 was routed (commit
00552dd). They change no RTL, so the layout stays R13.

* ``+test=snoop`` gained the squashed waiter of design review E10. Queue 37
  has a dequeue waiting for the head line, which a peer has emptied, and an
  enqueue waiting for the tail line. Both fills arrive with ``CTRL.enable`` at
  0, and a SnpUnique to the tail line must still be open 100 cycles later.
  When issue resumes, the fill has moved the dequeue's ticket to the next
  line, so it misses there right behind its own fill, and the enqueue one
  clk_q cycle behind it is squashed in S2. The snoop must then be answered
  with the enqueue's commit in its data, within the bound after the enqueue
  completes, with no second ReadUnique for the line.
* Every run now fails on a transmit flit of REQ, RSP or DAT from the fourth
  clk_mesh edge after ``rst_mesh_n`` falls until it rises (a flit seen at the
  third edge was launched before it). ``+test=reset_mesh`` gained a mesh reset
  that falls while the first of seven ReadUniques is on ``chi_txreq``, so the
  check meets a flit at the edge where the rule starts.

Runs with ``--only lock,design,bench`` (one output folder each):

=============================================  ==============================================
design                                         result
=============================================  ==============================================
patched RTL                                    bench 19 of 19
release 1.2's RTL, patched bench               bench 16 of 19: snoop (also the new case, answered
                                               1,135 ns after the waiter, limit 174.25 ns),
                                               full_empty and reset_mesh fail
patched RTL, transmit flops reset one edge     reset_mesh fails: "REQ flit at clk_mesh edge 4
late                                           of a mesh reset"
patched RTL, a squash clears the wait          snoop fails: "line 1100c014002 fetched again
                                               before its squashed waiter completed"
=============================================  ==============================================

The two planted faults were edits of a scratch copy of the patched RTL and
were not kept. In the passing run the snoop log shows the dequeue's ReadUnique
for the next line 142 ns after the head line's CompAck, before any completion,
and the held snoop answered 166 ns after its CompAck. That the enqueue was
squashed is shown by the second planted fault, not by a port. A waiting
command missing on its own tags right behind its fill was not produced: it
becomes ready only after its miss entry completes, when the tag and line
state are already written.

Before the transmit check met a flit at the reset, the late reset passed every
run, because no run had a flit leaving at that edge. The bench's bound check
on the held snoop counts from the enqueue's completion at the port, not from
its pass at S3, and does not skip cycles without credit (the home gives
credits every cycle in this run).

The sign-off figures of the ECO layout, against R12, are in
``runs/signoff.rst`` (section Release 1.3).
