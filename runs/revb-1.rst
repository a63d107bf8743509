Run revb-1: the revision B ECO
==============================

``make revb`` with ``FLOW_THREADS=4``, each time on a build folder that held a base revision's
final database, GDS, parasitics, synthesized netlist, placed database and chain list, with
``make``'s ``-o final`` so that the base was taken as it stood. Then ``signoff run
signoff/etching_acd_revb.toml --only
frozen,lvs,equiv,slack,electrical,routing,antenna,placement,clocks,goals -D build=FOLDER``, the
own checks on revision B's final database, and the early run that CI makes. The last run used
the scripts of this record's commit, and the earlier runs the states described below.

Two bases were used. The trial ran on the final database of run route-5 (setup -1.429 ns at
slow in the flow's extraction). The run that this record judges ran on a newer final database
of the base flow at commit d339f53 (fitted wire RC, Via2 with a Metal2 pad) with an ECO stage
newer than that commit's. Its own sign-off at the base budgets misses setup by 0.6 ps
at one SRAM address pin, and clock pin slew and a few slew and capacitance limits, as listed
below. Both bases have the RTL of RTL freeze.

Runs and fixes
--------------

A first run of the script's placement steps on the trial's base stopped with no free place for
a grown buffer within 60 sites and 3 rows in the band, so the search now widens to 250 sites
and 10 rows when the near one finds nothing. The trial then ended in 822 s. Its sign-off passed
equivalence, LVS, routing, antennas and placement. Frozen failed only on the 18 pins and 50
moved cells, which the configuration did not list yet, and slack and electrical on the base's
own misses (setup -1.286 ns at 58 endpoints).

Three runs on the newer base stopped before the last one passed, each at the antenna repair,
which the trial had not needed:

* The script read the antenna report of the next round instead of the one just written. The
  round count now moves on after the report is read.
* The report lists every pin of a violating net, and the script took all of them with their
  escapes removed, so one name no longer matched the database: ``antenna report names
  u_trk_desired.u_interpolator.q_skew[11]$_DFF_PN0_, which the database does not hold``. The
  violating pin was that flop's scan input, beside ``dec_data[15]``'s register, whose net now
  runs about 250 um down to the port buffer. The script now keeps the escapes and takes only
  pins marked ``VIOLATED``.
* The repair named its diode ``ANTENNA_230``, the name of a diode removed with the old routes,
  so the count took it for a moved cell. Renaming it before the next detailed route stopped the
  router with ``[ERROR DRT-0297] inst ANTENNA_230 not found in db``, because the router keeps its
  own copy of the names. New diodes are now renamed ``REVB_ANTENNA_n`` after the last route.

The last run, with this record's scripts, took 1,155 s (an identical run just before it took
1,272 s). From its log:

.. code-block:: text

   FLOW revb moved 18 port buffers, removed diodes ANTENNA_232 ANTENNA_231 ANTENNA_230
   FLOW eco_moved_slow dec_ready_setup         -1.210 ns  80 endpoints, 65 failing
   FLOW eco_moved_slow sizing pass 1: 109 cells below 0.00 ns, 77 grown, dec_ready setup 0.002 ns (0 failing)
   FLOW revb sized 77 cells, removed 99 fill cells
   [INFO DPL-0005] Max displacement: +/- 41 sites horizontally, +/- 2 rows vertically.
   max displacement            0.0 u
   FLOW revb unrouted 178 nets
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 165 filler instances.
   FLOW checks after final: 0 failed

One sizing pass grew 30 ``nor2_1``, 13 ``a21o_1``, 11 ``buf_1`` (the ``dec_ready`` input buffer
among them), 7 ``nand2_1``, 5 ``inv_1``, 4 ``nor3_1``, 2 ``buf_4``, 2 ``a21oi_1`` and one each
of ``nor4_1``, ``nand2b_1`` and ``and2_1``, each by one drive step. The trial needed three
passes and 80 cells, and took back a fourth that read 0.46 ns worse on the estimate.

Disturbance
-----------

