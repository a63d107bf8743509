Runs
====

Each run that decided something has a record in this folder. Figures are at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.26 ns setup uncertainty, in mode ``func``. Area is the
standard-cell area of every cell but fill. A dash marks a figure that the stage does not give.

``signoff.csv`` is written by the sign-off command (``make signoff SIGNOFF_ARGS=--record``), run
signoff-3; the command's check ``record`` compares later runs with it. ``pictures/`` holds the
layout pictures and routing usage maps that the flow's final stage draws.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - b7c14d4
     - synthesis at 4, 8 and 16 states
     - -
     - -
     - -
     - -
     - -
     - -
     - synth-1.rst
   * - place-1
     - b7c14d4
     - placement, first outline
     - -3.419
     - -65.802
     - not timed
     - -
     - -
     - 886,900
     - place-2.rst
   * - place-2
     - 327e127
     - placement, trial outline
     - +0.347
     - 0.000
     - not timed
     - -
     - -
     - 888,510
     - place-2.rst
   * - function-1
     - 327e127
     - sign-off of sources and bench
     - -
     - -
     - -
     - -
     - -
     - -
     - 11 of 12 bench runs pass (``ahb`` fails), 29.218 Mbit/s
   * - place-3
     - 984140d
     - placement, trial outline
     - +0.273
     - 0.000
     - not timed
     - -
     - -
     - 893,274
     - place-3.rst
   * - function-2
     - 395f575
     - sign-off of sources and bench
     - -
     - -
     - -
     - -
     - -
     - -
     - all 12 bench runs pass, 29.207 Mbit/s
   * - mutants-1
     - 8f574d7
     - sign-off mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - 28 of 30 caught, 19 of 20 in control logic, 191 s
   * - mutants-2
     - f0eaecc
     - sign-off mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - 30 of 30 caught, 19 of 20 in control logic, 129 s
   * - cts-1
     - e91243e
     - scan chains and clock trees
     - +0.069
     - 0.000
     - +0.046 (fast)
     - -
     - -
     - 1,010,624
     - cts-1.rst
   * - cts-2
     - 984140d with a synthesis change (not committed)
     - clock trees, gates on clock ports only
     - +0.107
     - 0.000
     - +0.044 (fast)
     - -
     - -
     - 1,013,580
     - cts-2.rst
   * - cts-3
     - 2d46b85
     - clock trees, gates on clock ports only, clustered within 100 um
     - +0.132
     - 0.000
     - +0.042 (fast)
     - -
     - -
     - 1,011,994
     - cts-3.rst
   * - route-1
     - 2ba5e1f before its layer shares
     - global route, shares 0.65, 0.50, 0.15
     - -
     - -
     - -
     - 1,168
     - -
     - -
     - route-1.rst
   * - route-2
     - 2ba5e1f before its stage split
     - global route, shares 0.45, 0.30, 0.10, with antenna repair
     - -
     - -
     - -
     - 0
     - -
     - -
     - route-1.rst
   * - route-3
     - 2ba5e1f
     - first routed pass to GDS, trial outline, tree of cts-1
     - not extracted
     - -
     - not extracted
     - 0
     - 0 router markers, 1 antenna
     - 1,017,229
     - route-3.rst
   * - signoff-1
     - 2ba5e1f
     - whole sign-off run on route-3
     - -
     - -
     - -
     - -
     - drc passed
     - -
     - signoff-1.rst: SIGNOFF FAIL (antenna, electrical, slack, clocks, record)
   * - route-4
     - 3354657 (final stage 1597726)
     - outline at RTL freeze, tree of cts-3, routed, no ECO
     - -2.257 (extracted)
     - -89.900
     - -0.057 (fast)
     - 0
     - 0 router markers, 1 antenna
     - 1,025,381
     - route-4.rst
   * - signoff-2
     - 1597726
     - whole sign-off run on route-4
     - -2.003
     - -
     - -0.020 (fast)
     - -
     - 2 (M3.b at the clk pin)
     - -
     - signoff-2.rst: SIGNOFF FAIL (antenna, drc, slack, clocks, electrical, record)
   * - route-5
     - f88dbec, then 3513cc2 from global route
     - make final from a clean checkout: outline at RTL freeze, routed, two ECO rounds, GDS
     - -1.429 (extracted)
     - -34.658
     - +0.025 (fast)
     - 0
     - 0 router markers, 0 antennas
     - 1,029,990
     - route-5.rst
   * - signoff-3
     - 707ba48
     - make signoff on route-5: whole sign-off run and the own checks
     - -1.286
     - -
     - +0.064
     - -
     - 1 (M2.b)
     - 1,029,990
     - signoff-3.rst: SIGNOFF FAIL before the rows (drc, slack, clocks, electrical), 108 min from a clean checkout
