First placements of the full netlist
====================================

Each placement below is global placement, scan swap and stitching, detailed
placement and repair at SS in the perf mode with ideal clocks, followed by a
global route estimate. Die and core follow from the netlist at 56% utilization
as the plan defines it.

A first trial on an early snapshot of the core (109,401 cells) ended at
-1,019 ps worst slack and -721,660 ps total at placement. Synthesis had already
shown where: the S3 to S2 sequence forwarding and the waiter list's free-entry
search each missed clk_q by about 1.7 ns. The core was restructured on both paths
before the next run, which also had about 22,000 fewer cells.

=====================  ========  ==========  ========  =========  ==========================
netlist                cells     die (um)    WNS (ps)  TNS (ps)   global route estimate
=====================  ========  ==========  ========  =========  ==========================
early core snapshot    109,401   201 x 201   -1,019    -721,660   0.2% of die over capacity
CMD_DEPTH 16           87,620    191 x 191   +51       0          662 overflow, 0.1% over
CMD_DEPTH 8            82,905    187 x 187   +32       0          957 overflow, 0.2% over
=====================  ========  ==========  ========  =========  ==========================

In the last run 822 of the 957 overflows are on M6, which carries the power
straps at a 2.16 um pitch so that both supplies reach the 6 um tall tag
macros. The tightest place is at (84, 13) um, beside the ticket macros. This
has to be mended before detailed routing, by a sparser M6 strap over the
standard-cell area or by routing adjustments, and is judged again at global
route after the clock tree.

The placed utilization reads 0.574 with the standard cells, taps and buffers
that repair added, against the planned 0.56. The floorplan check passed its
110 items on the CMD_DEPTH 16 placement (scan chains: five on clk_q of 3,363
flops, two on clk_mesh of about 1,750, one on clk_reg of 88) and rejected its
five planted faults.
