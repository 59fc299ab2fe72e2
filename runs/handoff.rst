Hand-off views and reports of R8
================================

``make handoff`` ran on the signed-off layout of R8 (build of commit 15e3a6a,
whose netlist and layout are byte for byte those of R8) in 13 minutes 42 s
with up to four sessions at a time. It wrote every view of the integration
notes, section Hand-off views, and the reports below. Nothing in the layout was
changed.

Until this run the hand-off SDC files were copies of the project's constraints,
which source the sign-off's procedures by an absolute path and find the
selector's OR pin by a pattern, the Liberty views covered ``perf`` only, and
there were no timing, power or drop reports per mode.


Timing
------

Each mode was timed at each corner in a session of its own, on the final DEF
with the hand-off SPEF. That SPEF is now the same extraction as the sign-off's,
and the router's own extraction, used before, gave 10% more wire capacitance
and read ``perf`` setup at SS as +59.5 ps. The figures equal the table in the
sign-off record of R8 (``reports/timing_summary.rpt``)::

  mode     setup SS  setup TT  setup FF   hold SS   hold TT   hold FF
  perf        +73.9    +206.5    +265.4     +44.9     +27.3     +13.9
  eff         +88.6    +206.5    +265.4     +44.9     +27.3     +13.9
  shift     +4981.3   +5212.0   +5334.7     +44.9     +19.8      +5.1

Port budgets of ``perf`` at SS, worst port of each interface, in ps
(``reports/timing_perf_ss.rpt``)::

  interface          side   clock          setup  port                             hold  port
  command            input  clk_mesh       186.4  cmd_valid                       136.7  cmd_data[31]
  command            output clk_mesh       178.7  cmd_ready                       233.9  cmd_ready
  completion         input  clk_mesh        88.6  cpl_ready                       100.9  cpl_ready
  completion         output clk_mesh       146.3  cpl_data[47]                    218.5  cpl_data[81]
  CHI                input  clk_mesh       207.7  chi_rxrsp_flitv                  90.0  chi_rxdat_flit[132]
  CHI                output clk_mesh       210.7  chi_txdat_flit[17]              133.7  chi_txrsp_flitv
  register           input  clk_reg       3484.8  reg_addr[11]                     58.0  reg_wdata[30]
  register           output clk_reg       3793.5  reg_rdata[5]                    174.5  reg_ack

The hand-off SDC of each mode was read by OpenSTA on the hand-off netlist and
SPEF at SS and FF, against the project's constraints on the layout
(``reports/sdc_check.rpt``)::

  PASS perf SS: setup 73.91 (73.91), hold 44.91 (44.91); 33 figures, largest difference -0.58 ps at port register input min, limit 1 ps
  PASS perf FF: setup 265.40 (265.45), hold 13.94 (13.94); 33 figures, largest difference +0.55 ps at port register output min, limit 1 ps
  PASS eff SS: setup 88.47 (88.58), hold 44.91 (44.91); 33 figures, largest difference -0.58 ps at port register input min, limit 1 ps
  PASS eff FF: setup 265.40 (265.45), hold 13.94 (13.94); 33 figures, largest difference +0.55 ps at port register output min, limit 1 ps
  PASS shift SS: setup 4980.96 (4981.32), hold 44.67 (44.91); 28 figures, largest difference -0.36 ps at port CHI input max, limit 1 ps
  PASS shift FF: setup 5334.58 (5334.72), hold 4.84 (5.06); 28 figures, largest difference +0.22 ps at port command output min, limit 1 ps

The differences come from the reference registers of the port delays. The
hand-off SDC names one register a clock for every corner, while the project's
constraints pick the one nearest the mean arrival at each corner. The check
fails on any warning while the SDC is read and on any figure more than 1 ps
off. ``make handoff-sdc-check-bad`` plants a misspelt pin (caught by the
warning alone, since the slack does not move) and a lost hold uncertainty
(perf FF hold 15.48 against 13.94 ps), and both were rejected.


Power and static drop
---------------------

