Run cts-1: scan chains and clock trees on the trial outline
===========================================================

Commit of the scan and clock stages (on the RTL of 984140d), ``make -C flow cts BUILD=build/cts`` (placement as in
run place-3, then ``scan`` and ``cts``, OpenROAD at 8 threads). The scan stage took 61 s and the
clock stage 199 s. Figures at the slow and fast corners rest on placement parasitics, with the
clock wires estimated on Metal4 and Metal5, so they are estimates until the routed pass.

Scan
----

The scan stage stitches the 6,362 scan flops by placement: the CLK flops in seven bands from
south to north, each a serpentine of stripes about 30 um high that starts and ends at the west
edge, and the HCLK flops in one chain. Every synchronizer's first stage is followed directly by
its second stage, so no chain ends on one. The ports get a buffer each, and the tie cells that
held ``scan_out`` low are removed.

.. list-table:: Chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 2, 4 to 6
     - ``clk``
     - 895 each
   * - 3
     - ``clk``
     - 894
   * - 7
     - ``hclk``
     - 98

``scripts/scan_shift.py`` shifts a pseudo-random pattern through every chain of the written
netlist (Verilator, cell models from the typical Liberty, a hand-written model of the clock gate)
and checks that it leaves each ``scan_out`` after exactly the chain's length, in order. It
passes on ``scan.odb`` and on ``cts.odb`` (``9 passed, 0 failed``, 45 s). With the scan inputs
of two neighbouring flops of chain 0 swapped in a copy of the netlist (``--swap``) it fails::

    FAIL chain 0: 895 flops, 511 bits checked from cycle 895 on, 255 wrong, first at pattern bit 0
    8 passed, 1 failed

``scripts/check_floorplan.py`` passes every chain item on both databases. Its pending row
``check_floorplan.scan_chains`` now fails as "nothing under it fails".

Clock trees
-----------

The first tree put the CLK registers at 3.49 ns (mean at the slow corner, with the 5% derate).
Its deepest branches pass two clock gates in series, a unit gate (``dp_en``) and a gate that
synthesis added for a register bank. The unit gates sat far from their registers, so each gated
branch began a second die-wide tree behind the root's, and the tree builder then balanced every
other branch to it with 250 to 380 delay buffers. The stage now copies each clock gate once for
every 450 um tile that its loads occupy, with the same enables, and places every gate in the
middle of its loads, the deepest first. A repeater distance of 200 um instead of 100 um removed
a few more stages, and tree buffers of drive 8 under the root gave a little more skew margin.

.. list-table:: Before and after, CLK flops at the slow corner
   :header-rows: 1

   * - Tree
     - Largest insertion
     - Mean
     - Skew
   * - Gates moved to their loads, 100 um
     - not measured
     - 3.49 ns
     - not measured
   * - Gate copies by tile, 100 um
     - 3.49 ns
     - 3.19 ns
     - 0.63 ns
   * - Gate copies by tile, 200 um
     - 3.36 ns
     - 3.13 ns
     - 0.58 ns
   * - The same without ``sg13g2_buf_16`` in the buffer list
     - 3.42 ns
     - 3.15 ns
     - 0.61 ns
   * - Gate copies by tile, 200 um, ``-tree_buf sg13g2_buf_8`` (final)
     - 3.37 ns
     - 3.11 ns
     - 0.54 ns

``scripts/clock_report.py`` on ``cts.odb``, one corner a session::

    FAIL slow CLK insertion: 3.372 ns largest, 3.111 ns mean over 6264 flops (at most 3.0)
    PASS slow CLK skew: 0.541 ns (2.831 to 3.372, at most 0.6)
    PASS typical CLK insertion: 2.160 ns largest, 2.005 ns mean over 6264 flops (at most 3.0)
    PASS typical CLK skew: 0.316 ns (1.844 to 2.160, at most 0.6)
    PASS fast CLK insertion: 1.492 ns largest, 1.377 ns mean over 6264 flops (at most 3.0)
    PASS fast CLK skew: 0.236 ns (1.255 to 1.492, at most 0.6)

The SRAM clock pins are taken off ``clk`` before the tree and hung afterwards on a tree net,
each macro through a buffer of its own, at the point whose measured lead is nearest 0.9 ns.
Their lead over the mean register arrival is 0.71 to 1.19 ns at slow, 0.44 to 0.77 ns at typical
and 0.28 to 0.52 ns at fast. With a skew limit of 0.1 ns the script fails as it should.

.. list-table:: After the tree and repair
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Setup WNS / TNS (ns)
     - +0.069 / 0
     - +2.895 / 0
   * - Hold WNS / TNS (ns)
     - +0.170 / 0
     - +0.046 / 0
   * - Cell area (um2)
     - 1,010,624 (63.8%)
     -
   * - Standard cells
     - 64,523
     -

The worst setup path is the derotator's partial product (``u_sample_buffer.raw_q[0]`` to
``u_trk_neighbor.u_derotator.part[118]``). In the tree with 16-drive buffers throughout, the
gating check from ``dec_ready`` into the clock gate ``_203938_`` missed by 0.037 ns, because
that gate is clocked early while the port budget counts from the mean register arrival.
Hold was repaired with ``scan_en`` and ``test_mode`` free, so that the shift paths between
chain neighbours were repaired too (365 hold cells, margin 0.05 ns).

The tree and repair added about 117,000 um2 of cells, most of it in about 2,100
``sg13g2_buf_16`` clock buffers (about 1,600 tree buffers and 360 delay buffers for balancing),
with 6,000 um2 in 365 hold cells and 4,600 um2 in the 149 gate copies. Leaving
``sg13g2_buf_16`` out of the buffer list saved only 8,000 um2 and broke the skew limit.

Not met or not checked: the insertion limit of 3.0 ns at the slow corner (3.37 ns, the deepest
gated branch alone reaches about 3.0 ns before balancing) and utilization (63.8% against 56% at
routing, since the tree and repair added 13% of cell area).
Routing, extracted parasitics, the ``shift`` mode's own timing and ``signoff`` were not run.
