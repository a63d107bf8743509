Run signoff-2: the whole sign-off command on run route-4 before the ECO
=======================================================================

``signoff run signoff/etching_acd.toml -v`` at commit 1597726 on the final database of run
route-4 (routed, no ECO), both modes at every corner. The verdict was SIGNOFF FAIL: 24 checks
passed, 6 failed, and frozen, rebuilt, levels and faults had nothing to judge. The DRC decks
took 1,648 s of the run.

.. list-table:: Failed checks
   :header-rows: 1

   * - Check
     - Items passed
     - Worst item
   * - antenna
     - 0 of 1
     - ``net20655`` on Metal3 at ``clock_gate_copy_76/SCE``, ratio 241.97 against 200
   * - drc
     - 3 of 4
     - M3.b (0.21 um) twice, at (0.36, 705.41) and (0.36, 704.94): the ``clk`` pin and its two
       neighbours on the west edge, 0.17 um apart
   * - slack
     - 37 of 42
     - setup ``func`` slow -2.003 ns (112 of 13,454 endpoints, 68.74 ns in all); hold -0.020 ns
       at fast and -0.006 ns at typical in both modes, ``u_cdc_bridge.reply_rdata[26]`` to
       ``u_sample_buffer.captured[26]/SCD``
   * - clocks
     - 14 of 16
     - clock pin slew at typical 210.1 ps against 150 ps, 4 of 6,362 pins
       (``u_canceller.residual_q[15]`` and three more behind ``clkbuf_3_2_0_clock_gate_copy_48_gclk``),
       in both modes
   * - electrical
     - 7 of 19
     - slew at slow: 161 pins over, worst 4.001 ns against 2.507 ns; capacitance at slow: 50
       pins over, worst 379.1 fF against 300 fF; SRAM input slew at typical and fast and SRAM
       output load at fast
   * - record
     - 0 of 1
     - no ``runs/signoff.csv`` yet

Passed, with their figures: coverage 99.122% of lines and 98.619% of branches; mutants 30 of
30 and 19 of 20 in control logic; gate simulation 24 of 24; equivalence of all 6,362 registers,
51 outputs and 2,642 macro inputs with the synthesized netlist; LVS of 153,835 instances and
69,239 nets; power 51.78 mW at typical on the workload; static IR drop 0.140% (VSS) and 0.112%
(VDD) against 3%; routing 0 violations and 0 opens over 68,394 signal nets; port skew 0.230 ns
for ``clk`` (at most 0.5 ns) and 0.142 ns for ``hclk``; 56,046 cells (at most 96,000).

The clock tree's skew at slow, by the command's own figure, was 0.762 ns (``clock_skew_ns``;
the command holds only port registers to a bound). The command's utilisation figure, 73.6%,
counts the macros in; by the specification's definition the database has 56.5%.

The DRC miss was fixed in the floorplan (the pin placer now keeps 2 um from the ``clk`` pin),
the clock slew by the ECO stage's upsizing of the tree buffer, and the setup, electrical, hold
and antenna misses are the ECO stage's work. Run signoff-3 is the run after them.
