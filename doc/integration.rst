Integration notes
=================

Etching-ACD is delivered as a hard block with its pins on the west, north and east edges (the
south edge of the south-east corner for the decisions in revision B). The receiver places two
instances, one for each diversity channel. The die is 2,140.32 x 1,436.40 um,
with a core of 2,120.16 x 1,413.72 um about 10 um inside it on every side, as derived in
*Etching-ACD specification*, section *Floorplan*. The outline was fixed at the first RTL freeze
(commit 984140d) and does not grow afterwards.

Releases
--------

Three releases of each revision are delivered, with the same outline, pins and clock tree:

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID`` revision
     - Bits 15 and 14 of a decision word
     - Databases
   * - 1.0
     - 0x01
     - lock flags of the cycle in which the word is produced
     - ``build/flow``, ``build/revb``
   * - 1.1
     - 0x02
     - lock flags that the word's step sampled in its epoch cycle
     - ``build/wordflags/base``, ``build/wordflags/revb``
   * - 1.2
     - 0x03
     - as in release 1.1
     - ``build/replaywords/base``, ``build/replaywords/revb``

Release 1.2 also takes ``REPLAY_WORDS`` once, in a replay's start clear, where release 1.1
compared the running count with the live register (*Release 1.2*). Write ``REPLAY_WORDS``
before ``REPLAY_CMD.START``, and a replay then folds the same words in both releases.
Everything else that you see at the ports is the same. The power-on signature of a record
depends on the release, because the MISR folds bits 15 and 14, so your software reads ``ID``
and compares with the signature that the model of that release gives, which is the same for
releases 1.1 and 1.2. Release 1.1 is an ECO on each revision's released database (*Release
1.1*): 25 registers and their logic are added inside the joint detector. Release 1.2 is an ECO
on each revision's release 1.1 database that changes the formatter's fold count and the ``ID``
constant. The views of every release are built side by side.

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

Port timing
-----------

``eco/revb/port_timing.tcl`` reports the worst setup and hold slack of the sample inputs, the
decision outputs and ``dec_ready``, one corner a session. ``make ports`` runs it on the final
database of each revision at slow, typical and fast with ``CELLS=signoff`` and writes its reports
to ``build/ports/``. With that setting the script reads the standard cells' Liberty from the
OpenROAD flow platform (release 0.1.3 of the cell library), as the sign-off command does, and
its figures equal sign-off's (run ports-2). The README's table of targets gives them.

Without the setting the script reads the kit's cell Liberty (release 0.1.4), as the flow's stages
and revision B's ECO do. Release 0.1.4 gives every input pin a capacitance range, and the timer
loads early paths with the low end and late paths with the high end. Early paths are therefore
faster and late paths slower than sign-off computes them. An input check compares an early path
with a late one, so the input figures read up to 0.126 ns lower than sign-off's (``dec_ready``
setup at slow), while the outputs agree to 5 ps (runs ports-1 and ports-2). Revision B's ECO
sized the ``dec_ready`` paths on the kit's copy.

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
has written ``build/revb/final.odb``, into ``build/views/revb/``. The views of release 1.1 go
to ``build/views/wordflags_base/`` and ``build/views/wordflags_revb/`` once its ECOs have written
their databases, and are read back the same way. One Makefile under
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
hide hold misses at your level. The session reads the standard cells' Liberty from the OpenROAD
flow platform (release 0.1.3), as the sign-off command does, and the SRAMs' Liberty from the
kit. The kit's own cell Liberty (release 0.1.4) would move the model away from the sign-off
timing for the reason given in *Port timing*. The model covers the ``func`` mode. Its
constraints are the sign-off ones without the port driving cell, so the arcs do not contain the
delay of a driver that your own level adds. Clock-to-output arcs and setup and hold constraints
all count from the block's ``clk`` or ``hclk`` pin and include the clock insertion inside the
block. The models carry no OCV derate, because the model writer leaves the constraints'
derates out. ``VDD`` and ``VSS`` are supply pins (``pg_pin``) of the model, as in the LEF.

