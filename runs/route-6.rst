Run route-6: the flow on the fitted wire RC
===========================================

``make final`` in a separate checkout and build folder, OpenROAD at 8 threads: the RTL of
984140d (before the neighbor-lock change), synthesis reused from run route-5, and the flow of
commits 41c0668 and d339f53 (wire RC fitted to the extraction, setup repair at global route, the
narrow Via2). Its ECO stage repaired on the extracted parasitics alone, a version that was not
committed. Sign-off ran on the final database with ``--only`` for the layout and timing checks
(run signoff-4).

What changed
------------

With the layer RC of run rc-1, the global-route stage sees the detours of the long nets, and
its repair of slew, capacitance and setup now works on figures close to the extraction. The
routed database came out at -0.479 ns of setup at slow, against -10.796 ns for run route-5, with
9 slew misses against 173.

.. list-table:: Extracted at slow (hold also at fast), route-5 against route-6
   :header-rows: 1

   * - Figure
     - route-5, routed
     - route-5, final
     - route-6, routed
     - route-6, after ECO round 1
     - route-6, final
   * - Setup WNS (ns)
     - -10.796
     - -1.429
     - -0.479
     - -2.079
     - -0.094
   * - Setup TNS (ns)
     - -121.682
     - -34.658
     - -1.221
     - -2.842
     - -0.237
   * - Hold WNS, fast (ns)
     - -0.065
     - +0.025
     - +0.009
     - +0.050
     - +0.050
   * - Slew, capacitance, fanout misses
     - 173, 65, 16
     - 71, 34, 0
     - 9, 6, 9
     - 33, 7, 2
     - 9, 6, 0

ECO on the extraction alone
---------------------------

The first ECO round made setup worse, from -0.479 to -2.079 ns, and slew from 9 to 33 misses.
On read parasitics alone the repair takes each net that it creates as wireless (EST-0027,
"no estimated parasitics, using wire load models"), so a buffer put near a driver looked as if
it fixed a long net while it left the whole wire on a smaller cell. The repair of setup could
insert no buffer at all (RSZ-0075, "makeBufferedNet failed"). The second round recovered to
-0.094 ns. The committed ECO estimates the parasitics from the incremental global route first
and then reads the extraction over them, so that every routed net keeps its extracted
parasitics and every new net gets the estimate (run route-7).

.. code-block:: text

   [INFO RSZ-0034] Found 159 slew violations.
   [INFO RSZ-0038] Inserted 151 buffers in 248 nets.
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_sample_buffer.return_bank\[0\]$_DFF_PN0_/Q

Sign-off of the final database (run signoff-4)
-----------------------------------------------

``signoff run --only placement,macros,grid,routing,antenna,drc,lvs,parasitics,slack,clocks,
electrical,equiv,size,ir``: 10 checks passed (LVS, equivalence, routing, antenna, IR drop,
placement among them). The M2.b marker of run signoff-3 is gone, so its pending row failed as
stale, and no other DRC rule fails.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.000616 ns (at least 0), u_sample_buffer.u_replay.busy$_DFFE_PN0P_/Q to u_sample_buffer.g_bank[5].u_sram.u_macro/A_ADDR[6]; 1 of 13450 endpoints miss
   fail slew/func/slow_1p08V_125C: 9 pins over; worst u_canceller.u_delay.g_macro[0].u_sram.u_macro/A_DIN[15] 1.619 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst wire22091/X 381.5 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 172.55 ps (at most 150), u_canceller.residual_q[15]$_DFF_PN0_/CLK; 1 of 6362 pins over
   fail pending/rule/M2.b: nothing fails under the pending row etching_acd:drc:rule/M2.b: remove the row

Hold was +0.075 ns. The clock report on the final database gave CLK insertion 3.104 ns and skew
0.940 ns at slow, 0.671 ns at typical and 0.496 ns at fast, worse than run route-5, with SRAM
leads of 0.09 to 1.17 ns at slow. The tree of this run is that of the clock stage, which the
global-route and ECO repairs do not touch except for one tree buffer upsized in each ECO round.

Final database: 69,321 standard cells, 1,028,026 um2, 56.6% of the core less the macros. Stage
times: placement 165 s, scan 55 s, clock trees 161 s, global route 523 s, detailed route
1,881 s, ECO 1,614 s, final 125 s.
