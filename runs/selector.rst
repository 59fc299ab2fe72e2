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
