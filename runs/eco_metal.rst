Metal-only ECO of release 1.5 on R14n
=====================================

Release 1.5 clears ``STATUS.flush_done`` during a core reset (the plan,
section Metal-only ECO) by connecting one spare AND2 that R14n already
carries. ``make eco`` runs it on R14n's final database in two stages, each
with its own database: the edit with the global route of the nets that it
touched (7_1_metal_edit), and their detailed route (7_2_metal_route). The
layout that it gives is R15. Before the ECO the release compares the rebuilt
R14n with ``eco/start.sha256`` (``make eco-start-check``): its synthesized
netlist, final netlist and final DEF equal the sums byte for byte.

The edit
--------

The edit stage found what it needed by query (``7_1_metal_edit.log``)::

    eco: flag u_core.u_own.flush_done$_SDFFE_PP0P_, next state on _057448_ from _094413_
    eco: 34 nets carry the core reset at its own polarity
    eco: spare spare_grid8_11 (AND2x2_ASAP7_75t_R) of island spare_grid8, new and rerouted wire estimate 46.51 um
    eco: core reset from net3933 (2 pins, spread 1.26 um), nearest pin 7.52 um

.. list-table::
   :header-rows: 1

   * - cut
     - joined
   * - ``spare_grid8_11/A`` from ``spare_grid8_low``
     - ``spare_grid8_11/A`` to ``_057448_``, the old next state from AO32 ``_094413_``
   * - ``spare_grid8_11/B`` from ``spare_grid8_low``
     - ``spare_grid8_11/B`` to ``net3933``, the core reset (1 out of reset)
   * - ``flush_done/D`` from ``_057448_``
     - ``spare_grid8_11/Y`` and ``flush_done/D`` on the new net ``eco_flush_done_next``

The AND2 sits 19 um from the flag at (11.2, 118.7) um. The island over the
ownership engine lies 9 um from the flag, but its nearest reset net has 60
pins over 61 um, which the router would have laid again whole. Island
``grid8`` keeps its other 21 spares on its tie (50 input pins), and 31 islands
are untouched, so 703 of the 704 spares remain. The flop keeps its scan input
and enable, and no spare flop is taken, so the scan chains are unchanged.

The four touched nets were routed on M2 and M3 alone, with no router
violation, in 3 s of detailed routing. The route stage's own antenna check
found no violation, which matters because a diode would be a new cell; the
sign-off's antenna check has nothing to judge, since the kit has no antenna
rules. Their wire
went from 12.4 um to 60.5 um:

==========================  ==========  ==========
net                         R14n (um)   R15 (um)
==========================  ==========  ==========
``_057448_``                0.4         20.4
``eco_flush_done_next``     (new)       20.8
``net3933``                 1.1         8.8
``spare_grid8_low``         10.9        10.5
==========================  ==========  ==========

The pictures show the change over the floorplan and around the flag (``make
eco-picture``, drawn by ``scripts/eco_metal_picture.py`` from both DEFs):
the islands in orange, the used AND2 in magenta, the flag and its AO32 in
green, and the four nets' wires on R15 in red over R14n's in blue.

.. image:: eco_metal.png

.. image:: eco_metal_zoom.png

Masks
-----

The sign-off's frozen check of R15 against R14n's final DEF holds base
layers, placement, ports, pins, pin order, outline, clock tree, M4 to M9 and
V3 to V9, and passed 20 of 20 items, with 0 cells added, removed, moved or
resized and 4 nets rerouted. A probe run of the same check with M1 to M3, V1
and V2 also held (``--only frozen``) named what changed::

    fail layer/M1: 3 changes: eco_flush_done_next (VIA12 new at 11.259 118.683), net3933 (VIA12 new at 10.989 118.575), spare_grid8_low (VIA12 new at 13.635 118.611)
    fail layer/V1: 3 changes: ...
    fail layer/M2: 4 changes: _057448_ (VIA23 new at 11.133 118.485), ...
    fail layer/V2: 4 changes: ...
    fail layer/M3: 4 changes: ...

