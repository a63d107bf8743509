Run signoff-8: the closing run in one invocation (runs route-11, revb-4, views-2)
=================================================================================

A clean clone of commit 0285795 beside the locked limits, with ``build/`` a link to an empty
folder, OpenROAD at 8 threads (the flow's default). Commit 0285795 differs from 40e52aa, the
commit of run signoff-7, only in documents, run records, ``runs/signoff.csv`` and the ``make
release`` target; every input of the flow and the sign-off is the same.

What ran, in order
------------------

1. ``make -j2 signoff SIGNOFF_ARGS=--record`` (09:40 to 11:55 UTC, 134 min 20 s, exit 0). One
   invocation built every flow stage from the empty folder (run route-11), ran the base's
   sign-off and its own checks, built revision B's ECO beside the base's sign-off (run revb-4),
   and ran revision B's sign-off and own checks. Both halves passed:

   .. code-block:: text

      SIGNOFF PASS etching_acd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      signoff: 10 passed, 0 failed
      SIGNOFF PASS etching_acd_revb: 30 passed; not applicable: rebuilt, levels, faults, record
      signoff-revb: 6 passed, 0 failed
      signoff: base passed
      signoff: revb passed

   ``runs/signoff.csv`` as this run wrote it equals the committed file, line for line.
2. ``make release`` (11:55 to 12:15 UTC, 19 min 33 s, exit 0): ``signoff run --release`` on each
   configuration with its own ``--out``:

   .. code-block:: text

      SIGNOFF PASS etching_acd: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS etching_acd_revb: 31 passed; not applicable: rebuilt, levels, faults
      release: 2 passed, 0 failed

   Its ``record`` check compared 25 of 25 base figures and 26 of 26 revision B figures.
3. ``make views`` at 0285795 (1 min 40 s), the earlier set of views; then, in the same
   checkout brought to commit 3498bce, ``make views`` again (run views-2, 2 min 9 s), which
   rebuilt no flow stage, since no stage input's content had changed.

Flow, run route-11
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, grid
     - 55 s, 6 s, 3 s
     - as route-10
   * - placement, scan, clock trees
     - 225 s, 67 s, 339 s
     - setup -0.030 ns at placement, 8 chains
   * - global route with repair
     - 497 s
     - 0 overflow
   * - detailed route
     - 1,873 s
     - 0 router markers, 0 antennas; setup -0.041 ns at slow, hold +0.009 ns at fast, extracted
   * - ECO, two rounds
     - 1,595 s
     - 13 SRAM output buffers and 3 splits in round 1 (252 nets rerouted), 1 and 1 in round 2;
       0 slew, capacitance and fanout misses in the flow's final extraction
   * - final
     - 102 s
     - 69,021 placed cells, 1,032,058 um2

Every figure of the flow, the sign-off and the own checks equals that of runs route-10 and
signoff-7, as the fixed thread count should give; the stage times are shorter because nothing
else ran beside this run. The layout picture and the routing usage map that the final stage drew
are byte for byte those of route-10 (``runs/pictures/route-10.png`` and
``route-10-congestion.png``). The GDS files differ in their bytes, which was not looked into.

Sign-off, base revision
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow / typical / fast, ``func``
     - +0.422 / +2.278 / +3.243 ns (``setup_slack_ns`` 0.42212 at slow)
   * - Hold, worst of every corner and mode
     - +0.065 ns (``hold_slack_ns`` 0.064917)
   * - Power at typical, workload run; IR drop, worst rail
     - 49.83 mW; 0.159%
   * - DRC, LVS, equivalence, antennas, routing
     - clean (1,454 s for DRC), pass, pass, pass, pass
   * - Bench, coverage, mutants
     - 29.207 Mbit/s desired; as signoff-7
   * - Die area and ratio (goals)
     - 3,074,356 um2 and 1.4901
   * - CLK insertion / skew over the flip-flops, own clock report
     - slow 2.655 / 0.506 ns, typical 1.702 / 0.311 ns, fast 1.163 / 0.204 ns
   * - SRAM clock lead over the register mean
     - 0.787 to 0.992 ns at slow, 0.506 to 0.640 ns at typical, 0.336 to 0.436 ns at fast
   * - Utilization, floorplan check
     - 56.82% (1,032,058 um2 of cells over 2,997,313 - 1,181,081 um2)
   * - Scan shift, four-state check
     - 9 of 9, and both checks failing on their bad inputs

Port timing, run ports-1: ``eco/revb/port_timing.tcl`` on route-11's final database with
``constraints/func.sdc`` and the flow's corner files (``final.slow.spef``, ``final.spef``,
``final.fast.spef``), one corner a session; slow and fast at commit 3498bce, typical at commit
3d38325, which added that corner to the script. Revision B's database with
``eco/revb/func.sdc`` at typical in the same way; its slow and fast figures are those that its
ECO reported (revb-4).