The SDC files source the sign-off command's SDC helper, which places each port budget at the
mean clock arrival of the registers. You need that helper to read them in your own tools.

The revision B pin order is the frame synchronizer's, committed in ``eco/revb/pin_order.txt``.
The base revision's decision pins are where the pin placer put them on the east edge, and its
pin list gives them. *Revision B*, section *ECO plan*, describes the move. ``make revb`` builds
revision B's database into ``build/revb/`` from the base revision's, and ``make views`` then
writes its views too.

Revision B changes only the decision pins and their nets. It keeps the outline, the other pins
and the clock tree, and its netlist is proved equivalent to the frozen RTL.

``make views`` reads the views back as a top would, and then checks that every clock-to-output
arc is faster at each faster corner (``scripts/check_views.py``). Every comparison is also run
on a bad input, and ``make views`` fails unless each fails on it.

Reading the views in your top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's port budgets count from the mean clock arrival at its registers, not from its clock
pins. When you time the block through its model, set your budgets against a clock that arrives
that much later than the clock at the block's pin. The model gives the spread of the insertion
(its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs), but not the mean, so the mean
is given here. Revision B keeps the clock tree, and its means differ from the base revision's by
less than 0.001 ns.

.. list-table:: Clock arrival inside the block (ns), run readback-1
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at the registers (budget reference)
     - Earliest and latest sink in the model
   * - ``clk``
     - slow / typical / fast
     - 2.295 / 1.474 / 1.009
     - 1.287 to 2.427 / 0.821 to 1.557 / 0.556 to 1.067
   * - ``hclk``
     - slow / typical / fast
     - 0.881 / 0.563 / 0.381
     - 0.732 to 0.896 / 0.471 to 0.576 / 0.321 to 0.393

The earliest ``clk`` sinks are the SRAM clock pins, which lead the registers on purpose.

Timing through the models
~~~~~~~~~~~~~~~~~~~~~~~~~

The read-back builds a top whose one instance is the block, with every signal pin brought to a
top port of the same name, from the LEF abstract and the model of one corner, one corner a
session (``flow/views/readback.tcl``). It reads the revision's own functional constraints
(``constraints/func.sdc`` for the base revision, ``eco/revb/func.sdc`` for revision B) with
their clocks, uncertainty, drivers, loads, derates and port budgets. The budgets are set against
a virtual clock whose source latency is the mean arrival above. The exceptions on the block's
inner pins have nothing to match in the top and are left out. The worst setup and hold slack at
every port is then compared, port by port, with that of the flat routed database and its
extracted parasitics at the same corner (``flow/views/flat_ports.tcl``). The flat session reads
the same Liberty as the sign-off command, and its figures for the samples, the decisions and
``dec_ready`` equal those of run ports-2 at every corner in both revisions.

Every port is compared twice, with the sign-off derates of 5% in both sessions and with the
derates removed from both. Without derates the model agrees with the layout to within -0.042
and +0.043 ns at every port, corner and revision. The largest differences are at the outputs,
whose model arcs hold one delay for both the earliest and the latest path.

With the derates, the model reads every input better than the flat timing. In the flat timing
the derates move the block's clock insertion on both sides of each input path, and the path
inside the block, against the input. The model's setup and hold constraints are timing checks,
which your derates do not reach. The difference grows with the clock insertion and reaches about
15% of the mean ``clk`` arrival at every corner (``dec_ready`` setup). At the outputs the flat timing
derates the launching clock and the budget's reference clock alike, so the two cancel, while
your derate scales the model's whole clock-to-output arc against a reference that it leaves in
place. The model therefore reads the outputs the same or worse.