So release 1.5 changes five masks, M1 (the landing pads of VIA12), V1, M2, V2
and M3, and every other mask is R14n's.

Routing
-------

Three ways of routing the edit were run on the same edit, each judged by a
comparison of every net of the final DEF with R14n's:

* The router's incremental global and detailed route on the signal layers of
  the flow (M2 to M7) touched only the four nets, but laid ``_057448_`` up to
  M7 and the new net up to M6, so nine more masks would have changed.
* Signal routing limited to M2 to M4 kept the nets on M1 to M4.
* Signal routing limited to M2 and M3 kept them on M1 to M3 with no
  violation, and is what the ECO uses. Detailed routing in a session of its
  own, from the edit's saved database, gave the same four nets and nothing
  else, so the two stages can be rerun apart.

In every run the router left every other net as it was, so the plan's way of
holding the other nets as special wires, from a DEF, was not needed.

Timing of the change
--------------------

The flag's paths, timed with the flow's timer on each layout's sign-off
parasitics in perf:

==========================================  ==========  ==========
path to ``flush_done/D``                    R14n (ps)   R15 (ps)
==========================================  ==========  ==========
setup at SS, through the old next state     +221.8      +138.0
hold at SS, worst                           +119.0      +137.7
hold at FF, through the old next state      +48.8       +85.6
hold at FF, from the core reset (new)       (none)      +65.0
setup at SS, other paths on ``net3933``     +650.9      +622.4
==========================================  ==========  ==========

No hold or setup path got worse than the design's worst, so no spare buffer
or longer route was needed.

R14n against R15
----------------

Sign-off runs of R14n (the run that runs/signoff.csv recorded for release 1.4) and of
R15 (``signoff run signoff/qae_eco.toml`` in the working build), with
``make check-clock-tree`` and the hand-off reports of each:

==================================  ========================  ========================
figure                              R14n                      R15
==================================  ========================  ========================
setup perf SS / TT / FF (ps)        +137.1 / +281.6 / +325.9  +137.1 / +281.6 / +325.9
setup eff SS / TT / FF (ps)         +171.3 / +281.6 / +325.9  +171.3 / +281.6 / +325.9
setup shift SS / TT / FF (ns)       +4.32 / +4.78 / +5.02     +4.32 / +4.78 / +5.02
hold perf, eff SS / TT / FF (ps)    +36.2 / +18.9 / +5.7      +36.2 / +18.9 / +5.7
hold shift SS / TT / FF (ps)        +32.3 / +14.0 / +1.4      +32.3 / +14.0 / +1.4
clk_q skew perf / eff (ps)          57.0 / 57.4               57.0 / 57.4
clk_q insertion perf / eff (ps)     368.5 / 368.9             368.5 / 368.9
clk_mesh skew, insertion (ps)       41.6, 275.9               41.6, 275.9
clk_reg, clk_pa, clk_pb skew (ps)   11.7, 7.5, 3.6            11.7, 7.5, 3.6
scan_clk skew (ps)                  56.2                      56.2
standard cells, area (um2)          69,501, 12,349.5          69,501, 12,349.5
spare cells in use                  0 of 704                  1 of 704
wire (um), vias                     656,902.1, 837,463        656,950.2, 837,512
cell power perf / eff / shift (mW)  11.9 / 7.16 / 7.43        11.9 / 7.16 / 7.43
drop per mode, VDD / VSS            0.75% / 0.67%             0.75% / 0.67%
sign-off IR drop, VDD / VSS         2.05% / 1.88%             2.05% / 1.88%
DRC, router violations              0, 0                      0, 0
==================================  ========================  ========================

The worst paths of every mode and corner lie elsewhere, so they read the same
to the tenth of a picosecond, and no clock net changed. The change adds 48 um
of wire and 49 vias. The hand-off abstract of R15 (``qae.lef``) is byte for
byte the one of R14n.

What was not checked
--------------------

The flag's own figures above come from the flow's timer, not from the
sign-off command, which reports the worst path of each group only. The
routing trials were compared with R14n by a throwaway script over the DEF's
nets; the sign-off's frozen check made the judgement that counts.