Each mode's activity comes from a simulation of the final netlist with cell
models from Liberty and zero delay: the bench's workload at 800 MHz for
``perf``, the same workload with ``clk_sel`` at 1 from power-on for ``eff``,
and 2,000 scan_clk cycles of random data into every chain for ``shift``. Every
one of the 412,110 pins was annotated. Power is taken at TT with the hand-off
SPEF, and the SRAMs at the specification's power in place of their Liberty
views' power. The drop is solved on the power grid from the 300 ``VDD`` and
192 ``VSS`` feed points of the bump plan, with M8 and M9 at the extraction
rules' resistance (``reports/power_summary.rpt``)::

  mode   total   clock  registers  comb.   SRAM  leakage   VDD mV  VDD %   VSS mV  VSS %   (mW; % of 0.63 V)
  perf    79.3    8.85      19.34   1.48   49.6    0.036     4.94   0.78     6.01   0.95
  eff     67.7    5.50      11.78   0.88   49.5    0.037     4.89   0.78     5.91   0.94
  shift   57.0    1.07       4.00   2.36   49.5    0.031     4.86   0.77     5.31   0.84
  Limit 3% of 0.63 V on each rail: PASS in every mode

The worst ``VDD`` point is the sequence SRAM ``u_seq_high`` and the worst
``VSS`` point the DAT FIFO ``g_dat_out[3]`` in the north-east corner, in every
mode, because the SRAM currents set the hot spots.

The sign-off run of R8 gave 157 mW. It counts the SRAMs twice, since the
sign-off command adds the specified power of each macro to the power of its
Liberty view, and the views charge every macro on every clock edge, used or
not (``reports/power_perf.rpt``)::

  cells, Liberty                29.70 mW
  SRAM views, Liberty           77.87 mW  (internal 75.10, leakage 2.71)
  SRAM, specification           49.50 mW
  total                        157.08 mW

Solved the sign-off's way (this power, M8 and M9 at 0.401 ohm a square, 0.70
V), the same grid reads 19.2 mV on ``VDD`` and 19.6 mV on ``VSS``, against the
sign-off's 13.9 and 18.4 mV. The mean drops agree (1.13 and 1.58 mV against
1.19 and 1.57 mV), and the worst points differ at the macros, where the two
solvers spread a macro's current differently. That was not looked into
further.

The cell power of ``perf`` is the baseline for clock gating. The 19,401 flops
change their outputs 0.009 times a cycle on average, and with every data pin
still they would draw 17.55 of their 19.34 mW. With the 8.85 mW of the clock
tree, about 26.4 of the 29.7 mW of cell power is driven by the clock.

``make handoff-power-bad`` was run on the same build: parasitics of only
50,000 nets, activity read under the wrong scope (1,162 pins annotated) and a
feed of one point a rail (48.4% and 25.2% of 0.63 V) were each rejected.


Not run
-------

* Glitch power is not counted, since the activity comes from a zero-delay
  simulation. The activity window is the whole run, reset and set-up included.
* The specified SRAM power is applied in every mode, which is pessimistic for
  ``eff`` and ``shift``. Power is taken at TT only, and current density is not
  judged.
* The Liberty views were not compared with flat timing of the block.
* The bad cases of the SDC check and of the power reports run outside CI,
  since they need the routed layout.


Release 1.1
-----------

``make handoff`` ran on the layout of R10 (commit 4e99402) in 10 min 30 s. The
SDC of each mode is now written once for each corner, in a session of that
corner alone. A single file for all corners, as release 1.0 had, put shift-mode
port slacks 2.0 ps away from the project's constraints at SS, against the
check's 1 ps, because in the gated trees the register nearest the mean clock
arrival at SS is not the one nearest it at FF. Picking one register to fit
every corner left 1.31 ps at best, so each corner has its own file
(``qae_MODE_ss.sdc``, ``_tt``, ``_ff``), and the Liberty views are written
from the SS and FF files. The check then reads::

  PASS perf SS: setup 101.49 (101.49), hold 35.39 (35.39); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS perf FF: setup 311.19 (311.19), hold 8.31 (8.31); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS eff SS: setup 146.49 (146.49), hold 35.39 (35.39); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS eff FF: setup 311.19 (311.19), hold 8.31 (8.31); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS shift SS: setup 4136.62 (4136.62), hold 31.39 (31.39); 28 figures, largest difference +0.00 ps, limit 1 ps
  PASS shift FF: setup 4904.25 (4904.25), hold 8.31 (8.31); 28 figures, largest difference +0.00 ps, limit 1 ps