.. list-table:: Worst port slack, flat timing / model (ns), with the sign-off derates, run readback-1
   :header-rows: 1

   * - Ports
     - Check
     - Slow
     - Typical
     - Fast
   * - Samples, base
     - setup
     - +3.210 / +3.484
     - +3.849 / +4.023
     - +4.198 / +4.316
   * - Samples, base
     - hold
     - +0.282 / +0.540
     - +0.155 / +0.319
     - +0.065 / +0.177
   * - Samples, revision B
     - setup
     - +1.910 / +2.183
     - +2.549 / +2.723
     - +2.898 / +3.016
   * - Samples, revision B
     - hold
     - +0.283 / +0.540
     - +0.155 / +0.319
     - +0.065 / +0.177
   * - ``dec_ready``, base
     - setup
     - +0.544 / +0.888
     - +2.278 / +2.492
     - +3.243 / +3.385
   * - ``dec_ready``, base
     - hold
     - +1.154 / +1.446
     - +0.675 / +0.859
     - +0.397 / +0.519
   * - ``dec_ready``, revision B
     - setup
     - +0.286 / +0.607
     - +1.709 / +1.915
     - +2.518 / +2.657
   * - ``dec_ready``, revision B
     - hold
     - +0.963 / +1.242
     - +0.564 / +0.741
     - +0.329 / +0.447
   * - Decisions, base
     - setup
     - +4.161 / +4.086
     - +4.437 / +4.385
     - +4.587 / +4.547
   * - Decisions, base
     - hold
     - +0.343 / +0.193
     - +0.194 / +0.100
     - +0.113 / +0.052
   * - Decisions, revision B
     - setup
     - +3.098 / +3.023
     - +3.464 / +3.412
     - +3.661 / +3.622
   * - Decisions, revision B
     - hold
     - +0.480 / +0.330
     - +0.269 / +0.176
     - +0.157 / +0.096
   * - AHB inputs, both
     - setup
     - +8.562 / +8.702
     - +9.402 / +9.487
     - +9.885 / +9.941
   * - AHB inputs, both
     - hold
     - +0.260 / +0.358
     - +0.141 / +0.204
     - +0.071 / +0.112
   * - AHB outputs, both
     - setup
     - +9.471 / +9.471
     - +9.994 / +9.990
     - +10.282 / +10.274
   * - AHB outputs, both
     - hold
     - +0.506 / +0.422
     - +0.294 / +0.244
     - +0.178 / +0.148
   * - ``hresetn``, both
     - recovery / setup
     - +8.746 / +8.893
     - +9.517 / +9.610
     - +9.962 / +10.024
   * - ``hresetn``, both
     - removal / hold
     - +0.410 / +0.525
     - +0.217 / +0.291
     - +0.116 / +0.164

Each figure is the worst port of its group, and the difference is taken port by port. The scan
ports, timed in ``func`` at their 2.0 ns budgets, fall within the same differences. ``rst_n`` is
not compared. Its one bound is a ``set_max_delay`` of one period that ignores clock latency,
which the model turns into a setup arc against ``clk`` (flat +5.676 ns, model +8.034 ns at slow).
``scan_en``, ``test_mode`` and the inputs that the block does not read (``ahb_burst``,
``ahb_prot``, ``ahb_trans[0]``) are timed in neither session.

Tolerance for your top
~~~~~~~~~~~~~~~~~~~~~~

When you time the block through its model with 5% derates of your own, take the following off
the slack that the model gives. Each figure is the largest difference at any port of either
revision, rounded up to 0.01 ns. The inputs on ``hclk`` need less than those on ``clk``, because
the ``hclk`` tree is shorter.

.. list-table:: Model slack minus flat slack with 5% derates, and the tolerance (ns), run readback-1
   :header-rows: 1

   * - Corner
     - ``clk`` inputs, measured
     - ``clk`` inputs, take off
     - ``hclk`` inputs, measured
     - ``hclk`` inputs, take off
     - Outputs, measured
     - Outputs, take off
   * - Slow
     - +0.229 to +0.344
     - 0.35
     - +0.090 to +0.147
     - 0.15
     - -0.151 to +0.001
     - 0.01
   * - Typical
     - +0.146 to +0.214
     - 0.22
     - +0.057 to +0.093
     - 0.10
     - -0.094 to -0.003
     - none
   * - Fast
     - +0.100 to +0.142
     - 0.15
     - +0.039 to +0.062
     - 0.07
     - -0.061 to -0.007
     - none

