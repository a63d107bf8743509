Run cts-2: clock gates only on the clock ports
==============================================

A trial on the RTL of 984140d with one change to ``flow/synth.tcl`` that is not committed, run as
``make -C flow cts`` in a separate build folder. Run cts-1 missed CLK insertion because the
deepest branches pass two clock gates in series: a unit gate on the datapath enable and a gate
that synthesis inferred for a register bank behind it. This trial lets synthesis infer gates
only for registers clocked straight by ``clk`` or ``hclk``; the registers behind a unit gate
keep their enables as logic. The change to the synthesis script was::

    +dffunmap -ce-only w:clk w:hclk %u {%co:+[C]} %n
     clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 8
    +opt_dff

``clockgate`` of this Yosys ignores a partial selection, so the other flops lose their enables
first, and ``opt_dff`` folds them back before the renaming so that the register names stay.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - cts-1
     - cts-2
   * - Logic cells at synthesis
     - 52,089
     - 56,100
   * - Clock gates (inferred)
     - 154 (146)
     - 78 (70)
   * - Placed WNS (ns), utilization
     - +0.273, 56.4%
     - -0.042, 58.1%
   * - CLK insertion, slow, largest and mean (ns)
     - 3.372, 3.111
     - 2.805, 2.417
   * - CLK skew, slow (ns)
     - 0.541
     - 0.652
   * - Setup and hold WNS after the tree, slow (ns)
     - +0.069, +0.170
     - +0.107, +0.133
   * - Hold WNS after the tree, fast (ns)
     - +0.046
     - +0.044
   * - Cell area after the tree (um2)
     - 1,010,624
     - 1,013,580

Insertion now meets 3.0 ns, but skew misses 0.6 ns: the latest flops
(``u_formatter.store[26]`` and ``store[29]``, 2.80 ns) sit behind inferred gates on ``clk`` and the
earliest (``u_trk_neighbor``, 2.15 ns) behind a unit gate copy. A repeat that differed only in
cell names met both (2.658 ns, 0.526 ns) but missed setup after the tree by 0.044 ns, so the
skew result lies within the noise of placement. The change is therefore not taken yet. The next
clock tree work is to balance the gated and free branches in ``clock.tcl`` with this synthesis
change, and to derive the outline again, since the cells after the tree take 64% of the trial
outline.
