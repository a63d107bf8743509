Run revb-2: revision B on the base of run route-7
=================================================

``make -o final revb`` at commit 3239d37 with ``FLOW_THREADS=4``, in a clone whose
``build/flow`` held the final database of run route-7 (the RTL freeze of bffad0a), then
``signoff run signoff/etching_acd_revb.toml --only
frozen,lvs,equiv,slack,electrical,routing,antenna,placement,clocks,goals,drc`` with the
``[frozen]`` list written from this run's ``build/revb/reports/eco_changes.txt`` (55 moved cells
and the decision pins). The ECO took 1,179 s.

.. code-block:: text

   revb: eco_moved_slow dec_ready_setup         -0.923 ns  77 endpoints, 64 failing
   revb: eco_moved_slow sizing pass 1: 126 cells below 0.00 ns, 92 grown, dec_ready setup -0.239 ns (7 failing)
   revb: eco_moved_slow sizing pass 2: 30 cells below 0.00 ns, 11 grown, dec_ready setup -0.019 ns (1 failing)
   revb: eco_moved_slow sizing pass 3: 17 cells below 0.00 ns, 7 grown, dec_ready setup -0.035 ns (1 failing)
   revb: eco_moved_slow sizing pass 3 taken back
   revb: revb sized 92 cells, removed 137 fill cells
   revb: revb disturbed_pct                0.081
   revb: revb clock_cells_changed          0

.. list-table:: Port timing after the ECO, extracted, one corner a session (ns)
   :header-rows: 1

   * - Ports
     - Budget
     - Setup, slow
     - Hold, fast
   * - samples
     - 4.70
     - +1.629
     - +0.091
   * - decision outputs
     - 4.25
     - +2.919
     - +0.157
   * - ``dec_ready``
     - 4.25
     - +0.278
     - +0.212

Of the base's 69,332 instances that are not fill, 55 moved and 1 antenna diode was added
(0.081% against 2%), 92 were sized in place, and 139 fill cells were removed and 173 placed in
the freed gaps. No clock cell changed, and no flop was added, so the scan chains are the base's.

Sign-off and own checks
-----------------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 186 s
   PASS  slack        42 of 42 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 99 s
   FAIL  electrical   17 of 19 items passed, 92 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sample_buffer.g_bank[0].u_sram.u_macro/A_DOUT[22] 64.77 fF (at most 64)
   FAIL  clocks       14 of 16 items passed, 178 s
         fail slew/func/typ_1p20V_25C: 348.69 ps (at most 150), u_canceller.scaled_q[4]$_DFF_PN0_/CLK; 10 of 6365 pins over

Both misses are the base's own (run signoff-5), in logic that the ECO does not touch, and
``signoff/pending`` now lists them for revision B too. Placement, antennas, routing, LVS
(553 s) and DRC (1,533 s) passed. The goals check failed only because ``--only`` ran no bench,
so ``bench_desired_mbps`` had no figure; ``revb_disturbed_pct`` passed at 0.079% as the
command counts it, and the outline goals passed. The run ended SIGNOFF FAIL on clocks,
electrical and that goal.

``scripts/scan_shift.py`` with the base's chain list passed 9 of 9 on revision B's final
database. ``scripts/check_floorplan.py --decision-edge south`` passed every item but one:

.. code-block:: text

   FAIL utilization: 57.01% (1035398 um2 of cells over 2997313 - 1181081 um2, routed range 55.0 to 57.0)

The 92 grown cells took the base's 56.99% over the check's routed range. It has no pending row,
because the same row would stand stale under the base's check, and it stays open here and in the
README.
