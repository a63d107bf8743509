Run route-7: the final RTL on the fitted wire RC, ECO on the extraction
=======================================================================

``make final`` in a clean clone of commit bffad0a (the neighbor-lock change and the desired
tracker's hold after a clear, new RTL freeze) with its own build folder, OpenROAD at 8 threads.
The ECO stage ran with the scripts of commit 383c784 and, for its second round, 383c784 with
the later changes of d2c0d91 and this record's commit (the repair goes on after RSZ-0074, and
drivers over the fanout limit are split): the first ECO stage stopped in round 2 and was run
again with the fix, and round 2 was then rerun by hand with the split added, before ``make
final`` wrote the final stage. Sign-off of the final database is run signoff-5.

Flow
----

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 84 s
     - 56,062 logic cells (116,340 with ABC's buffers and ties)
   * - placement
     - 279 s
     - setup -0.030 ns; highest region density 58.3% (south-east corner)
   * - scan, clock trees
     - 61 s, 172 s
     - 8 chains; setup +0.050 ns, hold +0.047 ns at fast on the estimate
   * - global route with repair
     - 504 s
     - 0 overflow; setup -0.301 ns (1 endpoint) on the fitted estimate
   * - detailed route
     - 1,911 s
     - 0 router markers, 0 antennas after 2 rounds
   * - ECO round 1
     - about 1,400 s
     - 5 SRAM output buffers, 1 split, 269 nets rerouted
   * - ECO round 2 (by hand)
     - about 900 s
     - repair stopped on RSZ-0074, 8 nets rerouted
   * - final
     - 110 s
     - 69,319 cells of 1,034,974 um2: 57.0% of the core less the macros

.. list-table:: Extracted, slow (hold also at fast)
   :header-rows: 1

   * - Figure
     - Routed
     - After round 1
     - Final
   * - Setup WNS (ns)
     - -0.093
     - +0.293
     - +0.293
   * - Hold WNS, fast (ns)
     - -0.025
     - +0.049
     - +0.051
   * - Slew, capacitance, fanout misses
     - 18, 5, 13
     - 0, 1, 1
     - 0, 0, 1

Round 1 repaired on the extracted parasitics with the global route's estimate for its new nets,
which took setup from -0.093 to +0.293 ns and cleared every slew miss. Round 2 stopped in its
repair:

.. code-block:: text

   [WARNING EST-0026] Missing route to pin _124472_/Y in net _036897_.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_124472_/Y' and net '_036897_' at grid (1774800, 1227600): found route to 1 pins, expected 2

Routing every net globally again at the start of round 2 did not help. The round now goes on
without that repair. The fanout split added for the one buffer with 9 loads found no violator
in the round's own report, so ``fanout22470`` keeps its 9 loads; why the two reports differ was
not found.

Clock trees
-----------

.. code-block:: text

   FAIL slow CLK insertion: 3.176 ns largest, 2.491 ns mean over 6267 flops (at most 3.0)
   OPEN slow CLK skew: 0.988 ns (2.188 to 3.176, at most 0.6)
   OPEN typical CLK skew: 0.628 ns (1.383 to 2.011, at most 0.6)
   PASS fast CLK skew: 0.482 ns (0.931 to 1.412, at most 0.6)
   INFO slow SRAM lead over the mean flop arrival: 0.222 ns (g_bank[6]) to 1.128 ns (g_bank[4]), 17 clock pins

The tree is the clock stage's, unchanged from run route-5 but built on the fitted wire RC, and
it came out later and wider than route-5's (2.948 ns, 0.735 ns). The clock stage estimated the
register mean at 2.2 ns. Insertion and skew stay open, and the SRAM leads spread over 0.22 to
1.13 ns at slow against about 0.9 ns planned (DR-11); hold at the SRAM inputs is met.

The floorplan check passed every item and the scan shift passed 9 of 9 on the final database.
The picture is ``runs/pictures/route-7.png``, the usage map ``route-7-congestion.png`` (highest
0.91, 180 of 7,776 tiles above 0.70, 2 above 0.90).

Sign-off of the final database (run signoff-5)
-----------------------------------------------

``signoff run signoff/etching_acd.toml`` (every check) in a clone of commit 3a221ef whose build
folder held this run's databases, with the pending rows of this record's first draft. SIGNOFF
FAIL: 26 checks passed; electrical and record failed, clocks open.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 1667 s
   PASS  lvs          13 of 13 items passed, 688 s
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sample_buffer.g_bank[0].u_sram.u_macro/A_DOUT[22] 64.77 fF (at most 64)
   fail pending/capacitance/*/typ_1p20V_25C: nothing fails under the pending row ...: remove the row
   fail slew/func/typ_1p20V_25C: 348.69 ps (at most 150), u_canceller.scaled_q[4]$_DFF_PN0_/CLK; 10 of 6365 pins over
   fail setup_slack_ns: 0.4831, recorded as -1.2855 (within 0.17)

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Result
   * - Setup, worst of every mode and corner
     - +0.483 ns (``return_bank[1]`` to ``win_rdata[21]``)
   * - Hold, worst of every mode and corner
     - +0.076 ns
   * - Port skew, ``clk`` / ``hclk``, slow
     - 0.226 / 0.052 ns
   * - IR drop, ``VDD`` / ``VSS``
     - 0.120% / 0.117%
   * - Power, typical, workload
     - 50.38 mW
   * - Cells, buffers and ties aside
     - 55,993
   * - Bench, gate simulation, coverage, mutants
     - 16 of 16; 24 of 24; 99.129% and 98.769%; passed

The stale rows for capacitance at typical and fast are gone from ``signoff/pending``, the row at
slow now names the one SRAM output, and the clock-slew row the 10 pins. The record check fails
because ``runs/signoff.csv`` still holds run signoff-3's figures; it is written again with
``--record`` at the closing ``make signoff``.
