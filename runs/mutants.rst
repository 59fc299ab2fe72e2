Mutants of the first passing bench
==================================

The first run of ``signoff run signoff/qae.toml --only coverage,mutants`` on the
passing bench gave coverage PASS (90% of lines and branches reached) and
mutants FAIL:

=============  ==========================  ==========================
draw           first bench                 after new checks
=============  ==========================  ==========================
all modules    22 of 30 caught (73%)       27 of 30 caught (90%)
control logic  14 of 20 caught (70%)       19 of 20 caught (95%)
=============  ==========================  ==========================

The bars are 85% and 70%. The survivors showed what the bench did not look at:
an inverted clk_reg inside the test mux went unseen because the register
master changed its signals on the falling edge, a queue disabled by QCFG was
never used again, the command port's depth was not held to a figure, every
fill was granted clean, and two snoops were never in flight at once. The bench
gained checks for each (output edges against their own clock, queue disable
and the queue table after a core reset, the port depth with issue held off,
UD_PD fills leaving by WriteBackFull, snoops during open writebacks and evicts,
three snoops in flight), and each new check was seen to fail on a planted fault.

Three survivors of the all-modules draw and one of the control draw remain.
Three of them no port can show. The selector's interlock
(``qae_clk_sel.sv`` line 34) only changes zero-delay clk_q edges, which are not
a port; the selector's own bench catches it with a 3 ps pulse. An extra read of
the head ticket SRAM goes nowhere. The hold-window reset value is overwritten
whenever it is used (control draw). The last, a closed line in way 1 sending its ReadUnique
before the snoop answer instead of after, leaves data and ownership the same,
and the interface specification does not order the two channels.
