Run cts-3: clock gates at the clock ports, gates clustered locally
==================================================================

Commit 2d46b85 on the RTL of 984140d, ``make -C flow cts`` in a separate build folder, OpenROAD
at 8 threads, on the trial outline (core 2,037.60 x 1,357.02 um). Figures rest on placement
parasitics with the clock wires estimated on Metal4 and Metal5, so they are estimates until a
routed pass with this tree is measured.

Run cts-2 met CLK insertion by letting synthesis infer clock gates only for registers clocked
straight from ``clk`` or ``hclk``, but missed skew at 0.652 ns. Its report showed two causes:
the tree builder clustered clock gates with a diameter of 1.4 mm, so that one gated branch
spanned the die, and each SRAM clock buffer hung directly on a tree net of its own, which gave
leads of 0.50 to 1.38 ns instead of about 0.9 ns. This run takes cts-2's synthesis change and
adds:

* ``clock_tree_synthesis -macro_clustering_size 8 -macro_clustering_max_diameter 100``, so
  that gates are clustered within 100 um;
* an ``sg13g2_buf_4`` feed buffer at each SRAM tap, which drives the SRAM's own clock buffer;
* the register mean measured again before each SRAM tap is chosen.

.. list-table:: CLK flops, ``scripts/clock_report.py`` on ``cts.odb``
   :header-rows: 1

   * - Figure
     - cts-1
     - cts-2
     - cts-3
   * - Insertion, slow, largest and mean (ns)
     - 3.372, 3.111
     - 2.805, 2.417
     - 2.433, 2.301
   * - Skew, slow / typical / fast (ns)
     - 0.541 / 0.316 / 0.236
     - 0.652 / - / -
     - 0.331 / 0.214 / 0.152
   * - SRAM lead over the register mean, slow (ns)
     - 0.71 to 1.19
     - 0.50 to 1.38
     - 0.875 to 0.951
   * - Setup WNS after the tree, slow (ns)
     - +0.069
     - +0.107
     - +0.132
   * - Hold WNS after the tree, fast (ns)
     - +0.046
     - +0.044
     - +0.042
   * - Cell area after the tree (um2)
     - 1,010,624
     - 1,013,580
     - 1,011,994

Insertion (3.0 ns) and skew (0.6 ns) are met at every corner on this estimate, and the SRAM
leads lie within 0.05 ns of the 0.9 ns that DR-11 asks for. The change was committed as
2d46b85. The ``clock_report.insertion`` row of ``signoff/pending`` stays until the routed
database with this tree has been measured.