The ``clk`` inputs are the samples, ``dec_ready`` and ``scan_in[6:0]``. The ``hclk`` inputs are
the AHB inputs, ``hresetn`` and ``scan_in[7]``.

Because the tolerance covers the port that differs most, the model less the tolerance reads most
ports lower than the layout. For the sample inputs, whose hold margin is small, use the sign-off
figure below rather than the model's. It is the time by which the down-converter's samples may
change earlier than the 0 ns minimum input delay, counted from the mean ``clk`` arrival, with the
50 ps hold uncertainty and 5% OCV already taken. The worst bit is ``sample_data[29]`` at slow,
``sample_data[14]`` at typical and ``sample_data[10]`` at fast.

.. list-table:: Hold margin at the sample inputs (ns)
   :header-rows: 1

   * - Corner
     - Sign-off, base / revision B (run ports-2)
     - Model with 5% derates (run readback-1)
     - Model less the tolerance
   * - Slow
     - +0.282 / +0.283
     - +0.540
     - +0.190
   * - Typical
     - +0.155 / +0.155
     - +0.319
     - +0.099
   * - Fast
     - +0.065 / +0.065
     - +0.177
     - +0.027

The read-back check (``scripts/check_readback.py timing``) holds every port to wider bands, so
that a rebuilt database with slightly different figures still passes. It also fails on a port
that is timed in one session only.

.. list-table:: Bands of the read-back check, model slack minus flat slack (ns)
   :header-rows: 1

   * - Corner
     - Without derates, every port
     - With derates, inputs
     - With derates, outputs
   * - Slow
     - -0.075 to +0.075
     - -0.075 to +0.45
     - -0.20 to +0.075
   * - Typical
     - -0.075 to +0.075
     - -0.075 to +0.30
     - -0.15 to +0.075
   * - Fast
     - -0.075 to +0.075
     - -0.075 to +0.20
     - -0.10 to +0.075

Pins and shapes
~~~~~~~~~~~~~~~

The read-back also compares the abstract with the layout and the other views
(``scripts/check_readback.py pins``, on the GDS pins that ``flow/views/gds_pins.py`` lists).

.. list-table:: Pin comparisons, both revisions, run readback-1
   :header-rows: 1

   * - Compared
     - Result
   * - LEF size and origin against the GDS outline
     - 2,140.32 x 1,436.40 um at the origin in both
   * - Every LEF pin's shapes and layers against the GDS pin shapes of the same name
     - 168 pins, 213 shapes, identical (166 signal pins, 22 ``VDD`` and 25 ``VSS`` straps on
       TopMetal1)
   * - GDS labels against the pin shapes
     - every pin labelled on its own shape (168 labels)
   * - Extent of each routing layer in the GDS against the LEF obstruction of that layer
     - Metal1 to TopMetal1 within their obstructions, nothing on TopMetal2
   * - Pin names and directions of the three models against the LEF
     - 166 signal pins agree, and ``VDD`` and ``VSS`` are the supply pins of each model
   * - Pin list against the LEF (edge, direction, layer, centre)
     - 166 pins agree
   * - Revision B pin order (``eco/revb/pin_order.txt``) against the LEF
     - 18 decision pins on the south edge, each at its listed centre on Metal4, in the listed
       order from west to east

The obstruction on each layer covers the extent of the layout's shapes on that layer, not the
whole outline. In the base revision it starts 10.71 um above the south edge, and in revision B
it stops 10.08 um short of the east edge, where the layout has no shapes. The obstruction also
covers the block's own pins on their layers.

The GDS pin shapes of ``scan_out[7:0]`` carry the nets of their output buffers (``net16961`` and
so on, ``net`` for ``scan_out[0]``), because the netlist joins those ports to the buffers by
``assign`` statements. Their labels carry the port names, and the check names each pin shape by
its label.

