First synthesis and the command buffer depth
============================================

The full RTL was synthesized at the SS corner (LVT and RVT, registers kept,
same-polarity flops) with the perf constraints, in two builds that differ only
in ``CMD_DEPTH``.

============  =======  =========  ==========  ======================================
CMD_DEPTH     cells    registers  area (um2)  slack before repair (fan-out wires)
============  =======  =========  ==========  ======================================
16            87,620   20,436     21,490      -369 ps
8             82,905   19,401     20,832      -345 ps
============  =======  =========  ==========  ======================================

The planned size is about 50,000 instances, so the design is 1.66 times the
estimate at the smallest legal depth. Each command buffer entry costs about 590
cells, so the depth cannot bring the count near 50,000, and we set it to 8, the
value nearest. The bench's throughput runs give 1.000 resident operations per
clk_q cycle at both depths.

Where the cells go
------------------

Each of the 19,401 registers takes three cells here. The kit's flip-flops have
only an inverted output (DFFHQN), so every register needs an inverter, and
every register with an enable gets a multiplexer (AO32). The report of the
depth-16 build shows 20,422 INVx1 and 18,125 AO32x1 cells against 20,316
flip-flops. The logic itself is about 27,000 cells. By unit, counted from a
build that kept the hierarchy, the ownership engine, the register block with
its 128-entry queue table, the mesh interface and the waiter lists are the
largest.

An attempt to let synthesis turn the enables into clock gates
(``set_clock_gating`` with the kit's ICG) gated nothing, with or without the
register-keeping settings ("no enable can be taken"), so the multiplexers stay.
This is an open item, since clock gates would remove most of the 18,000
multiplexers and a large share of the clock power.

The slack above is synthesis's own estimate with unbuffered fan-out. The
worst path at depth 16 runs from the S3 way register through a 34-load net into
the S2 behind compare, which placement repairs by buffering (see the first
placement record).