``make handoff-sdc-check-bad`` rejected its misspelt pin and its lost hold
uncertainty (perf FF hold 18.31 against 8.31 ps) on the FF file of ``perf``.

Power and drop by the method above, unchanged, with the activity of the same
three simulations of the final netlist (``reports/power_summary.rpt``)::

  mode   total   clock  registers  comb.   SRAM  leakage   VDD mV  VDD %   VSS mV  VSS %   (mW; % of 0.63 V)
  perf    61.6    5.35       5.36   1.29   49.6    0.042     4.92   0.78     5.48   0.87
  eff     56.9    3.28       3.21   0.77   49.6    0.042     4.88   0.77     5.40   0.86
  shift   57.0    1.71       3.98   1.79   49.5    0.033     4.86   0.77     5.28   0.84
  Limit 3% of 0.63 V on each rail: PASS in every mode

Cell power in ``perf`` is 12.0 mW (clock 5.35, registers 5.36, combinational
1.29, leakage 0.04), against 29.7 mW in release 1.0 and the release's target
of 15 mW. ``eff`` falls from 18.2 to 7.3 mW. ``shift`` stays at 7.5 mW,
since every gate passes scan_clk there. The sign-off run of R10 reads 139.2 mW,
which again counts the SRAMs twice (the Liberty views and the specified
power). The timing reports equal the slack table of the clock gating record.


Release 1.2
-----------

``make handoff`` ran on the layout of R12 in 10 min 34 s with the method of
release 1.1 unchanged. It wrote the 38 files of its manifest, the LEF at the new
size (``SIZE 177.174 BY 177.39``). The SDC check::

  PASS perf SS: setup 102.44 (102.44), hold 41.16 (41.16); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS perf FF: setup 298.79 (298.79), hold 12.85 (12.85); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS eff SS: setup 141.81 (141.81), hold 41.16 (41.16); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS eff FF: setup 298.79 (298.79), hold 12.85 (12.85); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS shift SS: setup 4226.42 (4226.42), hold 34.85 (34.85); 28 figures, largest difference +0.00 ps, limit 1 ps
  PASS shift FF: setup 4967.37 (4967.37), hold 6.19 (6.19); 28 figures, largest difference +0.00 ps, limit 1 ps

Power and drop, with the 252 ``VDD`` and 192 ``VSS`` feed points of the bump
plan on the new die (``reports/power_summary.rpt``)::

  mode   total   clock  registers  comb.   SRAM  leakage   VDD mV  VDD %   VSS mV  VSS %   (mW; % of 0.63 V)
  perf    61.3    5.06       5.35   1.30   49.6    0.047     5.27   0.84     4.22   0.67
  eff     56.7    3.11       3.21   0.77   49.5    0.047     4.71   0.75     4.17   0.66
  shift   57.0    1.65       4.09   1.70   49.5    0.038     4.71   0.75     4.19   0.66
  Limit 3% of 0.63 V on each rail: PASS in every mode

Cell power in ``perf`` is 11.8 mW (clock 5.06, registers 5.35, combinational
1.30, leakage 0.05), against 12.0 mW in release 1.1 and the target of 15 mW.
The clock network gives back 0.29 mW on the shorter wires. The hot spots are
now the sequence RAM ``u_seq_low`` on ``VDD`` and the tail ticket RAM on
``VSS``. The bad cases of the SDC check were not run again for this release;
they were run on R12's views of the release 1.3 run (section Release 1.3).

Release 1.3
-----------

