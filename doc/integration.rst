Integration notes
=================

Etching-ACD is delivered as a hard block with its pins on the west, north and east edges (the
south edge of the south-east corner for the decisions in revision B). The receiver places two
instances, one for each diversity channel. The die is 2,140.32 x 1,436.40 um,
with a core of 2,120.16 x 1,413.72 um about 10 um inside it on every side, as derived in
*Etching-ACD specification*, section *Floorplan*. The outline was fixed at RTL freeze (commit
984140d) and does not grow afterwards.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Neighbor
   * - West
     - ``sample_valid``, ``sample_data[31:0]``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - down-converter, clock and reset sources, test controller
   * - North, in the north-east corner
     - the AHB-Lite ports, ``hclk``, ``hresetn``
     - bus fabric
   * - East, near the south-east corner (south edge of that corner in revision B)
     - ``dec_valid``, ``dec_data[15:0]``, ``dec_ready``
     - frame synchronizer

All pins sample or launch on the rising edge of their clock. Pins on the west and east edges
are on Metal3, and those on the north edge (and the south edge in revision B) on Metal4. Scan
chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``. The full port list is in *Ports
and registers*, section *Ports*. Revision B places the decision pins in the frame synchronizer's
pin order, which is still to be written.

Clocks and resets
-----------------

You must supply the following:

* ``clk`` at 117.5 MHz (8.51 ns). Inside the block its insertion delay is at most 3.0 ns and its
  skew at most 0.6 ns, to match the port timing of the neighbors.
* ``hclk`` at 50 MHz (20 ns), asynchronous to ``clk``.
* ``rst_n``, active low, asserted and released at any time. The block synchronizes its release.
* ``hresetn``, active low, asserted at any time and released synchronously to ``hclk``, because
  it resets the AHB slave directly. Hold ``ahb_trans`` at IDLE while it is asserted.
* In scan shift, both clocks at 25 MHz with ``scan_en`` and ``test_mode`` at 1. In functional
  operation ``scan_en`` and ``test_mode`` must be 0.

The outcome of each reset alone is given in *Ports and registers*, section *Resets*.

Port budgets
------------

.. list-table:: External delays the block accepts, from the mean clock arrival
   :header-rows: 1

   * - Interface
     - Base revision
     - Revision B
   * - Samples in
     - 3.40 ns
     - 4.70 ns
   * - Decisions out, and ``dec_ready`` in
     - 3.40 ns
     - 4.25 ns
   * - AHB in and out (hclk)
     - 9.0 ns
     - 9.0 ns

Every port is specified with an ``sg13g2_buf_4`` driver, a 10 fF load (40 fF on the AHB ports)
and minimum delays of 0 ns. ``dec_ready`` is used live inside the block, so it carries the
decision interface's budget.

Power
-----

The block's ``VDD`` and ``VSS`` pins are its vertical TopMetal1 straps. The top joins them from
its TopMetal2 grid, which also belongs to the top over the block. Inside, signals use Metal2 to
Metal5. The block keeps its static drop within 3% of the supply on each rail, which is its share
of the chip's limit, and the drop in the top's grid adds to it.

Hand-off views
--------------

Both revisions are delivered with the following views, all built by the Makefile from a clean
checkout:

* GDS
* LEF abstract
* Liberty timing models at the slow (1.08 V, 125 C) and fast (1.32 V) corners
* netlist
* SPEF
* SDC for each mode (``func`` and ``shift``)
* the decision pin order of each revision

Revision B changes only the decision pins and their nets. It keeps the outline, the other pins
and the clock tree, and its netlist is proved equivalent to the frozen RTL.

Not yet delivered
-----------------

No routed database exists yet, so none of the views above is delivered, and neither revision
has passed sign-off. The frame synchronizer's pin order for revision B is still to be written.
The clock insertion of 2.6 to 2.9 ns is an estimate until the first clock tree run.
