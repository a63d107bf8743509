Runs route-8 and route-9: the clock stage of run cts-4 on the final RTL, and the trunks' spacing
================================================================================================

Both runs start from the scan database of run route-7 (RTL of commit bffad0a, synthesis to
scan unchanged since) and run the clock stage, global route and detailed route again, OpenROAD
at 8 threads:

* route-8: the flow of commit 70a44dc (the clock stage of run cts-4, the ECO's SRAM output
  margin). It stopped after the ECO's first extraction, once route-9 showed the better tree.
* route-9: the same with the spacing rule on the clock trunks that commit fb9fb38 adds to the
  global-route stage (the script ran with a shorter comment, which changes nothing else). It
  went on through the ECO, the final stage and a whole ``make -j2 signoff`` (run signoff-6).

The two runs first shared one build folder by mistake (a copied link): route-9's global route
overwrote ``grt.odb`` after route-8's detailed route had read it, so route-8's figures below
are from its own detailed route and extraction, and its global-route database was not kept.

Clock tree before routing
-------------------------

The clock stage's estimate on the final RTL (the same for both runs): insertion 2.540 ns, mean
2.439 ns, skew 0.301 ns at slow, worst register clock pin slew 0.126 ns at slow, 443 pads,
SRAM leads 0.798 to 0.970 ns; setup +0.010 ns and hold +0.045 ns at fast after the tree.

Routed, before the ECO
----------------------

``scripts/clock_report.py`` on each run's ``route.odb`` with its extraction
(``route.spef``, ``route.slow.spef``, ``route.fast.spef``), and the ECO's extracted figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8
     - route-9
   * - CLK insertion / skew at slow (ns)
     - 2.729 / 0.577
     - 2.666 / 0.515
   * - CLK insertion / skew at typical (ns)
     - 1.766 / 0.374
     - not measured before the ECO
   * - CLK insertion / skew at fast (ns)
     - 1.217 / 0.259
     - not measured before the ECO
   * - SRAM lead at slow (ns)
     - 0.722 to 0.987
     - 0.798 to 0.977
   * - Setup WNS slow / hold WNS fast (ns)
     - +0.038 / +0.017
     - -0.041 / +0.009
   * - Slew, capacitance, fanout misses
     - 17, 3, 12
     - 11, 7, 12
   * - SRAM outputs within 10% of 64 fF
     - 16
     - 13
   * - Detailed route time, markers
     - 1,861 s, 0
     - 2,224 s (beside route-8's ECO), 0

Diagnosis
---------

A dump of every CLK tree cell's input and output arrival at slow, on the clock stage's estimate
and on route-8's extraction, showed the median cell arriving as estimated (0.2 ps apart), the
band's latest leaf 0.09 ns late, and the north channel's 0.21 ns late. The lateness builds up
along the north channel's trunk:

.. code-block:: text

   cell                               input arrival (ns)    net capacitance (fF)
                                      estimate -> routed    estimate -> routed
   north_channel_clock_root           0.282 -> 0.272        159.2 -> 225.6
   clkbuf_0_north_channel_clock       0.529 -> 0.587         73.8 -> 108.7
   clkbuf_1_0_0_north_channel_clock   0.697 -> 0.820         89.0 -> 152.0
   clock_pad_622                      0.869 -> 1.055          4.1 ->   7.3
   u_sample_buffer.u_capture_gate     1.690 -> 1.932         17.9 ->  18.5

The trunk from the west corridor to the channel's middle and back west to the capture gate
carried 40 to 70% more capacitance than the tree stage's clock wire figure, where the band's
trunks carried little more. The north channel's Metal4 and Metal5 tracks are the busiest of the
block (the bank return paths), so the trunks there run at minimum spacing beside signal wires.
The latest registers were again those behind the capture gate (2.72 ns, against 2.45 ns
estimated).

Fix
---

The global-route stage gives every clock net that feeds only tree buffers and clock gates (1,065
nets) a non-default rule of double spacing on Metal4 and Metal5, so that the trunks keep a track
free on each side. Leaf nets keep the default rule. Route-9 routed with no overflow and no
marker, and its skew at slow fell from 0.577 to 0.515 ns, its insertion from 2.729 to
2.666 ns. Setup before the ECO was 0.079 ns worse, which the ECO repairs.

Not done: a clock wire figure for double-spaced trunks in the tree stage, which would make its
estimate closer again; the routed figures already meet the limits with 85 ps of margin.

Route-9 through the ECO and sign-off (run signoff-6)
----------------------------------------------------

Route-9 went on with ``make -j2 signoff`` in its folder (the scripts of commit 804478e with
route-9's global-route script), and revision B's ECO ran on its final database.

.. list-table:: Route-9 after the ECO, and sign-off on it
   :header-rows: 1

   * - Figure
     - Value
   * - ECO round 1: setup slow / hold fast (extracted)
     - +0.307 / +0.043 ns; 13 SRAM output buffers, 1 split, 250 nets rerouted
   * - ECO round 2
     - 2 SRAM output buffers; repair stopped on RSZ-0074; 0 splits, 31 nets rerouted
   * - Final, the flow's extraction
     - setup +0.307 ns, hold +0.050 ns at fast, 1 slew miss (an SRAM data input)
   * - Sign-off: setup / hold, every mode and corner
     - +0.435 / +0.065 ns
   * - Sign-off: clock pin slew, port skew
     - 79.7 ps, 0.119 ns
   * - Sign-off: electrical
     - ``u_detector.u_survivor_high.u_macro/A_DIN[31]`` 0.6029 ns against at most 0.5952 ns at
       slow, in both modes; every capacitance met
   * - Sign-off: power, IR drop, DRC, LVS, equivalence
     - 49.83 mW, 0.159%, clean, pass, pass
   * - Clock report, final (insertion / skew)
     - slow 2.655 / 0.505 ns, typical 1.701 / 0.310 ns, fast 1.163 / 0.203 ns
   * - Utilization (floorplan check)
     - 56.82%
   * - Revision B on it
     - 57 moved and 1 added (0.084%), ``dec_ready`` +0.157 ns at slow

The verdict was SIGNOFF FAIL: the slew miss above, ``record`` (not recorded), and the pending
rows of the clock tree, the clock pin slew and the SRAM output load, under which nothing failed
any more. The pending rows were removed for the closing run (commit fb9fb38).

The slew miss had been in the extraction of ECO round 1, but the ECO's own report in round 2
listed no violator once its repair had stopped on RSZ-0074, so no split was made. The ECO now
also splits the loads that the extraction's session reads over their limit, where the repair
left their net as it was (commit 40e52aa). Round 2 run again alone with that script on
route-9's ``eco_1`` database split that load, and its extraction read 0 slew, 0 capacitance and
0 fanout misses, setup +0.307 ns and hold +0.050 ns at fast. Why the round's own report misses
those loads was not found.