``make handoff-eco`` writes the same views of the ECO layout R13 into
``build/qae_eco/handoff``, with the method of release 1.2 unchanged. Its power
runs use the patched bench and compare with the ECO's sign-off. In the
release run of commit f6bc448 (``runs/signoff.rst``, section Release 1.3) it
wrote the 38 files of its manifest, with the reports below, as it had in the
working build before. The SDC check::

  PASS perf SS: setup 59.97 (59.97), hold 41.16 (41.16); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS perf FF: setup 297.00 (297.00), hold 12.85 (12.85); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS eff SS: setup 140.81 (140.81), hold 41.16 (41.16); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS eff FF: setup 297.00 (297.00), hold 12.85 (12.85); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS shift SS: setup 4211.73 (4211.73), hold 35.61 (35.61); 28 figures, largest difference +0.00 ps, limit 1 ps
  PASS shift FF: setup 4959.14 (4959.14), hold 7.30 (7.30); 28 figures, largest difference +0.00 ps, limit 1 ps

The bad cases of the SDC check ran on R13's perf FF view, and both were
rejected::

  FAIL perf FF: setup 297.00 (297.00), hold 12.85 (12.85); 33 figures, largest difference +0.00 ps, limit 1 ps
  handoff-sdc-check-bad: the misspelt_pin case was rejected, as it must be
  FAIL perf FF: setup 297.00 (297.00), hold 12.85 (12.85); 33 figures, largest difference +10.00 ps at group clk_q min, limit 1 ps
  handoff-sdc-check-bad: the lost_hold_uncertainty case was rejected, as it must be

Power and drop (``reports/power_summary.rpt``)::

  mode   total   clock  registers  comb.   SRAM  leakage   VDD mV  VDD %   VSS mV  VSS %   (mW; % of 0.63 V)
  perf    61.7    5.14       5.44   1.50   49.6    0.075     5.27   0.84     4.23   0.67
  eff     56.9    3.15       3.25   0.88   49.5    0.075     4.71   0.75     4.18   0.66
  shift   57.3    1.65       4.11   1.92   49.5    0.060     4.72   0.75     4.20   0.67
  Sign-off (build/signoff/qae_eco/report.json): 139.3 mW; perf here as sign-off counts it: 139.5 mW.
  Limit 3% of 0.63 V on each rail: PASS in every mode

Cell power in ``perf`` is 12.2 mW (clock 5.14, registers 5.44, combinational
1.50, leakage 0.08), against 11.8 mW on R12 and the target of 15 mW. The ECO's
100 registers, its copied cones and the 1,238 setup buffers of its perf round
give the 0.4 mW. The drop per mode is R12's within 0.01 mV.

The first attempt at this target ran the views through a further sub-make,
to which make passes no ``-o``. There the ECO's final GDS, whose build folder
stands in for the level's, took R12's stages as prerequisites too, and the
run reached R12's floorplan stage. The views now run in the ECO's sub-make
itself.


Release 1.5
===========

``make handoff-eco`` built R15's views in ``build/qae_eco/handoff/`` in the
working build, from the ECO's sign-off report and the patched bench's
activity. The abstract ``qae.lef`` is byte for byte the one of R14n, and
``scripts/lef_compare.py`` finds its outline and every pin's name, direction,
use, layer and shapes equal to R12's. The hand-off SDC check, and both of its
bad cases (``handoff-sdc-check-bad``)::

  PASS perf SS: setup 137.14 (137.14), hold 36.17 (36.17); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS perf FF: setup 325.89 (325.89), hold 5.72 (5.72); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS eff SS: setup 171.31 (171.31), hold 36.17 (36.17); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS eff FF: setup 325.89 (325.89), hold 5.72 (5.72); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS shift SS: setup 4323.75 (4323.75), hold 32.27 (32.27); 28 figures, largest difference +0.00 ps, limit 1 ps
  PASS shift FF: setup 5021.99 (5021.99), hold 1.42 (1.42); 28 figures, largest difference +0.00 ps, limit 1 ps
  handoff-sdc-check-bad: the misspelt_pin case was rejected, as it must be
  handoff-sdc-check-bad: the lost_hold_uncertainty case was rejected, as it must be

