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

Release 1.6: both periods
-------------------------

The 900 MHz part runs clk_pa at 1.111 ns, and the requirement on the narrowest
clk_q pulse is half of the faster period, so the bench now takes the clk_pa
period as ``+period_a_ns`` and runs at 1 fs. At 1 ps the simulator rounded half
of 1.111 ns up to 0.556 ns, so clk_pa ran at 1.112 ns, and a fixed limit of
0.556 ns would have failed a correct selector (design review F3). The bench
measures clk_pa's period from its rising edges, fails when it is not the period
asked for, and takes half of it as the pulse limit, with half a time step (0.5
fs) of tolerance for the subtraction of two real times. ``make selector`` runs
it at both periods, and each run must state the period that it simulated. The
enable assertion, the 200 switches back and the planted reversal are as in
release 1.5, and the selector RTL is release 1.5's, which the lock holds. From
the sign-off's ``make selector`` on R16d (seed 1)::

  clk_pa 1.111 ns
  switches 1000, to clk_pb at most 5.00 cycles, to clk_pa at most 5.29 cycles of clk_pb
  reversals 200 at the clk_pb edge where sel_ack followed, back to clk_pa at most 5.33 cycles, back to clk_pb at most 5.00 cycles of clk_pb
  clk_pa period 1.1110 ns asked, 1.111000 to 1.111000 ns simulated
  narrowest clk_q high 0.5555 ns, low 0.5555 ns, limit 0.5555 ns
  BENCH PASS

  clk_pa 1.25 ns
  switches 1000, to clk_pb at most 5.00 cycles, to clk_pa at most 5.48 cycles of clk_pb
  reversals 200 at the clk_pb edge where sel_ack followed, back to clk_pa at most 5.50 cycles, back to clk_pb at most 5.00 cycles of clk_pb
  clk_pa period 1.2500 ns asked, 1.250000 to 1.250000 ns simulated
  narrowest clk_q high 0.6250 ns, low 0.6250 ns, limit 0.6250 ns
  BENCH PASS

=======================  ===========================  ==========  ==========
figure                   specification                1.111 ns    1.25 ns
=======================  ===========================  ==========  ==========
switch time              at most 8 cycles of clk_pb   5.33        5.50
narrowest clk_q pulse    half the clk_pa period       0.5555 ns   0.6250 ns
=======================  ===========================  ==========  ==========

At 1.25 ns the switch back now reads 5.50 cycles against release 1.5's 5.49:
at 1 fs clk_pb's drift of 0.0007 ns each half period is kept, where 1 ps had
rounded it to 1 ps, and the same bench at 1 ps gives release 1.5's figures.
``make selector-reversal-bad`` plants the early reversal at both periods, and
both runs ended BENCH FAIL on the enable assertion, as the target requires::

  ERROR: tb/qae_clk_sel_tb.sv:20: qae_clk_sel: both enables high at 16033.526 ns
  selector-reversal-bad: failed on the enable assertion at 1.111 ns, as it must
  ERROR: tb/qae_clk_sel_tb.sv:20: qae_clk_sel: both enables high at 16718.880 ns
  selector-reversal-bad: failed on the enable assertion at 1.25 ns, as it must

The narrowest clk_q pulse of those runs was 0.0105 ns and 0.0353 ns.

A run at 1.111 ns with the pulse limit forced to 0.6 ns failed on the 0.5555
ns pulses, and one with clk_pa's high phase 1 fs short failed on a 0.555499
ns pulse, so the check fails on a bad input and its tolerance lets no real
shortfall through. The cell models still carry no delays, so these are the
selector's logical pulses; the layout's duty-cycle distortion is in design
review V6.
