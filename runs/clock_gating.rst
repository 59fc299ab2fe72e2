Release 1.1: clock gates for power
==================================

Release 1.0 drew 29.7 mW of cell power in ``perf``, 26.4 mW of it driven by
the clock, while its flops changed state 0.009 times a cycle on average. This
record covers the runs that took the RTL's enable multiplexers to clock gates
and the layout to sign-off again in the same outline.

Synthesis
---------

646 gates went into the RTL, beside their groups, through ``qae_clock_gate``.
Both counts below come from the same script over the synthesized netlist.

==========================  ===========  ===========
item                        release 1.0  release 1.1
==========================  ===========  ===========
instances                   82,905       57,473
AO32 cells                  18,519       4,287
inverters                   20,865       8,506
clock gates                 2            648
flops                       19,401       19,401
flops behind a power gate   0            14,683 (76%)
area estimate (um2)         20,832       18,881
==========================  ===========  ===========

The inverter behind each DFFHQN went with the multiplexers, since a gated flop
no longer feeds its own value back. For the 8,506 inverters left, synthesis was
run twice more on the same RTL. With register names kept for equivalence but
the polarity rule dropped, the netlist came out the same, 57,811 instances in
both (the count before the packed arrays below). With registers free to merge
and to hold their complement, it gave 55,500 instances and 8,002 inverters, but
only 19,013 registers, since 388 were merged or dropped, and the sign-off's
check of the netlist against the RTL pairs registers by name. The remaining
inverters therefore stay, and absorbing them would have saved about 675.

What stays on multiplexers (late enables, narrow groups, registers that load
every cycle) is listed in the plan's section on clock gates.

Layout runs
-----------

Each idea was judged at the tree stage on placement estimates, or on the routed
layout where the table says so, with the project's skew and insertion script
(SS, derates off, latest late arrival less earliest early arrival). The first
two rows ran on the netlist with the register block, command buffer and waiter
lists gated (537 gates), the others on the full one (646 gates):

=================================================  ==========  ==========
clock tree variant                                 clk_q skew  insertion
=================================================  ==========  ==========
trees from the test muxes only (release 1.0 way)   274 ps      530 ps
trees built from the clock sources through gates   55 ps       376 ps
the same, full netlist, root buffer on every net   110 ps      426 ps
the same without the root buffers                  62 ps       392 ps
gates above 32 pins copied, each sized for load    72 ps       383 ps
SRAM clocks fed by their measured buffer delay     63 ps       380 ps
(routed, R10)
=================================================  ==========  ==========

Built from the test muxes, the tree leaves the nets behind the gates as they
are, so gated flops trailed ungated ones by the gate and up to three buffer
levels. Built from the
sources, the builder balances each gated branch against the rest, but the
deepest branch (the 263-flop fill register behind one gate, about 110 ps below
its gate) set the latency of every other. Copying each gate with more than 32
pins, by location, keeps every branch one gate deep. The SRAM clock pins were
fed first from the nearest leaf net, which left them 40 to 55 ps early or late
since the buffer at each macro costs 38 to 47 ps, not the 25 ps assumed; they
are now fed again once that delay has been measured.

The shift-mode delay chains moved from the test muxes' outputs onto their
scan_clk inputs, since on the functional path they brought clk_mesh to 361 ps
against 350 ps (review finding G3).

Global routing left one track of overflow on M6 over the ticket and sequence
SRAMs, where nine nets of the S2 and S3 logic cross the column. Neither more
router rounds nor a lower placement density (9 tracks) cleared it. M6 lost its
routing reserve (0.1 to 0), since no pins lie under it over the SRAMs, and the
layout then routed with no overflow and no violations.

R9 and R10
----------

R9 was the first gated layout signed off in full. It failed three checks:
coverage and mutants, because the probe bench counted every kit clock gate as
the selector's, the RTL check, because arrays with a gate on each entry read as
memories with a write port on each gate clock, and slack, on shift-mode hold at
input ports (-6.3 ps at FF, 415 endpoints), where the flow's shift round had
left +2.2 ps. The probe bench now binds to the selector's own cells, the
arrays are packed, and the shift round keeps 10 ps. R10 also carries the SRAM
feed and the fix of the ownership engine's operation gate, which the quiet
block probe found open on every idle cycle.

============================  ===========  ==========  ===========
item                          R8 (1.0)     R9          R10
============================  ===========  ==========  ===========
setup, perf, SS               +73.9 ps     +55.2 ps    +101.5 ps
hold, worst of all modes      +5.1 ps      -6.9 ps     +8.3 ps
standard-cell area (um2)      14,395       12,444      12,659
sign-off checks failed        none         4           none
============================  ===========  ==========  ===========

Worst slack of R10, every mode and corner, in ps (``timing/MODE/CORNER`` of the
sign-off run):

=====  ========  ========  ========  =======  =======  =======
mode   setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
=====  ========  ========  ========  =======  =======  =======
perf   +101.5    +257.7    +311.2    +35.4    +20.9    +8.3
eff    +146.5    +257.7    +311.2    +35.4    +20.9    +8.3
shift  +4,137    +4,636    +4,904    +31.4    +20.8    +8.3
=====  ========  ========  ========  =======  =======  =======

The shift mode now leaves ``scan_en`` free, so its figures cover capture as
well as shift, and its setup is lower than release 1.0's because capture paths
between domains are timed at scan_clk. The gates' own setup and hold checks
are endpoints of these reports: in shift the worst setup at SS is the enable of
``u_core.u_waiter.u_gate_pending_second``.

Hold buffers
------------

By the classes of the hold buffer record, on the final layout of each release
(``make hold-buffers``):

==========================  ===========  ===========
class                       release 1.0  release 1.1
==========================  ===========  ===========
(a) SRAM macro inputs       1,832        1,291
(b) scan-in pins            1,585        3,999
(c) crossings               349          347
(d) other data pins         2,464        2,221
total                       6,230        7,858
area (um2)                  507          620
==========================  ===========  ===========

The tree stage added 3,671 at a margin of 5 ps (2,286 at 15 ps in 1.0), the
routed rounds 228 (1,720 in 1.0, where a margin of zero padded every narrow
endpoint), and the shift round 3,959 at 10 ps (2,098 in 1.0). The scan-in class
grew: a chain stitched by location runs across gated and ungated branches whose
clocks differ by up to the skew, and a flop's output reaches the next flop's
scan input with almost no logic. Stitching the chains in clock order is left
open.

Power
-----

By the hand-off method of release 1.0 unchanged (the workload bench at TT, the
hand-off SPEF, SRAMs at the specified power), cell power in ``perf`` fell from
29.7 to 12.0 mW, against the target of 15 mW. The release history, section
Release 1.1, gives every mode and component in its table.
