Run cts-4: the clock tree balanced by branch, with its own clock wire figure
==========================================================================

``flow/etching_acd/clock.tcl`` of this record's commit, run alone on the scan database of run
route-5 (the RTL before the freeze moved), then global route and detailed route with the flow
of commit 383c784, OpenROAD at 4 threads, in a separate build folder. Not run: the ECO, the
final stage and sign-off on this tree. A smoke run of the clock stage on route-7's scan database
gave insertion 2.540 ns and skew 0.301 ns at slow, SRAM leads 0.798 to 0.970 ns.

Cause
-----

On route-5 the ``u_sample_buffer.captured`` branch came last (2.93 to 2.95 ns) for four reasons:
its gate sat in the north channel fed from the band by a net that detoured round bank row N2
(765 um routed against 267 um of half-perimeter), the tree builder padded that branch with three
delay buffers because its estimate read it early, the flow's split after the tree hung two
``sg13g2_buf_16`` inputs on the gate's ``sg13g2_slgcp_1`` output (0.55 ns, 0.52 ns of slew, and
the same on four other gates), and the branch was 10 buffers deep against 7 for the earliest.
The register pin at 211.84 ps sat on a leaf net that straddled the survivor row (1,356 um
routed against 304 um). Clock wire extracts at 0.148 fF/um, below the signal layers' mix.

Fix
---

The stage uses its own clock wire figure (0.135 fF/um and 0.44 ohm/um, scaled by corner), splits
gate copies by floorplan region so that no leaf net crosses a macro row, builds a tree of its own
for each channel rooted in its west corridor, puts an ``sg13g2_buf_16`` at the ``clk`` and
``hclk`` pins, adds a buffer level on nets over the fanout limit instead of copies beside the
driver, and balances every gated subtree as a branch with its built delay: the target is the
latest of the earliest times that each branch can reach, so late branches are shortened and
early ones padded with ``sg13g2_buf_4`` (533 pads). SRAM taps are chosen on paths that clear the
macro rows and padded down to a 0.9 ns lead.

.. list-table:: CLK flops, slow / typical / fast
   :header-rows: 1

   * - Figure
     - route-5
     - cts-4
   * - Insertion / skew at the clock stage (``clock_report.py``, ns)
     - 3.193 / 0.682, 1.988 / 0.420, 1.301 / 0.269
     - 2.764 / 0.362, 1.740 / 0.213, 1.172 / 0.142
   * - Routed, extracted insertion / skew (ns)
     - 2.948 / 0.735, 1.863 / 0.462, 1.273 / 0.334 (after ECO)
     - 2.832 / 0.644, 1.858 / 0.448, 1.319 / 0.356 (before ECO)
   * - SRAM lead at slow, routed (ns)
     - 0.402 to 1.077
     - 0.498 to 0.976
   * - Worst register clock pin slew at typical, routed
     - 212 ps
     - 86 ps

Skew still misses once routed: 164 ``captured`` flops and 3 others arrive 0.33 ns later than at
global route, because the north channel's clock trunk nets gained 35 to 40% of capacitance in
detailed routing. Without them the spread is about 0.45 ns. ``repair_clock_nets -max_wire_length
300`` made the estimate worse (0.364 to 0.383 ns), and a buffer chain from the corridor stopped
the incremental global route (GRT-0232). The stage now takes about 7 minutes.