.. list-table:: Changes against the base revision (``build/revb/reports/eco_changes.txt``)
   :header-rows: 1

   * - Figure
     - Trial, base of route-5
     - This run
   * - instances of the base, fill aside
     - 69,437
     - 69,334
   * - added (antenna diodes)
     - 0
     - 1
   * - moved (18 port buffers, the rest sized cells)
     - 50
     - 60
   * - removed (the old routes' antenna diodes)
     - 3
     - 3
   * - added, moved and removed, share of the base
     - 0.076%
     - 0.092%
   * - resized
     - 80
     - 77
   * - fill removed, fill added
     - 105, 162
     - 100, 165
   * - nets rerouted
     - 182
     - 178
   * - clock cells added, moved or resized
     - 0
     - 0

The limit is 2%. The sign-off command's own count, which leaves fill and antenna diodes out,
gave ``cells_added=0 cells_removed=0 cells_resized=77 cells_moved=60 nets_rerouted=199`` and
the goal ``revb_disturbed_pct`` 0.0866%. More fill is added than removed because the sites that
the port buffers and moved cells left are filled too.

Port timing
-----------

The sign-off command's figures, one corner a session, with revision B's SDC on both databases.
The base's were taken with a build folder whose ``revb/final.odb`` pointed at the base database
(``--only slack``). Each figure is the worst endpoint slack among the endpoints whose worst path
starts or ends at those ports.

.. list-table:: Worst slack in ns, sign-off command
   :header-rows: 1

   * - Ports
     - Setup slow, base
     - Setup slow, rev. B
     - Hold fast, base
     - Hold fast, rev. B
     - Setup fast, rev. B
   * - samples (33)
     - +1.866
     - +1.866
     - +0.077
     - +0.078
     - +2.880
   * - decision outputs (17)
     - +3.239
     - +3.007
     - +0.159
     - +0.154
     - +3.645
   * - ``dec_ready`` (80)
     - -0.135 (2 failing)
     - +0.380
     - +0.235
     - +0.281
     - +2.603

The flow's extraction, in the ECO's own sessions (``port_timing_*.txt``), reads ``dec_ready`` at
-0.295 ns (5 failing) in the base and +0.247 ns in revision B, and the decision outputs at
+3.232 and +3.014 ns. On the trial's base the sign-off command read ``dec_ready`` at +0.290 ns
and the decision outputs at +2.959 ns after the ECO.

Sign-off
--------

``--only`` run on revision B's database from the last run, 9 min 52 s, SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - PASS, 6 of 6: logic, clock tree, outline, pins and placement unchanged but for the 18
       pins and 60 cells under ``except``, each of which matched a change
   * - equiv
     - PASS: 6,362 registers and 51 outputs proved equal to the synthesized netlist
   * - lvs
     - PASS, 13 of 13
   * - routing, antenna, placement
     - PASS: 0 violations, 0 opens of 68,907 signal nets, 0 antenna nets, placement legal
   * - slack
     - FAIL: setup -0.000616 ns at slow at ``u_sample_buffer.g_bank[5]`` ``A_ADDR[6]``, 1
       endpoint, the same in the base's own sign-off. Hold +0.075 ns at fast
   * - electrical
     - FAIL: 9 slew and 6 capacitance misses at slow, 4 and 1 at typical, 2 and 1 at fast, the
       same pins as in the base
   * - clocks
     - FAIL: clock pin slew 172.55 ps at typical at ``u_canceller.residual_q[15]``, as in the
       base; port skew 0.190 ns (clk) and 0.049 ns (hclk)
   * - goals
     - ``revb_disturbed_pct`` 0.0866% PASS; ``bench_desired_mbps`` not measured, since the
       bench was not run

Every failed item is the base's own and carries over unchanged. The configuration's name is
``etching_acd_revb``, so the base's pending rows do not cover it.

Own checks on revision B's final database: ``scripts/check_floorplan.py --decision-edge south``
passed (56.62% utilization, decisions on the south edge, 8 chains). ``scripts/scan_shift.py``
with the base's chain list passed 9 of 9 in 73 s. ``scripts/check_revb_budgets.py`` passed 3 of
3, and on ``constraints/func.sdc`` it failed as it must (``FAIL sample inputs: 0 of 33 ports at
4.70 ns``). ``scripts/clock_report.py`` failed on CLK insertion at slow, 3.104 ns against 3.0 ns,
with skew 0.940 ns at slow and 0.671 ns at typical open; the base database gives the same
figures. ``eco/revb/pin_order.tcl`` with ``EAST_TRACKS=42`` stopped with ``dec_data[5] at
2100.48 um lies under the VDD strap from 2099.74 to 2101.94 um``. The early run of CI,
``signoff run signoff/etching_acd_revb.toml --early`` on the placed database of route-5, gave
SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed, in 35 s. ``flow/views/``
built revision B's views from its final database and ``signoff/etching_acd_revb.toml`` in 84 s,
with the decision pins on the south edge in the pin list.

Not run
-------

The whole sign-off of revision B (DRC, gate simulation, the RTL comparison, power, IR drop,
bench, coverage and mutants) was not run, nor ``make signoff`` or ``make test`` as a whole. The
new steps of both targets were run one by one as described above, on build folders outside the
checkout. The RTL changed after RTL freeze in commit bffad0a, after this
run's base was built, so a base rebuilt from that commit moves other cells, and the ``except``
list of ``signoff/etching_acd_revb.toml`` must then be renewed from the ECO's report.
