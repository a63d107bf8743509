Run route-4: the outline at RTL freeze, routed
==============================================

``make route`` from a clean checkout of commit 3354657 (the RTL of 984140d, the outline at RTL
freeze, the clock tree of run cts-3), OpenROAD at 8 threads. The ECO stage was not run; the
final stage of commit 1597726 read a copy of the routed database, and the extracted figures
below come from ``flow/etching_acd/extract.tcl`` of commit f88dbec on the same database.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 52 s
     - 56,100 logic cells, 6,362 flops, 78 clock gates
   * - floorplan, power grid
     - 8 s
     - core 2,120.16 x 1,413.72 um; 46.8% at the floorplan
   * - placement
     - 187 s
     - setup WNS +0.047 ns; highest region density 57.9% (east end)
   * - scan
     - 59 s
     - 8 chains (7 of 894 or 895 flops on ``clk``, 1 of 98 on ``hclk``)
   * - clock trees
     - 164 s
     - CLK mean 2.382 ns at slow; SRAM leads 0.875 to 0.999 ns; setup -0.014 ns, hold +0.034 ns
       (fast) on the estimate
   * - global route
     - 493 s
     - 0 overflow; estimate setup -0.950 ns at slow, hold +0.032 ns at fast
   * - detailed route
     - 2,234 s
     - 0 router markers after 3 antenna rounds, 1 antenna violation left

The routed database holds 68,923 standard cells of 1,025,381 um2 (every cell but fill): 56.5% of
the core less the macros, against the 56% that sized the outline.

.. list-table:: Extracted timing before any ECO (kit via resistances, capacitance 12% over and under nominal at slow and fast)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Setup WNS / TNS (ns)
     - -2.257 / -89.900
     - +3.015 / 0
   * - Hold WNS / TNS (ns)
     - -0.034 / -0.108
     - -0.057 / -0.395
   * - Slew, capacitance and fanout misses
     - 163, 52, 19
     -

The global route's estimate had read setup at -0.950 ns with 3 slew misses. The worst path,
``u_canceller.u_delay.captured_macro`` to ``u_canceller.residual_i[14]``, loses 2.9 ns in one
``sg13g2_a21oi_1`` that drives 0.277 pF at 3.5 ns of slew; the other misses are of the same
kind, on long nets from ``u_sample_buffer``'s return bank to ``win_rdata`` and on SRAM data
inputs. The ECO stage repairs them on the routed database.

``scripts/clock_report.py`` on this database with its nominal SPEF::

    PASS slow CLK insertion: 2.945 ns largest, 2.460 ns mean over 6264 flops (at most 3.0)
    FAIL slow CLK skew: 0.753 ns (2.191 to 2.945, at most 0.6)
    PASS typical CLK skew: 0.573 ns (1.426 to 2.000, at most 0.6)
    PASS fast CLK skew: 0.463 ns (0.985 to 1.448, at most 0.6)
    INFO slow SRAM lead over the mean flop arrival: 0.712 ns to 1.188 ns, 17 clock pins

Insertion now meets 3.0 ns on the routed database. Skew misses at slow: 184 flops of
``u_sample_buffer.captured`` behind ``clock_gate_copy_64`` arrive at 2.94 ns, and the next
latest group (4 ``u_canceller.residual_q`` flops behind ``clock_gate_copy_48``) at 2.85 ns,
while every other flop lies between 2.19 and 2.80 ns.

The extraction used by the flow until this run was wrong twice over: ``extract_parasitics``
alone leaves the timer without wire parasitics (the final stage then read setup at +0.970 ns),
and the platform's RC script sets every via to 2 ohms where the kit's technology LEF gives 20.
The final and ECO stages now extract in a session of their own, with the kit's via
resistances, and read the SPEF back.

Global routing of the same design with the west pins kept 2 um clear of the ``clk`` pin (run
route-5) overflowed 29 edges by one track on Metal4 and Metal5 in the north channel between
banks 0 and 1, at the layer share of 0.10 that this run passed with; the share is now 0.05.
