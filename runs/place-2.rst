Runs place-1 and place-2: the placed trial
==========================================

Run place-1 is the first placement of the full RTL in the first outline (commit b7c14d4).
Run place-2 is the closed trial at commit 327e127, ``make -C flow synth floorplan pdn place`` at
8 threads, slow corner, 5% OCV, 0.26 ns setup uncertainty, scan flops and clock gates in. The
layout picture of place-2 is ``runs/pictures/place-2.png``.

The first placed trial of the full RTL (``NUM_STATES`` = 4) missed setup by 3.42 ns at the slow
corner, and four floorplan regions were above the 70% density limit. This run closes the trial at
placement with a new outline, timing repair in the place stage and two RTL changes.

Cause
-----

The outline was sized for the first estimate of 660,000 um2 of cells, but the trial placed
886,900 um2. Utilization was 75.3% against 56%, and the band, the east end and both east corners
ran at 88 to 94%. The placer then packed cells far above its 0.60 target, and the place stage ran
only ``repair_design``, which left weak gates on long wires. The worst path ran from
``u_formatter.fifo_full`` through the combinational ``dp_en`` in the sample buffer, back to the
formatter's push and store count and into ``fifo_full`` again, so one cycle crossed the block
twice and passed the whole ``dp_en`` tree::

    u_formatter.fifo_full$_DFF_PN0_ -> u_formatter.fifo_full$_DFF_PN0_   -3.419   slack (VIOLATED)
    place9619/X (sg13g2_buf_1)  cap 0.100  delay 0.530
    _105226_/Y (sg13g2_nand2_1) cap 0.086  delay 1.057

With the outline resized and timing repair added, but the RTL unchanged, setup met by only
0.037 ns. That path started at the replay control's ``clearing`` flop, which was ``dp_clear``
itself, and ran through 14 ``sg13g2_buf_1`` in series. The ``dp_clear`` net reaches 2,635 loads,
and ``repair_design`` built its fanout tree 16 levels deep. The FIFO loop was second at 0.230 ns.

Fix
---

* The core is sized by the specification's rule from the measured 887,000 um2: 1,181,081 + 1.79 x
  887,000 um2 at a ratio of 1.5, which gives 2,037.60 x 1,357.02 um. The phase table and the east
  end scale with the core width. The channels, corridors and stacks keep their specified sizes.
* The place stage sets ``set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5`` before
  placement, runs ``repair_timing -setup`` after ``repair_design`` and then legalizes.
  ``repair_design`` also gets a 10% capacitance margin, because a phase table output pin
  (``A_DOUT[8]``) still ended 0.07 pF against its 0.06 pF limit after legalization.
* ``rst_n`` gets a CLK input delay of 0 in both modes, so ``check_setup`` is clean. Its
  ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` still decide its paths.
* ``dp_en`` and ``dp_clear`` are registers. The replay control decides each step one cycle ahead
  and the datapath runs it in the next cycle, with the step's sample held in a 32-bit register.
  Six kept copies give each unit its own flop. The two tracker copies of ``dp_clear`` now drive
  1,142 and 1,049 loads through trees 10 and 11 levels deep.
* The replay stops on ``fifo_almost_full`` (store full, or one short of full with a push in this
  cycle) and on ``misr_stop`` (MISR done, or its last fold in this cycle). A replay still never
  drops a word, and a stalled replay still fills all 33 places. The formatter takes the signature
  mode one cycle late, as its pushes are.
* The epoch slicer stores its product shift less one, so no subtraction sits ahead of the
  barrel shift (``gain_shift`` to ``scaled_q``, 0.119 ns of slack before).

The datapath words are unchanged: ``model/make_cases.py`` writes the same cases. The sample
buffer, formatter and top models step the same way as the RTL, and the unit tests of the sample
buffer, the formatter and the tracker pass.

Results
-------

=============================  ================  ================  ================
Figure                         place-1           New outline,      place-2
                                                 old RTL
=============================  ================  ================  ================
Core (um)                      1,880 x 1,255     2,037.60 x        2,037.60 x
                                                 1,357.02          1,357.02
Cell area (um2)                886,900           887,632           888,510
Utilization                    75.3%             56.0%             56.1%
Setup WNS, slow (ns)           -3.419            +0.037            +0.347
Setup TNS, slow (ns)           -65.802           0.000             0.000
Violating endpoints            54                0                 0
Band / east end density        87.8% / 89.4%     62.1% / 64.1%     61.7% / 63.6%
South-east / north-east        93.6% / 89.6%     65.5% / 62.5%     67.0% / 63.4%
Channels, north / south        51.6% / 54.1%     37.8% / 41.7%     37.6% / 42.7%
=============================  ================  ================  ================

Lines of the final placement report::

    setup_wns_ns                 0.347
    setup_tns_ns                 0.000
    density_south_east_corner     67.0 %  (167278 of 249678 um2)
    [INFO RSZ-0098] No setup violations found
    Checks after place: 0 failed

From a clean stamp state, ``make -C flow place`` took 247 s (synthesis 61 s, floorplan 5 s,
grid 3 s, placement 178 s), and the early sign-off run took 32 s.

The worst path now runs from ``u_trk_neighbor.u_timing_nco.strobe`` to
``u_trk_neighbor.u_interpolator.product[15]`` (0.347 ns). The worst add-compare-select path,
``u_detector.g_acs[2].u_acs.path_metric[0]`` to ``g_acs[1].u_acs.choice[0]``, has 0.842 ns of
slack through 23 cells, with 6.19 ns of logic and wire after clock to output against the 6.9 ns
budget. ``signoff run --early`` on the placed database gives SIGNOFF PARTIAL with lock, sdc,
constrained and exceptions passing in both modes.

Failed or unchecked
-------------------

* A trial of ``repair_design -buffer_gain 4.0`` with the placer's buffering dropped was rejected.
  It added 6,291 buffers, started timing repair at -14.4 ns, ended 0.020 ns short, grew the
  cell area by 7% and raised the band to 68.2%.
* With a registered almost full flag, set one word early, the ``backpressure`` bench run failed,
  because a stalled replay folded 32 words instead of 33. The flag now counts this cycle's push.
* The floorplan check still reports utilization (56.09% against the placed range of 45 to
  56%) and unstitched scan chains. Its pending row for routing layers no longer matches a miss.
* Hold, the shift mode and the clock tree were not timed at this stage. ``repair_timing`` found
  no setup violation, so the rebuffer chains that it can leave were not met.
* The bench run ``ahb`` and the canceller unit test ``cancel_channel`` fail, as they do on the
  committed RTL.
