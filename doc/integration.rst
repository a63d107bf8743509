Integration notes
=================

Etching-ACD is delivered as a hard block with its pins on the west, north and east edges (the
south edge of the south-east corner for the decisions in revision B). The receiver places two
instances, one for each diversity channel. The die is 2,140.32 x 1,436.40 um,
with a core of 2,120.16 x 1,413.72 um about 10 um inside it on every side, as derived in
*Etching-ACD specification*, section *Floorplan*. The outline was fixed at the first RTL freeze
(commit 984140d) and does not grow afterwards.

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
and registers*, section *Ports*.

Revision B places the decision pins on the south edge in the frame synchronizer's order, from
west to east ``dec_ready``, ``dec_valid``, then ``dec_data[15]`` down to ``dec_data[0]``. They are
0.20 x 0.72 um Metal4 pins 1.92 um apart, centred from x 2,064.00 to 2,096.64 um of the die,
between the ``VSS`` and ``VDD`` straps there (*Revision B*, section *Pin order*).

Clocks and resets
-----------------

You must supply the following:

* ``clk`` at 117.5 MHz (8.51 ns). Inside the block its insertion delay is at most 3.0 ns and its
  skew at most 0.6 ns, to match the port timing of the neighbors: 2.655 ns and 0.506 ns at slow,
  1.702 ns and 0.311 ns at typical, 1.163 ns and 0.204 ns at fast (run route-11).
* ``hclk`` at 50 MHz (20 ns), asynchronous to ``clk``. The ``clk`` period must be at most 5/7
  of the ``hclk`` period (``clk`` at 70 MHz or more with ``hclk`` at 50 MHz). A slower ``clk``
  can lose the first access after an ``hresetn``, as *Etching-ACD specification*, section
  *Clocks and modes*, derives.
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

Power and IR drop
-----------------

The block's ``VDD`` and ``VSS`` pins are its vertical TopMetal1 straps. The top joins them from
its TopMetal2 grid, which also belongs to the top over the block. Inside, signals use Metal2 to
Metal5.

The receiver allows 3% of static drop on each rail, from its supply pads to any cell, and the
drops of the levels add. The block takes 1% of that (12 mV of 1.2 V) as its share, and the top
keeps 2% (24 mV) for its grid and package (*Etching-ACD specification*, section *Power grid*).
The block's own drop, from its TopMetal1 pins to its farthest cell, is 0.159% (1.907 mV) on its
worse rail at the workload (run signoff-8, sign-off check ``ir``, with ideal supplies on the
pins). The top's grid carries the current of both instances: each takes 49.83 mW at typical with
the bench's workload run (run signoff-8, sign-off check ``power``), about 42 mA from 1.2 V, so
about 83 mA for the two. The top's drop analysis takes both instances' currents at their place
on the die.

Not run here: the top's grid and package, dynamic drop, and power at the slow or fast corner.

Hand-off views
--------------

Both revisions are delivered with the same set of views. ``make views`` builds them from the
final database, after the flow's ``make final``, into ``build/views/base/`` and, once the ECO
has written ``build/revb/final.odb``, into ``build/views/revb/``. One Makefile under
``flow/views/`` builds either revision, so you can also choose them with ``REVISIONS`` (for
example ``make views REVISIONS=revb``). The views are built, never committed.

.. list-table:: Views of each revision
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``etching_acd.gds``
     - the final layout, copied from the flow
   * - LEF abstract
     - ``etching_acd.lef``
     - outline, signal pins, the ``VDD`` and ``VSS`` straps on TopMetal1, and an obstruction over
       the block on Metal1 to TopMetal1, which leaves TopMetal2 to your grid
   * - Liberty, slow
     - ``etching_acd_slow_1p08V_125C.lib``
     - timing model at 1.08 V and 125 C, from the slow parasitics
   * - Liberty, typical
     - ``etching_acd_typ_1p20V_25C.lib``
     - timing model at 1.20 V and 25 C, from the nominal parasitics
   * - Liberty, fast
     - ``etching_acd_fast_1p32V_m40C.lib``
     - timing model at 1.32 V and -40 C, from the fast parasitics
   * - Netlist
     - ``etching_acd.v``
     - every logic cell, without fill, antenna diodes or supply pins, for simulation and for
       timing with the Liberty models
   * - Physical netlist
     - ``etching_acd.physical.v``
     - every instance with its ``VDD`` and ``VSS`` pins, fill and antenna diodes included, for
       LVS and for flat timing with the SPEF, which names the diodes' pins
   * - SPEF
     - ``etching_acd.slow.spef``, ``etching_acd.typ.spef``, ``etching_acd.fast.spef``
     - the extracted parasitics at the maximum RC, nominal and minimum RC corners
   * - SDC
     - ``etching_acd.func.sdc``, ``etching_acd.shift.sdc``
     - the sign-off constraints of each mode, taken from the revision's sign-off configuration
   * - Pins
     - ``etching_acd.pins.txt``
     - every signal pin with its edge, direction, layer and centre, each edge listed from its
       west or south end

Each Liberty model is written in an OpenROAD session with only its own corner loaded, because
with several corners loaded the fast model takes the slow clock-to-output times, which would
hide hold misses at your level. ``make views`` then checks that every clock-to-output arc is
faster at each faster corner (``scripts/check_views.py``), and sees the check fail on a fast
model that carries the slow delays. It models the
``func`` mode. The constraints are the sign-off ones without the port driving cell, so the
arcs do not contain the delay of a driver that your own level will add. The models carry no
OCV derate, because the model writer leaves the constraints' derates out, so your level applies
its own. Clock-to-output arcs include the clock insertion inside the block.

The SDC files source the sign-off command's SDC helper, which places each port budget at the
mean clock arrival of the registers. You need that helper to read them in your own tools.

The revision B pin order is the frame synchronizer's, committed in ``eco/revb/pin_order.txt``.
The base revision's decision pins are where the pin placer put them on the east edge, and its
pin list gives them. *Revision B*, section *ECO plan*, describes the move. ``make revb`` builds
revision B's database into ``build/revb/`` from the base revision's, and ``make views`` then
writes its views too.

Revision B changes only the decision pins and their nets. It keeps the outline, the other pins
and the clock tree, and its netlist is proved equivalent to the frozen RTL.

What was run and what was not
-----------------------------

Both revisions pass sign-off and its release bars (run signoff-8, one ``make signoff`` on a
clean checkout of commit 0285795), and the views of both come from those databases (run
views-2). Run on each revision: the sign-off command in both
modes at slow, typical and fast (timing, electrical rules, clocks, DRC, LVS, equivalence,
routing, antennas, IR drop, power, gate simulation, coverage and mutants), and the own checks
(floorplan, clock insertion and skew, scan shift through every chain, four-state reset check,
and revision B's budgets).

Not run, or run only in part, as the sign-off command reports:

* The equivalence of 34 of 21,879 compare points rests on 20,000 random cycles, not a proof,
  and equivalence is shown only with ``scan_en`` and ``test_mode`` at 0.
* DRC ran without the deck's density rules and, in the release runs, without the kit's extra
  rules. The SRAMs are the kit's black boxes in DRC and LVS.
* Power leaves out glitches, IR drop is static with ideal supplies on the TopMetal1 pins, and
  neither was run at the slow or fast corner.
* The Liberty models were read back by no timing run of a top; the top's flat timing with the
  netlist and SPEF was not run here.

Margins to note: the sample inputs hold by +0.033 ns at fast in the base revision and by
+0.038 ns in revision B (``eco/revb/port_timing.tcl`` on the databases of run signoff-8), so
the top's sample path needs no less delay than the budget assumes.

