Notchback-QAE integration notes
===============================

Notchback-QAE is a flat hard block, one for each 16-core cluster, eight on the
SoC. It faces the cluster's mesh stop with its north edge, which carries the
command, completion and CHI ports. The west edge takes the clocks, the resets,
the clock select from the power controller, the register port from system
control and the scan ports. The east and south edges have no pins. Ports,
formats and port timing are given in the Notchback-QAE interface specification.
The die is 186.948 by 187.380 um (35,030 um2), with the core 2.16 um inside
each edge.


Clocks
------

============  =========  ====================================================
clock         frequency  source
============  =========  ====================================================
``clk_pa``    800 MHz    performance PLL
``clk_pb``    400 MHz    always-on fabric PLL, must run whenever the block is
                         powered
``clk_mesh``  1 GHz      mesh stop clock
``clk_reg``   100 MHz    system control clock
``scan_clk``  100 MHz    tester, used only with ``test_mode`` at 1
============  =========  ====================================================

All of them are asynchronous to each other. The core clock clk_q is made inside
the block by a glitch-free selector from clk_pa or clk_pb, and it never leaves
the block. No port is timed on it.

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

==============  ========================================================
reset           what it resets
==============  ========================================================
``rst_por_n``   the clock selector, at power-on only
``rst_q_n``     the operation side on clk_q (core reset)
``rst_mesh_n``  the mesh side and the link to the home node (link reset)
``rst_reg_n``   the register port
==============  ========================================================

At power-on, hold all four resets and start both PLLs. Release ``rst_por_n``
once clk_pa and clk_pb run, and clk_q starts from the source that ``clk_sel``
selects. Once clk_q runs, release the other three resets in any order. The
interface specification, section Resets, gives the wait and the shortest
assertion of each reset. Software then waits for ``STATUS.core_ready`` and
``STATUS.link_ready``, sets up ``NODE``, ``WINDOW``, ``HOLD``, ``POLL`` and the
queues, and sets ``CTRL.enable``. ``cmd_ready`` rises by itself once the block
is ready.

Each reset can also be used alone. The mesh stop and software must plan for what
each one loses:

* A core reset loses every command outstanding in the block, and none of them
  will complete. The block writes back its lines by itself before it opens the
  command port again, and software must set the queues up again.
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
3. Write 1 to ``CTRL.flush`` and wait until ``STATUS.flush_done`` reads 1.
4. Assert ``rst_mesh_n``, release it, and write 1 to ``CTRL.enable``.

The queues then carry on with their counters kept, and parked dequeuers stay
parked. After an unplanned mesh reset, the rings whose lines were held must be
set up again.


Power
-----

The block has one supply pair and no power domains. For the static IR analysis
the SRAMs count at 5 mW per 256x128, 2 mW per 64x64 and 1.5 mW for each other
macro, 49.5 mW in all, and the logic at about 25 mW at 800 MHz (an estimate).
The feed is assumed to come from bumps on a 40 um grid for each rail. Each bump
enters the block as points along the M9 straps under its 20 um pad, and one bump
row lies over the FIFO and bank column in the north-east of the block. The
block's own drop, from those points, is held to 3% on each rail. The drop in the
package and in the chip's grid above the bumps adds to it and belongs to the
chip's budget. A different bump plan needs a new IR run of the block.


Layers and pins
---------------

Signals use M1 to M7, and M8 and M9 carry the block's power mesh, so no chip
routing can cross the block. North-edge pins are on M5 and M7, in the mesh
stop's order from west to east. West-edge pins are on M4 and M6. The block
should be placed with its north edge towards the mesh stop, so that the
north-edge wires stay short enough for the port budgets.


Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, each within one
clock domain. With ``test_mode`` at 1, scan_clk drives every domain through the
block's test muxes and the reset synchronizers' clears are held off. The kit's
scan flop has only an inverted output, so the value shifted in is inverted at
every stage of a chain, and patterns must allow for that. The reset
synchronizers and the clock selector are not on the chains.


Hand-off views
--------------

``make handoff`` writes the views of the routed block into
``build/qae/handoff``. A view is
written again only when the content of one of its inputs changes. The file
``manifest.sha256`` lists every view with its SHA-256 checksum, in the form
that ``sha256sum -c`` reads.

=======  ===================  ==========================================  ===================
view     file                 how it is made                              corner
=======  ===================  ==========================================  ===================
GDS      ``qae.gds``          copy of the final GDS                       none
netlist  ``qae.v``            copy of the final netlist                   none
DEF      ``qae.def``          copy of the final DEF                       none
LEF      ``qae.lef``          abstract of the routed block                none
Liberty  ``qae_slow.lib``     timing model from ``qae.spef``              SS, 0.63 V, 100 C
Liberty  ``qae_fast.lib``     timing model from ``qae.spef``              FF, 0.77 V, 0 C
SPEF     ``qae.spef``         extraction with the kit's RC rules          one rule set
SDC      ``qae_perf.sdc``,    copies of the mode constraints and of       none
         ``qae_eff.sdc``,     ``common.tcl``
         ``qae_shift.sdc``,
         ``common.tcl``
=======  ===================  ==========================================  ===================

The kit has no layout for the SRAM macros, so the GDS holds them as empty
cells, and the chip's stream must merge their layouts. The netlist leaves out
fill and tap cells. The LEF has the signal pins on the north and west edges as
given under Layers and pins, the supply pins ``VDD`` and ``VSS`` as the block's
M9 straps, and obstructions on M1 to M9.

The Liberty views are written from the ``perf`` constraints with propagated
clocks and extracted wires, one corner at a time. Each corner gets a session of
its own, because with both corners loaded the fast view gets the slow corner's
clock-to-output, which would hide hold misses at the top. The
``set_driving_cell`` lines are dropped from a run-time copy of the constraints,
since the model would otherwise count the port driver into every arc, while the
top drives the pins with its own cells. Every port bound of ``perf`` is equal
to or tighter than that of ``eff``, where only the bounds of ``rst_q_n`` and
``rst_mesh_n`` into clk_q differ (1250 ps against 2500 ps), so the same views
serve ``eff``. There is no view for scan shift. Times are in ps and
capacitances in fF, as in the SDC, while the SPEF is in ns and pF.

The timing model leaves out path exceptions with ``-to`` or ``-through``. The
bounds on ``clk_sel_ack`` and ``scan_out`` are therefore not in the Liberty
views, and the top must apply them from the SDC. The SRAM timing inside the
Liberty views rests on typical-only macro views with a 10% derate, so those
figures are estimates.

In the sign-off of R8, the worst hold slack at FF of a path that starts and
ends inside the block was 13.9 ps in ``perf`` and ``eff`` and 7.0 ps in
``shift``, where scan_clk also times the crossings. Flat timing of the chip,
with this block's netlist and SPEF, can read such paths a few ps worse than
the block's own run, so a hold miss found there should be compared with these
figures before the block's layout is changed.

Each mode file sources ``common.tcl`` from its own folder, and ``common.tcl``
sources ``/opt/signoff/sdc.tcl``, the sign-off's procedures for port budgets.
That file must be present at this path wherever the constraints are read. On a
layout with clock trees, set ``::clock_tree_built`` to 1 before ``read_sdc``,
so that the port delays count from the mean clock arrival at the block's
registers.