Power and drop (``reports/power_summary.rpt``)::

  mode   total   clock  registers  comb.   SRAM  leakage   VDD mV  VDD %   VSS mV  VSS %   (mW; % of 0.63 V)
  perf    61.5    5.12       5.50   1.21   49.6    0.064     4.76   0.75     4.24   0.67
  eff     56.7    3.10       3.29   0.70   49.5    0.065     4.72   0.75     4.18   0.66
  shift   57.0    1.73       4.07   1.58   49.5    0.052     4.71   0.75     4.18   0.66
  Limit 3% of 0.63 V on each rail: PASS in every mode

Cell power in ``perf`` is 11.9 mW (clock 5.12, registers 5.50, combinational
1.21, leakage 0.06), R14n's to the hundredth of a milliwatt, and so is the
drop of each mode. One AND2 and 48 um of wire change nothing at this
resolution.

Release 1.6
===========

``make handoff`` built R16d's views in ``build/qae/handoff/`` in the working
build, in 12 minutes, with the power runs at ``+period_ns=1.111``. The
abstract ``qae.lef`` is not byte for byte R15's: ``scripts/lef_compare.py``
finds the outline and every pin's name, direction, use, layer and shapes
equal, and the same obstruction layers, while the obstruction shapes follow
R16d's own placement and routing::

  outline: 177.174 x 177.39 um in R15's qae.lef, 177.174 x 177.39 um in R16d's
  signal pins: 1162, supply pins: 2 (34 shapes)
    north  M5   527 shapes
    north  M7   527 shapes
    west   M4   54 shapes
    west   M6   54 shapes
  obstruction layers: LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP against the same
  lef_compare: outline, every pin's name, direction, use, layer and shapes equal

The hand-off SDC check::

  PASS perf SS: setup 102.09 (102.09), hold 35.04 (35.04); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS perf FF: setup 303.73 (303.73), hold 5.47 (5.47); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS eff SS: setup 107.67 (107.67), hold 35.04 (35.04); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS eff FF: setup 303.73 (303.73), hold 5.47 (5.47); 33 figures, largest difference +0.00 ps, limit 1 ps
  PASS shift SS: setup 4174.85 (4174.85), hold 24.95 (24.95); 28 figures, largest difference +0.00 ps, limit 1 ps
  PASS shift FF: setup 4905.55 (4905.55), hold 0.45 (0.45); 28 figures, largest difference +0.00 ps, limit 1 ps

Power and drop (``reports/power_summary.rpt``; its comparison with the
sign-off was written again once the sign-off report existed)::

  mode   total   clock  registers  comb.   SRAM  leakage   VDD mV  VDD %   VSS mV  VSS %   (mW; % of 0.63 V)
  perf    62.5    5.46       6.04   1.32   49.6    0.088     4.75   0.75     4.25   0.68
  eff     56.6    3.01       3.29   0.70   49.5    0.089     4.71   0.75     4.18   0.66
  shift   57.0    1.68       4.09   1.61   49.5    0.072     4.71   0.75     4.18   0.66
  Sign-off (build/signoff/qae/report.json): 146.7 mW; perf here as sign-off counts it: 146.9 mW.
  Limit 3% of 0.63 V on each rail: PASS in every mode

Cell power in ``perf`` at 900 MHz is 12.9 mW (clock 5.46, registers 6.04,
combinational 1.32, leakage 0.09) against R15's 11.9 mW at 800 MHz and the
15 mW bar. The drop of each mode is worst at the tag SRAMs ``g_tag[1]`` on ``VDD`` and
``g_tag[3]`` on ``VSS``. The report's reference run with the sign-off's
accounting (the SRAMs counted twice, M8 and M9 at M7's sheet resistance) reads
19.37 mV on ``VDD`` at ``u_seq_low``, 3.08% of 0.63 V; it bounds the drop from
above and is not judged against the limit, and the sign-off's own figure is
2.19% of 0.7 V. The release run
repeats these views from a clean checkout (``runs/signoff.rst``, section
Release 1.6).