.. list-table:: Port timing, setup and hold at slow / typical / fast (ns)
   :header-rows: 1

   * - Paths
     - Base setup
     - Base hold
     - Revision B setup
     - Revision B hold
   * - samples
     - +3.164 / +3.811 / +4.166
     - +0.236 / +0.115 / +0.033
     - +1.858 / +2.510 / +2.870
     - +0.230 / +0.115 / +0.038
   * - decisions
     - +4.157 / +4.437 / +4.587
     - +0.339 / +0.193 / +0.114
     - +3.100 / +3.464 / +3.657
     - +0.482 / +0.270 / +0.152
   * - ``dec_ready``
     - +0.418 / +2.183 / +3.165
     - +1.065 / +0.610 / +0.346
     - +0.160 / +1.607 / +2.443
     - +0.879 / +0.519 / +0.298

Sign-off's ``slack`` check on the base agrees with the script on the outputs to 5 ps (output
setup +4.1611, +4.4371, +4.5865 ns; output hold +0.34348 ns at slow, +0.19381 ns at typical),
and reads the inputs better: setup at typical +2.2777 ns (``dec_ready``) against the script's
+2.183 ns, at fast +3.2432 against +3.165 ns, and hold at fast +0.064917 ns (``sample_data[10]``)
against +0.033 ns. The cause of that difference on the inputs was not looked into; the script's
figures are the lower ones.

Revision B, run revb-4
----------------------

The ECO on route-11's final database took 822 s: 18 decision pins and their port buffers moved
to the south edge, two sizing passes for ``dec_ready`` (96 and 14 cells grown; 96 cells resized
in all), 57 cells moved, 1 antenna diode added, 206 nets rerouted, no clock cell changed.
Sign-off: setup +0.286 ns at slow (``setup_slack_ns`` 0.28648), hold +0.065 ns, power 49.83 mW,
frozen 5 of 5, goal ``revb_disturbed_pct`` 0.0826%, utilization 56.85% (floorplan check). Port
timing at its budgets, slow setup / fast hold: samples +1.858 / +0.038 ns, decisions +3.100 /
+0.152 ns, ``dec_ready`` +0.160 / +0.298 ns. Own checks: floorplan, clock report, scan shift
with the base chains, budgets, and the budget check failing on the base SDC.

After commit 3d38325 changed the port timing script, which the ECO reads, ``make revb`` in the
same checkout at commit 17b13b4 ran the ECO again (its input's content had changed) and wrote a
``final.def`` identical, byte for byte, to that of revb-4.

Views, run views-2
------------------

``make views`` at commit 3498bce on the databases above wrote each revision's GDS, LEF
abstract, Liberty at slow, typical and fast (each in a session with its corner alone), netlists,
SPEF at the three corners, the SDC of both modes and the pin list. ``scripts/check_views.py``
passed on both revisions (118 clock-to-output arcs; latest slow 3.899 ns, typical 2.475 ns, fast
1.693 ns on the base) and failed, as it should, on a fast model carrying the slow delays. No
top read the views back.

What the sign-off command left out
----------------------------------

Its notes on these runs, as printed, by check:

* ``rtl``: not a full proof; 34 of 21,879 compare points rest on 20,000 random cycles
  (``u_trk_desired.u_epoch_slicer.gain_product[12]`` and 33 more). ``rtl`` and ``equiv``:
  compared only with ``scan_en`` and ``test_mode`` at 0, and the 8 scan outputs not compared.
* ``drc``: density was not checked, and in the release runs the kit's extra rules were not run
  (a release of over 10,000 cells). ``drc`` and ``lvs``: the four SRAM masters are black boxes.
* ``routing``: the router's checker skips some LEF58_ENCLOSURE rules, and the clock trunks'
  non-default rule is held to the LEF's spacing, not to that rule's.
* ``corners``: the kit's extraction rules are nominal only; the maximum and minimum RC corners
  are its capacitance times 1.12 and 0.88.
* ``crossings``: structure only (Gray coding, pulse widths and data stability are left to the
  bench); ``rst_n`` is listed with a reason and not verified; inputs timed against a clock are
  taken as synchronous unless listed; mode ``shift`` was not searched.
* ``constrained``: ``rst_n`` is timed by ``set_max_delay`` alone, with no port budget.
* ``coverage``: 21 points in constant functions, or in code that constants switch off, are not
  counted. ``mutants``: survivor 110, the extra delay-line write listed in the README.
* ``structure``: 8 unread inputs, each listed.
* ``power``: activity from a run without cell delays, so glitch power is left out. ``ir``:
  static, with ideal supplies on the 25 ``VSS`` and 22 ``VDD`` pin shapes on TopMetal1.
* Revision B only: ``frozen`` allows the 18 decision pins to change, and ``sdc`` notes that the
  flow's SDC names ``constraints/func.sdc`` while revision B's main mode reads
  ``eco/revb/func.sdc``, as designed: revision B's budgets are its own.
