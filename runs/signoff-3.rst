Run signoff-3: make signoff from a clean checkout
=================================================

``make signoff SIGNOFF_ARGS="--record -v"`` at commit 707ba48, in the checkout of run route-5
once its ``make final`` had ended: the flow was up to date, so the target ran the whole
sign-off command (both modes, every corner) and then the own checks, each followed by its run
on a bad input. It took 32 min 25 s, 1,722 s of it in the sign-off command and 1,716 s of that
in the DRC decks. With the two ``make final`` invocations of run route-5 (15 min 27 s, stopped
in global route, and 60 min 25 s) the block took 108 min 18 s from a clean checkout to a judged
GDS.

The sign-off verdict was SIGNOFF FAIL: 25 checks passed, 4 failed (drc, slack, clocks,
electrical), and frozen, rebuilt, levels, faults and record had nothing to judge (``--record``
wrote ``runs/signoff.csv``, 16 figures, instead of comparing). No row for these misses stood in
``signoff/pending`` during the run; the rows were written from it afterwards.

.. list-table:: Failed items
   :header-rows: 1

   * - Item
     - Figure
   * - slack setup/func/slow_1p08V_125C
     - -1.286 ns; 58 of 13,453 endpoints miss, 26.04 ns in all; ``u_sample_buffer.return_bank[0]``
       to ``u_sample_buffer.win_rdata[27]``
   * - electrical slew, slow, both modes
     - 69 pins over; worst ``_146651_/A`` 3.411 ns against 2.507 ns
   * - electrical capacitance, slow, both modes
     - 33 pins over; worst ``u_detector.window_newest[0]`` Q 372.2 fF against 300 fF
   * - electrical capacitance, typical, both modes
     - 21 pins over; worst 333.9 fF against 300 fF, and SRAM outputs 84.88 fF against 64 fF
   * - electrical capacitance, fast, both modes
     - 5 SRAM outputs over; worst ``g_bank[3]`` ``A_DOUT[7]`` 75.24 fF against 64 fF
   * - clocks slew, typical, both modes
     - 211.84 ps against 150 ps at ``u_canceller.residual_q[15]`` (1 of 6,362 register clock
       pins); its tree buffer is already ``sg13g2_buf_16``
   * - drc rule/M2.b
     - 1 marker at (2075.52, 805.81) um, not examined yet

Passed, with figures: hold at every corner and mode (worst +0.064 ns); antenna (0 nets);
routing (0 violations, 0 opens of 68,879 signal nets); equivalence; LVS (154,478 instances,
69,717 nets, 168 ports); gate simulation 24 of 24; coverage 99.122% of lines and 98.619% of
branches; mutants 30 of 30 and 19 of 20 in control logic; power 51.06 mW at typical on the
workload; static IR drop 0.201% (VDD) and 0.107% (VSS) against 3%; port skew 0.260 ns for
``clk`` (at most 0.5 ns) and 0.092 ns for ``hclk``; 56,046 cells (at most 96,000); the
die-area goal. The command's own clock figures: mean CLK latency 2.350 ns and
``clock_skew_ns`` 0.696 ns.

.. list-table:: Own checks in the same run
   :header-rows: 1

   * - Check
     - Result
   * - floorplan check on ``final.odb``
     - every item passed (utilization 56.7% routed, ratio 1.490 of the die, macros, pins, 8
       chains); the run failed only on the pending row ``check_floorplan.scan_chains``, which
       no longer had a miss under it. The row is gone: ``make check`` now tells the script that
       the placed database comes before the scan stage (``--before-scan``), and a stitched
       database with that flag fails as it should.
   * - floorplan check on bad inputs
     - 5 of 5 faults caught
   * - clock report on ``final.odb``
     - insertion 2.948 ns at slow (mean 2.501 ns), 1.863 ns typical, 1.273 ns fast: met; skew
       0.735 ns at slow against 0.6 ns (0.462 ns typical, 0.334 ns fast); SRAM lead 0.402 to
       1.077 ns at slow. Failed on the skew and on the stale row ``clock_report.insertion``,
       now replaced by ``clock_report.skew``
   * - clock report on a bad input (20 extra buffers)
     - failed on fast skew, as it should
   * - scan shift on ``final.odb``
     - 9 of 9 passed: every chain shifts in order and length
   * - scan shift with two flops of chain 0 swapped
     - chain 0 failed (255 of 511 bits wrong), as it should
   * - four-state reset check
     - 8 of 8 passed
   * - four-state check on bad inputs
     - 4 of 4 faults caught

With the rows of ``signoff/pending`` in place, ``signoff run --only slack,electrical,clocks,antenna``
on the same database gave SIGNOFF PARTIAL with slack, clocks and electrical open and antenna
passed, and ``signoff run --only drc`` gave SIGNOFF PARTIAL with drc open under its row. No
whole run has been made with the rows in place.
