Run signoff-7: the closing run, base revision and revision B (runs route-10, revb-3, views-1)
=============================================================================================

A clean clone of commit 40e52aa beside the locked limits, with ``build/`` a link to an empty
folder, OpenROAD at 8 threads (the flow's default).

What ran, in order
------------------

1. ``make -j2 signoff SIGNOFF_ARGS="--record --release"`` (06:15 to 08:10 UTC). It built every
   flow stage from the empty folder (run route-10), revision B's ECO from the final database
   (run revb-3), and ran every own check on both. Its two sign-off steps stopped at once:

   .. code-block:: text

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   The command takes ``--record`` and ``--release`` only in separate runs, so that invocation
   gave no verdict. Its own checks passed on both revisions.
2. ``make views`` in the same checkout: both revisions' views (run views-1, 08:12 UTC).
3. In the same checkout, with every database as the first invocation built it (make rebuilt
   nothing, since no input's content had changed): ``make signoff-base SIGNOFF_ARGS=--record``,
   then ``make -o signoff-base signoff-revb SIGNOFF_ARGS=--record``, then ``signoff run
   --release`` on each configuration with its own ``--out``. ``make release`` in later commits
   runs the last two.

So the databases come from one invocation on a clean checkout, and the verdicts from a second
invocation of the same targets in that checkout. ``runs/signoff.csv`` is the record that step 3
wrote.

Flow, run route-10
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 70 s
     - 56,062 logic cells (116,340 with ABC's buffers and ties)
   * - floorplan, grid, placement
     - 8 s, 7 s, 336 s
     - setup -0.030 ns at placement; highest region density 58.3% (south-east corner)
   * - scan, clock trees
     - 127 s, 418 s
     - 8 chains; tree estimate 2.540 ns insertion and 0.301 ns skew at slow, 443 pads
   * - global route with repair
     - 530 s
     - 1,065 clock trunk nets at double spacing, 0 overflow
   * - detailed route
     - 2,374 s
     - 0 router markers, 0 antennas; setup -0.041 ns at slow, extracted
   * - ECO, two rounds
     - 1,821 s
     - 15 SRAM output buffers, splits of the loads over their slew limit, setup +0.282 ns,
       hold +0.050 ns at fast, 0 slew, capacitance and fanout misses (the flow's extraction)
   * - final
     - 127 s
     - 69,021 placed cells, 1,032,058 um2

The same stages from route-7's scan database gave identical figures up to the ECO (run route-9),
as the fixed thread count should.

Sign-off, base revision
-----------------------

.. code-block:: text

   SIGNOFF PASS etching_acd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: 10 passed, 0 failed
   release:  SIGNOFF PASS etching_acd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record was written by the first of these runs and compared by the release run (25 of 25).

.. list-table:: Base revision
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow / typical / fast, ``func``
     - +0.422 / +2.278 / +3.243 ns
   * - Hold, fast / typical / slow, both modes
     - +0.065 / +0.139 / +0.163 ns
   * - Register clock pin slew, clock skew at the ports, port skew
     - 79.1 ps, 0.481 ns, 0.119 ns
   * - Power at typical, workload run
     - 49.83 mW (clock 18.12 mW, macros 9.87 mW, leakage 0.02 mW)
   * - Static IR drop, worst rail
     - 0.159% (1.907 mV)
   * - DRC, LVS, equivalence, antennas, routing
     - clean, pass, pass, pass, pass
   * - Gate simulation, coverage, mutants
     - 24 of 24; 99.129% of lines and 98.769% of branches; 30 of 30, 19 of 20 in control logic
   * - CLK insertion / skew over the flip-flops, own clock report
     - slow 2.655 / 0.506 ns, typical 1.702 / 0.311 ns, fast 1.163 / 0.204 ns
   * - SRAM clock lead over the register mean, slow
     - 0.787 to 0.992 ns
   * - Utilization, floorplan check
     - 56.82%
   * - Scan shift, four-state check
     - 9 of 9, 26 of 26

Revision B
----------

The ECO of run revb-3 on route-10's final database (961 s): 18 decision pins and their port
buffers moved to the south edge, 57 cells moved in all, 1 antenna diode added, 96 cells sized,
206 nets rerouted, no clock cell changed; 0.084% of the base's 69,034 instances by the ECO's own
count.

.. code-block:: text

   SIGNOFF PASS etching_acd_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff-revb: 6 passed, 0 failed
   release:  SIGNOFF PASS etching_acd_revb: 31 passed; not applicable: rebuilt, levels, faults

A first release run of revision B, started before revision B's record was written, failed only
``record``, since the file had no revision B figures yet; the release run above was started
after it.

.. list-table:: Revision B
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow / typical / fast, ``func``
     - +0.286 / +1.709 / +2.518 ns
   * - Hold, fast / typical / slow, both modes
     - +0.065 / +0.139 / +0.163 ns
   * - Port timing, slow setup / fast hold (``eco/revb/port_timing.tcl``)
     - samples +1.858 / +0.038 ns, decisions +3.100 / +0.152 ns, ``dec_ready`` +0.160 / +0.298 ns
   * - Frozen (logic, clock tree, outline, pins), goal ``revb_disturbed_pct``
     - 5 of 5; 0.083% (57 moved, 0 added as the command counts cells, 96 resized)
   * - Register clock pin slew, port skew, power, IR drop
     - 79.1 ps, 0.119 ns, 49.83 mW, 0.159%
   * - DRC, LVS, equivalence, antennas, routing
     - clean, pass, pass, pass, pass
   * - Own checks
     - floorplan (south decision edge, utilization 56.85%), clock report (2.655 / 0.506 ns at
       slow), scan shift with the base chains (9 of 9), budgets at 4.70 and 4.25 ns, and the
       budget check failing on the base SDC

Port timing of the base revision at its own budgets, the same script on route-10's database:
samples +3.164 / +0.033 ns, decisions +4.157 / +0.114 ns, ``dec_ready`` +0.418 / +0.346 ns (slow
setup / fast hold).

Views, run views-1
------------------

``make views`` wrote into ``build/views/base/`` and ``build/views/revb/`` each revision's GDS,
LEF abstract, Liberty at slow and at fast (each in a session with its corner alone, from the SDC
without the port driving cell), the netlist and the physical netlist, SPEF at slow and fast, the
SDC of both modes and the pin list. No top read them back.

What the sign-off command left out
----------------------------------

Its notes on these runs, as printed:

* ``rtl``: not a full proof; 34 of 21,879 compare points rest on 20,000 random cycles
  (``u_trk_desired.u_epoch_slicer.gain_product[12]`` and 33 more).
* ``equiv`` and ``rtl``: compared only with ``scan_en`` and ``test_mode`` at 0; the scan outputs
  are not compared.
* ``drc``: density was not checked, and in the release runs the kit's extra rules were not run
  (a release of over 10,000 cells). The SRAMs are black boxes in DRC and LVS.
* ``crossings``: mode ``shift`` only shifts chains and was not searched.
* ``power``: activity from a run without cell delays, so glitch power is left out.
* ``ir``: static, with ideal supplies on the TopMetal1 pins.
* ``routing``: nets with a non-default rule (the clock trunks) were held to the LEF's spacing,
  not to that rule's.
