Runs
====

Each run that decided something has a record in this folder. Figures are at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.26 ns setup uncertainty, in mode ``func``. Area is the
standard-cell area of every cell but fill. A dash marks a figure that the stage does not give.

``signoff.csv`` is written by the sign-off command (``make signoff SIGNOFF_ARGS=--record``): the
lines of release 1.0's two configurations by runs signoff-7 and signoff-8 (the same lines), which
runs signoff-9 and signoff-10 compared with and left as they were, and those of release 1.1
(``etching_acd_wordflags`` and ``etching_acd_revb_wordflags``) by run signoff-10, which replaced
the base revision's lines that run signoff-9 had written, and those of release 1.2
(``etching_acd_replaywords`` and ``etching_acd_revb_replaywords``) by run replaywords-4, and
those of release 1.3 (``etching_acd_diodes`` and ``etching_acd_revb_diodes``) by run diodes-1. The
command's check ``record`` compares later runs with it; run signoff-12 compared all six
configurations of releases 1.0 to 1.2 with it and left it as it was.
``pictures/`` holds the layout pictures and routing usage maps that the flow's final stage
draws; ``wordflags-6.png`` and ``wordflags-7.png`` are those that the release 1.1 ECO's final
step drew of the base revision and of revision B in run signoff-10, and
``replaywords-3-base.png`` and ``replaywords-3-revb.png`` those of release 1.2's ECO in run
replaywords-3, before its clock gate step, and ``replaywords-4-base.png`` and
``replaywords-4-revb.png`` those of the signed-off release 1.2 databases, and
``diodes-1-base.png`` and ``diodes-1-revb.png`` those of the signed-off release 1.3 databases.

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
   * - mutants-3
     - 5788b22
     - release 1.1 mutants, second draw (``--seed 2``), after two new bench parts
     - -
     - -
     - -
     - -
     - -
     - -
     - 28 of 30 caught (26 of 30 before), 20 of 20 in control logic, 155 s; mutants-3.rst
   * - acquisition-1
     - d3a18ff, with ``model/acquisition.py`` of e6d63b6
     - reference model: desired carrier pull-in and acquisition, and the desired decisions
       after the neighbor lock flag rises
     - -
     - -
     - -
     - -
     - -
     - -
     - up to 0.3% of the bit rate off ``CARRIER_FREQ`` at most 257 bits, 0.5% 189 to 1,186, 1%
       not within 2,050; settled at most 264 bits after the flag's rise, 1,311 s;
       acquisition-1.rst
   * - acquisition-2
     - 44482a9
     - reference model: acquisition over 816 starts at 0.1% to 0.3% and 328 at 0.5%, and the
       desired decisions after the neighbor lock flag rises at six rate pairs
     - -
     - -
     - -
     - -
     - -
     - -
     - 0.1% to 0.3%: 99% by 332 bits, latest 561; 0.5%: 99% by 1,526, latest 1,821; settled at
       most 28 bits after the rise at differing rates and 305 at equal rates, 3,826 s;
       acquisition-2.rst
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
   * - rc-1
     - 41c0668
     - estimated against extracted wire delay on route-5's routed database
     - -
     - -
     - -
     - -
     - -
     - -
     - rc-1.rst
   * - route-6
     - 41c0668 and d339f53, RTL of 984140d
     - make final on the fitted wire RC, ECO on extraction alone (not committed)
     - -0.094 (extracted)
     - -0.237
     - +0.050 (fast)
     - 0
     - 0 router markers, 0 antennas
     - 1,028,026
     - route-6.rst
   * - signoff-4
     - 41c0668 and d339f53
     - sign-off --only the layout and timing checks on route-6
     - -0.001
     - -
     - +0.075
     - -
     - 0 (M2.b gone)
     - 1,028,026
     - route-6.rst: SIGNOFF FAIL (drc on the stale M2.b row, electrical), slack and clocks open
   * - route-7
     - bffad0a (RTL freeze), ECO of 383c784 to 3239d37
     - make final on the final RTL; ECO on the extraction, round 2 by hand
     - +0.293 (extracted)
     - 0.000
     - +0.051 (fast)
     - 0
     - 0 router markers, 0 antennas
     - 1,034,974
     - route-7.rst
   * - signoff-5
     - 3a221ef on route-7
     - whole sign-off run on route-7 (not ``make signoff``)
     - met
     - 0.000
     - met
     - -
     - see signoff-5 in route-7.rst
     - 1,034,974
     - route-7.rst: clocks and electrical open
   * - revb-1
     - d2c0d91 on route-6's base
     - revision B ECO, sign-off --only the layout and timing checks
     - base's -0.001
     - -
     - +0.075
     - 0
     - not run
     - 60 cells moved
     - revb-1.rst
   * - revb-2
     - 3239d37 on route-7's base
     - revision B ECO, sign-off --only the layout and timing checks
     - met
     - 0.000
     - met
     - 0
     - 0
     - 55 moved, 1 added
     - revb-2.rst: SIGNOFF FAIL on the base's clock slew and SRAM load, and on a goal --only left unmeasured
   * - cts-4
     - this record's commit, on route-5's scan database
     - clock stage balanced by branch, then global and detailed route; no ECO
     - -3.820 (routed, before ECO)
     - -
     - -0.048 (fast, before ECO)
     - 0
     - -
     - 1,013,435 (clock stage)
     - cts-4.rst
   * - route-8
     - 70a44dc on route-7's scan database
     - clock stage of cts-4 on the final RTL, global and detailed route; stopped in the ECO
     - +0.038 (routed, before ECO)
     - 0.000
     - +0.017 (fast, before ECO)
     - 0
     - 0 router markers
     - -
     - route-8.rst: CLK skew 0.577 ns at slow routed
   * - route-9
     - 804478e and the trunk spacing of fb9fb38, on route-7's scan database
     - as route-8 with the clock trunks at double spacing, then ECO and final
     - +0.307 (extracted)
     - 0.000
     - +0.050 (fast)
     - 0
     - 0 router markers, 0 antennas
     - 1,032,042
     - route-8.rst: CLK skew 0.515 ns routed, 0.505 ns final
   * - signoff-6
     - as route-9
     - ``make -j2 signoff`` on route-9 and its revision B
     - +0.435
     - 0.000
     - +0.065
     - -
     - 0
     - 1,032,042
     - route-8.rst: SIGNOFF FAIL on one SRAM input's slew, stale pending rows and the record
   * - route-10
     - 40e52aa (clean clone)
     - every flow stage from an empty build folder, in the closing run
     - +0.422 (sign-off)
     - 0.000
     - +0.065 (fast, sign-off)
     - 0
     - 0 router markers, 0 antennas, DRC clean
     - 1,032,058
     - signoff-7.rst
   * - signoff-7
     - 40e52aa on route-10 and revb-3
     - ``make -j2 signoff`` (built; sign-off refused ``--record`` with ``--release``), then the
       sign-off targets again with ``--record``, then ``--release`` on both
     - +0.422
     - 0.000
     - +0.065
     - -
     - 0
     - 1,032,058
     - signoff-7.rst: SIGNOFF PASS and release PASS on both revisions
   * - revb-3
     - 40e52aa on route-10
     - revision B ECO in the closing run, and its sign-off
     - +0.286 (sign-off)
     - 0.000
     - +0.065 (fast, sign-off)
     - 0
     - 0
     - 57 moved, 1 added
     - signoff-7.rst
   * - views-1
     - 40e52aa on route-10 and revb-3
     - ``make views``, both revisions
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff-7.rst
   * - eco-1
     - 40e52aa on route-10's ``eco_1`` database
     - diagnosis of round 2's slew report: one session in the ECO's order, nothing written
     - -
     - -
     - -
     - -
     - -
     - -
     - eco-1.rst: a repair stopped on RSZ-0074 leaves the loads' maximum slew at their limit
   * - route-11
     - 0285795 (clean clone)
     - every flow stage from an empty build folder, in the closing run
     - +0.422 (sign-off)
     - 0.000
     - +0.065 (fast, sign-off)
     - 0
     - 0 router markers, 0 antennas, DRC clean
     - 1,032,058
     - signoff-8.rst: the figures of route-10
   * - signoff-8
     - 0285795 on route-11 and revb-4
     - one ``make -j2 signoff SIGNOFF_ARGS=--record``, then ``make release``
     - +0.422
     - 0.000
     - +0.065
     - -
     - 0
     - 1,032,058
     - signoff-8.rst: SIGNOFF PASS and release PASS on both revisions in one invocation
   * - revb-4
     - 0285795 on route-11
     - revision B ECO in the closing run, and its sign-off
     - +0.286 (sign-off)
     - 0.000
     - +0.065 (fast, sign-off)
     - 0
     - 0
     - 57 moved, 1 added
     - signoff-8.rst
   * - views-2
     - 3498bce on route-11 and revb-4
     - ``make views``, both revisions, with the typical model and the corner check
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff-8.rst
   * - ports-1
     - 3498bce and 3d38325 on route-11 and revb-4
     - port timing of both revisions at every corner (``eco/revb/port_timing.tcl``)
     - +0.160 (``dec_ready``, revision B, slow)
     - 0.000
     - +0.033 (samples, base, fast)
     - -
     - -
     - -
     - signoff-8.rst
   * - gds-1
     - 45d108b on route-10, route-11, revb-3 and revb-4
     - GDS record dump and two streams of each database
     - -
     - -
     - -
     - -
     - -
     - -
     - handoff-1.rst
   * - ports-2
     - 61f59ed on route-11 and revb-4
     - port timing at every corner with sign-off's cell Liberty (``make ports``)
     - +0.286 (``dec_ready``, revision B, slow)
     - 0.000
     - +0.065 (samples, both, fast)
     - -
     - -
     - -
     - handoff-1.rst
   * - readback-1
     - f601e1c on route-11 and revb-4
     - ``make views`` with the read-back of both revisions' views by a top
     - -
     - -
     - -
     - -
     - -
     - -
     - handoff-1.rst
   * - wordflags-1
     - 61f59ed on route-11
     - release 1.1 ECO on the base revision, with the reuse of inner nets; gate simulation
       failed on its database
     - +0.130 (flow's extraction)
     - 0.000
     - +0.050 (fast, flow's extraction)
     - 0
     - 0 router markers
     - 155 added, 89 removed, 0 moved
     - wordflags-1.rst
   * - wordflags-2
     - 8afb1a2 on route-11
     - release 1.1 ECO on the base revision, copying back to registers
     - +0.110 (flow's extraction)
     - 0.000
     - +0.052 (fast, flow's extraction)
     - 0
     - 0 router markers
     - 525 added, 218 removed, 4 moved
     - wordflags-2.rst
   * - route-12
     - acb46b1
     - the flow from an empty folder in the closing run; DEF equal to route-11's
     - +0.422 (sign-off)
     - 0.000
     - +0.065 (fast, sign-off)
     - 0
     - 0
     - 1,032,058
     - signoff-9.rst
   * - revb-5
     - acb46b1 on route-12
     - revision B ECO in the closing run; DEF equal to revb-4's
     - +0.286 (sign-off)
     - 0.000
     - +0.065 (fast, sign-off)
     - 0
     - 0
     - 57 moved, 1 added
     - signoff-9.rst
   * - wordflags-3
     - 8afb1a2 on route-12
     - release 1.1 ECO on the base revision in the closing run, and its sign-off
     - +0.238 (sign-off)
     - 0.000
     - +0.066 (fast, sign-off)
     - 0
     - 0
     - 525 added, 218 removed, 4 moved
     - signoff-9.rst
   * - wordflags-4
     - 8afb1a2 on revb-5
     - release 1.1 ECO on revision B in the closing run; stopped in its first repair round
     - -1.559 (flow's extraction, after the edit)
     - -2.941
     - +0.045 (fast, after the edit)
     - -
     - 0 router markers
     - not finished
     - signoff-9.rst
   * - signoff-9
     - acb46b1, then 8afb1a2
     - closing run of release 1.1: ``make -j4 signoff``, then by hand the base's 1.1 sign-off,
       releases and port timing
     - +0.422, +0.286, +0.238 (sign-off; base 1.0, revision B 1.0, base 1.1)
     - 0.000
     - +0.065 (fast)
     - 0
     - 0
     - -
     - signoff-9.rst
   * - wordflags-5
     - ed6d316 to 92aa68d on a work build
     - release 1.1 ECO with proven reuse on both revisions, ahead of the closing run: four
       findings (round copy through the link, antenna repair crash, a diode on a full net, a new
       register over its capacitance limit)
     - +0.192 (revision B, flow's extraction, before the last two mends)
     - 0.000
     - +0.050 (fast)
     - -
     - 0 router markers
     - 1,035,275 (revision B; sign-off FAIL on capacitance)
     - wordflags-5.rst
   * - route-13
     - 0fd6e7e
     - the flow from an empty folder in the closing run; GDS bytes as in run handoff-1
     - +0.422 (sign-off)
     - 0.000
     - +0.065 (fast, sign-off)
     - 0
     - 0
     - 1,032,058
     - signoff-10.rst
   * - revb-6
     - 0fd6e7e on route-13
     - revision B's ECO in the closing run; GDS bytes as in run handoff-1
     - +0.286 (sign-off)
     - 0.000
     - +0.065 (fast, sign-off)
     - 0
     - 0
     - 1,032,510
     - signoff-10.rst
   * - wordflags-6
     - 92aa68d on route-13
     - release 1.1 ECO on the base revision in the closing run, and its sign-off
     - +0.309 (sign-off)
     - 0.000
     - +0.065 (fast, sign-off)
     - 0
     - 0
     - 1,034,823 (222 added, 65 removed, 3 moved)
     - signoff-10.rst
   * - wordflags-7
     - 92aa68d on revb-6
     - release 1.1 ECO on revision B in the closing run, and its sign-off
     - +0.285 (sign-off)
     - 0.000
     - +0.065 (fast, sign-off)
     - 0
     - 0
     - 1,035,248 (222 added, 65 removed, 2 moved)
     - signoff-10.rst
   * - signoff-10
     - 0fd6e7e, then 92aa68d
     - closing run of release 1.1: ``make -j4 signoff`` in one invocation on all four
       configurations, then ``make release``, ``make views`` and ``make ports``
     - +0.422, +0.286, +0.309, +0.285 (sign-off; base 1.0, revision B 1.0, base 1.1,
       revision B 1.1)
     - 0.000
     - +0.065 (fast)
     - 0
     - 0
     - -
     - signoff-10.rst
   * - signoff-11
     - 9b592eb, then 5f18d10 for release 1.1's sign-off and release bars
     - closing run: ``make -j4 signoff`` from empty and ``make -j4 release`` in one invocation
       each on all four configurations, ``make views``, ``make ports``; every figure and every
       final DEF and GDS as in signoff-10
     - +0.422, +0.286, +0.309, +0.285 (sign-off; base 1.0, revision B 1.0, base 1.1,
       revision B 1.1)
     - 0.000
     - +0.065 (fast)
     - 0
     - 0
     - -
     - signoff-11.rst
   * - replaywords-1
     - 879c0c0 (sources), 5b35bb5 then 879c0c0 (databases)
     - release 1.2: unit tests, bench, coverage and mutants of the patched copy, and the
       released databases rebuilt from empty on this machine; release 1.2's ECO started, not
       finished
     - -
     - -
     - -
     - -
     - -
     - -
     - replaywords-1.rst
   * - replaywords-2
     - 4b485a6, then 12dede6 to 59787d6
     - release 1.2's ECO to its end on both revisions: equivalence failed on the base revision
       (gate copies left on their old enables) and both revisions over 57.0% utilization; both
       mended, the mended ECO started again and not finished
     - +0.188, +0.110 (flow's extraction; base, revision B)
     - 0.000
     - +0.050 (fast, flow's extraction)
     - 0
     - 0
     - 1,035,503 and 1,035,953 (57.01%, 57.04%)
     - replaywords-2.rst
   * - replaywords-3
     - 2085818, then 6abac8f, a3577da, c05ba36, e30233d and e3630f1
     - release 1.2's repair rounds on both revisions; the area step crashed in the router's
       antenna repair, then failed its own closing check on the base revision twice (setup
       0.079 and 0.0949 ns against 0.110 ns); at e3630f1 the area and final steps passed
       on both revisions, release 1.2's sign-off not run; releases 1.0 and 1.1 signed off again at
       c05ba36; CI 22 of 22 at c05ba36
     - +0.110, +0.176 after the rounds; +0.0949, +0.1666 after the area step of e30233d and
       e3630f1 (flow's extraction; base, revision B)
     - 0.000
     - +0.051, +0.050 (fast, flow's extraction)
     - 0
     - 0
     - 1,033,279 and 1,033,248 after the area step of e30233d and e3630f1 (56.891%, 56.890%)
     - replaywords-3.rst
   * - replaywords-4
     - d93fe54, then e0003d5
     - release 1.2's sign-off failed equivalence and gate simulation on both revisions (three
       clock gates left on release 1.1's enable); releases 1.0 and 1.1 signed off again at
       d93fe54; the clock gate step added, and release 1.2 signed off on both revisions at
       e0003d5, with its own checks, port timing, views and release bars
     - +0.251, +0.325 (sign-off, slow; base, revision B)
     - 0.000
     - +0.066, +0.066 (sign-off, fast)
     - 0
     - 0 (sign-off DRC)
     - 1,032,334 and 1,032,310 (56.84%)
     - replaywords-4.rst
   * - signoff-12
     - 4cb8022 (the inputs of 7a2a4b5)
     - release 1.2 closing run: ``make -j6 signoff`` and ``make -j6 release`` in one invocation
       each on all six configurations, every stage kept by its key; every figure as recorded
     - +0.422, +0.286, +0.309, +0.285, +0.251, +0.325 (sign-off, slow; base and revision B of
       releases 1.0, 1.1 and 1.2)
     - 0.000
     - +0.065, +0.065, +0.065, +0.065, +0.066, +0.066 (sign-off, fast)
     - 0
     - 0 (sign-off DRC)
     - 1,032,334 and 1,032,310 for release 1.2 (56.84%)
     - signoff-12.rst
   * - replaywords-5
     - 4cb8022
     - release 1.2's ECO from its edit to its final step in one invocation on both revisions, in
       a copy of run signoff-12's build folder: every step's key and database, and the final
       DEF and GDS, with the same bytes as those signed off in run signoff-12
     - -
     - -
     - -
     - -
     - -
     - 1,032,334 and 1,032,310 (56.84%; the same databases)
     - replaywords-5.rst
   * - diodes-1
     - 6487980, then 784db64 (the ECO and its sign-off)
     - the whole chain to release 1.2 built from empty in one invocation, all six GDS as
       recorded; the strict antenna deck finds 3 SRAM inputs over 200 in releases 1.0 and 1.1
       and 2 in release 1.2; release 1.3's ECO (41 diodes a revision) signed off on both
       revisions, with its own checks and release bars
     - +0.251, +0.352 (sign-off, slow; base, revision B)
     - 0.000
     - +0.066, +0.066 (sign-off, fast)
     - 0
     - 0 (sign-off DRC)
     - 1,032,557 and 1,032,533 (56.85%)
     - diodes-1.rst
