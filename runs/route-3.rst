Run route-3: first routed pass
==============================

The first routed pass of the full design: commit 2ba5e1f's grt stage before its second round
of design repair, then the detailed-route and final stages, on the database of run cts-1 (trial
outline, core 2,037.60 x 1,357.02 um), OpenROAD at 8 threads. The ECO stage was not run, and
the final stage read a copy of the routed database. This pass sized the outline at RTL freeze.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Global route with repair
     - 650 s
     - 0 overflow; 106 hold buffers; estimate hold WNS +0.014 ns at fast
   * - Detailed route, three antenna rounds, fill
     - 1,671 s
     - 0 router markers; 1 antenna violation left (``net13709``)
   * - Final: database, DEF, picture, usage map, GDS, extraction
     - not recorded
     - GDS of 70 MB with every layer present

At global route the estimate showed setup WNS -3.155 ns at slow, from 26 slew misses of up to
3.7 ns on the nets from ``u_sample_buffer``'s return bank to ``win_rdata``: repair buffers over
the north stack were legalized about 200 um from their nets. A second round of
``repair_design`` with an incremental global route after it was added to the grt stage for that;
this run did not have it. The final stage then reported these figures after
``extract_parasitics``:

.. list-table:: Final stage timing, without wire parasitics
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - slow
     - +1.372
     - -0.311
     - -11.322
   * - fast
     - +3.812
     - -0.191
     - -13.214

They are not extracted timing: ``extract_parasitics`` does not annotate the timer, which then
times every net without its wire until the SPEF is read back. The next pass found this (run
route-4), and the final and ECO stages now read the SPEF back at both corners.

The routed database holds 65,039 standard cells of 1,017,229 um2 (every cell but fill), 64.2%
of the trial core less its macros. That area sets the outline at RTL freeze: core
2,120.16 x 1,413.72 um and die 2,140.32 x 1,436.40 um, which the specification's "Floorplan"
section derives.

The routing usage map (signal wire over track length in 20 um tiles) peaked at 0.85; 150 of
7,107 tiles were above 0.70 and none above 0.90. The pictures of this run were not kept; run
route-4's stand in ``runs/pictures/``.

Not met: one antenna violation; extracted timing was not measured by the flow (see above), and sign-off's own timing is in run signoff-1. The ECO stage,
which repairs them on extracted parasitics, stopped with RSZ-0074 in a fresh session, and a
variant with a full global route stopped in the detailed router with DRT-1010 (a non-orthogonal
wire on ``dec_data[6]`` at (2045.76, 427.14) on Metal3, next to a port buffer that repair had
moved). The sign-off run on this database is run signoff-1.