Checks on bad inputs
~~~~~~~~~~~~~~~~~~~~

``make views`` runs each comparison once more on a bad copy of its input, and passes only if the
check fails on the item named.

.. list-table:: Bad inputs, both revisions, run readback-1
   :header-rows: 1

   * - Bad input
     - Failing line (base revision)
   * - Slow model with the ``dec_valid`` clock-to-output arc 0.2 ns late
     - ``slow nominal dec_valid setup: flat +4.373, read-back +4.210 ns, difference -0.162``
   * - LEF with ``sample_valid`` moved 5 um north
     - ``pin sample_valid: 1 LEF shapes and 1 GDS shapes differ``
   * - LEF with the Metal2 obstruction 20 um short of every side
     - ``Metal2 shapes reach (7.580, 11.195) to (2130.340, 1436.125) um, outside the LEF
       obstruction``
   * - LEF 1 um wider than the GDS
     - ``outline: LEF 2141.320 x 1436.400 um``
   * - Typical model without the ``dec_valid`` pin
     - ``pin dec_valid is an output in the LEF and missing in the Liberty model``
   * - Revision B pin order with ``dec_data[15]`` and ``dec_data[14]`` swapped (revision B only)
     - ``pin order: dec_data[14] is at (2069.760, 0.360) um in the LEF, not (2067.84, 0.36)``
   * - Fast model that carries the slow delays (``scripts/check_views.py``)
     - ``FAIL: 118 arcs out of corner order``

Running the read-back
~~~~~~~~~~~~~~~~~~~~~

``make views`` runs the read-back of each revision after its views are built, and writes its
reports to ``build/readback/base/`` and ``build/readback/revb/`` (``pins.log``, ``timing.log``,
and the port slack of each session). With ``make -j3``, building and reading back the views of
both revisions took 3 minutes 45 seconds. You can run it on views that are already built with

::

   make -C flow/views readback REVISION=revb FROM=$PWD/build/revb \
     OUT=$PWD/build/views/revb CONFIG=$PWD/signoff/etching_acd_revb.toml

and ``REVISION=base FROM=$PWD/build/flow OUT=$PWD/build/views/base
CONFIG=$PWD/signoff/etching_acd.toml`` for the base revision.

The figures in this section are from run readback-1, which built the views of both revisions
from the final databases of runs route-11 and revb-4 and read them back.

What was run and what was not
-----------------------------

Both revisions pass sign-off and its release bars (run signoff-8, one ``make signoff`` on a
clean checkout of commit 0285795), and the views of both come from those databases (run
views-2). Run on each revision: the sign-off command in both
modes at slow, typical and fast (timing, electrical rules, clocks, DRC, LVS, equivalence,
routing, antennas, IR drop, power, gate simulation, coverage and mutants), and the own checks
on its database (floorplan, clock insertion and skew, scan shift through every chain, and
revision B's budgets). The four-state reset check runs on the RTL of each release.

Not run, or run only in part, as the sign-off command reports:

* The equivalence of 34 of 21,879 compare points rests on 20,000 random cycles, not a proof,
  and equivalence is shown only with ``scan_en`` and ``test_mode`` at 0.
* DRC ran without the deck's density rules and, in the release runs, without the kit's extra
  rules. The SRAMs are the kit's black boxes in DRC and LVS.
* Power leaves out glitches, IR drop is static with ideal supplies on the TopMetal1 pins, and
  neither was run at the slow or fast corner.
* The Liberty models were read back by a top made of the block alone (run readback-1). No top
  was placed or routed against the LEF abstract, and the receiver's flat timing with the netlist
  and SPEF was not run here.

Margins to note: the sample inputs hold by +0.065 ns at fast in both revisions, by sign-off and
by the port timing with sign-off's cell Liberty (run ports-2), so the top's sample path needs no
less delay than the budget assumes.
