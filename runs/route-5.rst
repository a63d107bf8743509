Run route-5: make signoff from a clean checkout
===============================================

``make final``, then ``make signoff SIGNOFF_ARGS="--record -v"``, in a clean checkout with an
empty build folder, OpenROAD at 8 threads: the RTL of 984140d (RTL freeze), the outline at RTL
freeze, the clock tree of run cts-3, and the flow of this record's commits. The sign-off part
is run signoff-3.

The first ``make final``, at commit f88dbec (the west pins kept 2 um clear of ``clk``), stopped
after 15 min 27 s in global route: 29 edges on Metal4 and Metal5 overflowed by one track in the
north channel between banks 0 and 1 (GRT-0116) at the layer share of 0.10 that run route-4 had
passed with. Commit 3513cc2 set the share of Metal4 and Metal5 to 0.05 and changed the ECO
stage, and a second ``make final`` in the same checkout reused synthesis to clock trees (their
inputs were unchanged) and ran global route to the final stage in 60 min 25 s.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 54 s
     - 56,100 logic cells, 6,362 flops
   * - floorplan, power grid
     - 10 s
     - core 2,120.16 x 1,413.72 um, ratio 1.500
   * - placement
     - 196 s
     - setup WNS -0.016 ns; highest region density 57.8% (east end)
   * - scan
     - 61 s
     - 8 chains: 7 of 894 or 895 flops on ``clk``, 1 of 98 on ``hclk``
   * - clock trees
     - 162 s
     - CLK mean 2.281 ns at slow (estimate); SRAM leads 0.881 to 0.964 ns; setup +0.116 ns,
       hold +0.094 ns (slow) and +0.030 ns (fast) on the estimate
   * - global route (first, share 0.10)
     - 444 s
     - 29 overflows, stage failed
   * - global route (share 0.05)
     - 509 s
     - 0 overflow; estimate setup -5.339 ns at slow, hold +0.034 ns at fast
   * - detailed route
     - 1,514 s
     - 0 router markers, 0 antenna violations after 2 antenna rounds
   * - ECO, two rounds
     - 1,486 s
     - see below
   * - final: database, DEF, pictures, usage map, GDS, extraction
     - 115 s
     - 69,424 cells of 1,029,990 um2: 56.7% of the core less the macros

.. list-table:: ECO rounds, extracted (kit via resistances, capacitance 12% over nominal at slow)
   :header-rows: 1

   * - Figure
     - Routed
     - After round 1
     - After round 2 (final)
   * - Setup WNS at slow (ns)
     - -10.796
     - -1.431
     - -1.429
   * - Setup TNS at slow (ns)
     - -121.682
     - -35.547
     - -34.658
   * - Hold WNS at slow / fast (ns)
     - -0.047 / -0.065
     - +0.147 / +0.025
     - +0.148 / +0.025
   * - Slew, capacitance, fanout misses
     - 173, 65, 16
     - 75, 34, 1
     - 71, 34, 0
   * - Tree buffers of register clock pins above 0.19 ns at slow
     - 5 (4 upsized, 1 already the largest)
     - 1 (the largest)
     - 1
   * - Nets rerouted
     -
     - 1,156
     - 42

Round 1 repaired hold, most electrical misses and 9.4 ns of the setup miss; round 2 found
little more, because the repair runs on the router's estimates, and these read the remaining
long nets below their extracted slew. The worst path is the return data of the record banks,
``u_sample_buffer.return_bank[0]`` to ``u_sample_buffer.win_rdata[27]``: the read-data mux of
the eight banks is spread along the north channel, and one ``sg13g2_a21oi_1`` at x 847 um drives
a ``sg13g2_nor3_1`` at x 1,465 um, about 620 um of Metal3 with no buffer placed on it. The same
nets carry most of the slew misses. They need a register or a buffered split at each bank
pair, which is a floorplan or RTL change after RTL freeze, not an ECO.

The routing usage map (``runs/pictures/route-5-congestion.png``) peaks at 0.92, with 204 of
7,776 tiles above 0.70 and 2 above 0.90, all in the north channel, where the return-data and
window nets run side by side.
