Selector simulation record
==========================

The clock selector (``qae_clk_sel``) was simulated alone with ``make selector``
on the frozen RTL, its clock gates, synchronizer flops and OR taken from the
kit's functional cell models. clk_pa runs at 1.25 ns and clk_pb at 2.5 ns, with
a small drift between them, so that over the run the select changes land at
every phase of both clocks. A counter on clk_q stands for the load and must
keep counting.

The bench powers up once with the select on each input, then switches 400
times, back and forth, at random gaps of 1 to 41 ns. A switch ends at the first
clk_q edge made by the new source, and ``clk_sel_ack`` must then name that
source. Every clk_q edge between switches must come from the selected source,
and every high and low time of clk_q is measured.

The lines below are from its log (seed 1):

::

  switches 400, to clk_pb at most 4.99 cycles, to clk_pa at most 5.40 cycles of clk_pb
  narrowest clk_q high 0.625 ns, low 0.625 ns
  FIGURE selector_switch_cycles_max 5.40
  FIGURE selector_min_pulse_ns 0.625
  BENCH PASS

=======================  =============================  ================
figure                   specification                  measured
=======================  =============================  ================
switch time              at most 8 cycles of clk_pb     5.40 cycles
narrowest clk_q pulse    at least 0.625 ns              0.625 ns
=======================  =============================  ================

The narrowest pulse is the high or low half of clk_pa itself, so no switch cut
a pulse short. The cell models carry no delays, so the run checks the
interlock's order of events and not its timing. The timing of the selector's
flops and clock gates on the routed layout is judged by the sign-off command in
``perf`` and ``eff``, and its minimum pulse width check was clean at every
clock pin (sign-off of R8).

Release 1.5: switch back and enable assertion
---------------------------------------------

Release 1.5's bench patch (``eco/bench.patch``) adds design review P8's case.
An assertion bound to the selector checks at every edge of both sources that
its two enables are never high together. After the 400 random switches the
bench makes 200 pairs of a switch and a reversal, alternating in direction,
each reversal issued 1 ps after the clk_pb edge at which ``clk_sel_ack`` has
followed the previous switch, the first moment that the interface
specification's rule allows, and each pair followed by a plain switch. The
selector RTL is unchanged. From ``make checks-eco`` on R15 (seed 1)::

  switches 1000, to clk_pb at most 5.00 cycles, to clk_pa at most 5.46 cycles of clk_pb
  reversals 200 at the clk_pb edge where sel_ack followed, back to clk_pa at most 5.49 cycles, back to clk_pb at most 5.00 cycles of clk_pb
  narrowest clk_q high 0.625 ns, low 0.625 ns
  FIGURE selector_switch_cycles_max 5.49
  FIGURE selector_min_pulse_ns 0.625
  BENCH PASS

``make selector-reversal-bad`` runs the same bench with
``+plant_early_reversal``, which reverses ``clk_sel`` 2 to 9.75 ns into a
switch, before ``clk_sel_ack`` follows. Both enables were high after 45 of its
200 reversals, clk_q had a 0.003 ns pulse, and the run ended BENCH FAIL, as
the target requires::

  ERROR: build/qae_eco/src/tb/qae_clk_sel_tb.sv:20: qae_clk_sel: both enables high at 16722.630 ns

=======================  =============================  ================
figure                   specification                  release 1.5
=======================  =============================  ================
switch time              at most 8 cycles of clk_pb     5.49 cycles
narrowest clk_q pulse    at least 0.625 ns              0.625 ns
=======================  =============================  ================

A switch back to clk_pa took at most 5.49 cycles, against 5.46 for a plain
switch in the same run. The cell models still carry no delays.
