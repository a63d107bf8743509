Revision B
==========

Revision B of the receiver's floorplan moves the frame synchronizer below Etching-ACD. The block
follows it with an ECO on the routed database of the base revision: ``dec_valid``,
``dec_data[15:0]`` and ``dec_ready`` move from the east edge to the south edge of the south-east
corner, and every other pin keeps its edge, place and shape. The RTL, the outline, the
utilization, the clock tree and the locked limits stay as they are, and the ECO netlist is proved
equivalent to the frozen RTL. Only the sample and decision budgets change.

.. list-table:: Port budgets of revision B (``func``)
   :header-rows: 1

   * - Ports
     - Base revision
     - Revision B
   * - ``sample_valid``, ``sample_data``
     - input 3.40 ns
     - input 4.70 ns
   * - ``dec_valid``, ``dec_data``
     - output 3.40 ns
     - output 4.25 ns
   * - ``dec_ready``
     - input 3.40 ns
     - input 4.25 ns
   * - every other port, both modes
     - as in *Ports and registers*, section *Ports*
     - unchanged

``dec_ready`` takes the decision interface's budget because it comes from the same frame
synchronizer over the same distance, and the block uses it live (*Etching-ACD specification*,
section *Timing budgets*). Minimum delays stay at 0 ns, and the ``shift`` constraints do not
change. Revision B's constraints are ``eco/revb/func.sdc`` and ``eco/revb/shift.sdc``. The
functional file differs from the base revision's only in these three budgets.

The locked limits hold every decision and sample port to at least 3.40 ns, and they bind first
in the sign-off command, so ``scripts/check_revb_budgets.py`` holds revision B's functional SDC
to exactly 4.70 ns on the 33 sample inputs and 4.25 ns on the 17 decision outputs and on
``dec_ready``. It reads the SDC into OpenROAD on a database of the block and checks the delays
that the timer writes back. Run on the base revision's SDC, it must fail.

ECO plan
--------

Pin order
~~~~~~~~~

The frame synchronizer takes the decision pins in this order from west to east: ``dec_ready``,
``dec_valid``, then ``dec_data[15]`` down to ``dec_data[0]``. Each pin is a 0.20 x 0.72 um
Metal4 rectangle at the die's south edge, as on the north edge. The pins stand four Metal4
tracks (1.92 um) apart, and the group ends 70 tracks (33.60 um) inside the core's east edge,
under the decision registers. The 18 pins therefore span x 2,064.00 to 2,096.64 um of the die.

The group lies between two TopMetal1 straps of the grid, ``VSS`` at x 2,050.54 to 2,052.74 um
and ``VDD`` at x 2,099.74 to 2,101.94 um. Each strap's via stack down to the Metal1 rails puts a
Metal4 pad across the tracks under it in every row, so a pin under a strap could not be reached
from inside. A group ending 42 tracks in, as first planned, put ``dec_data[5]`` at x 2,100.48 um
under the ``VDD`` strap.

The pin centres are in ``eco/revb/pin_order.txt``. ``eco/revb/pin_order.tcl`` writes that file
from the final database of the base revision. It stops if a pin leaves the south-east corner or
the Metal4 track grid, or if a pin's column (its width plus the Metal4 spacing on each side)
meets a TopMetal1 strap. Run it as follows, with ``ODB`` pointing at another database if
needed. ``EAST_TRACKS=42`` places the group as first planned and must stop on ``dec_data[5]``.

.. code-block:: text

   openroad -exit -no_splash eco/revb/pin_order.tcl

Timing of the base revision at the revision B budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, and the sign-off command's SDC
helper refers each budget to a register clocked near that mean. That register depends on what
the session holds when the SDC is read. With the slow and fast corners loaded in one session it
is another register than with one corner, and it moves again if the parasitics are read after
the SDC. The sign-off command reads the parasitics first and times one corner a session, so
every figure here was measured that way, as ``eco/revb/port_timing.tcl`` does.

.. list-table:: Base revision at the revision B budgets, worst slack in ns (run revb-1)
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, fast
     - Failing endpoints, slow
   * - samples (33 endpoints)
     - +1.866
     - +0.077
     - 0
   * - decision outputs (17)
     - +3.239
     - +0.159
     - 0
   * - ``dec_ready`` (80)
     - -0.135
     - +0.235
     - 2

These are the sign-off command's own figures on the base database with ``eco/revb/func.sdc``.
The flow's extraction reads ``dec_ready`` at -0.295 ns (5 endpoints).

Samples at 4.70 ns stay on the west edge, and nothing on their paths moves. The budget for the
input buffering and the first register is 8.51 - 4.70 - 0.26 = 3.55 ns, and the base already
meets it.

Decisions at 4.25 ns leave from the south edge. The budget for clock to output and wire is
8.51 - 4.25 - 0.26 = 4.00 ns. The pin move lengthens the wire from ``dec_valid``'s register to
its port buffer from about 160 um to 530 um, which costs about 0.2 ns of the 3.2 ns margin.

``dec_ready`` already misses 4.25 ns in the base revision. Its binding endpoints are the enables
of the 48 clock gates of the output FIFO. A clock gate takes the clock before the tree that it
gates, about 0.80 ns ahead of the mean arrival at slow, and needs 0.30 ns of setup, so the logic
from the pin to a gate enable has 8.51 - 4.25 - 0.26 - 0.80 - 0.30 = 2.90 ns. On the south edge
the input buffer, an ``sg13g2_buf_1``, drives about 540 um of wire (about 90 fF) to the first gate,
and the paths behind it pass three ``sg13g2_buf_1`` in a row. With the pins and buffers moved
and nothing else changed, the placement estimate gives -1.210 ns at 65 of the 80 endpoints. On
these paths the estimate reads about 0.35 ns worse than the extraction.

Hold of the decision outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold at fast, with 0 ns minimum delay, must cover the reference register's early arrival plus
0.05 ns of uncertainty. The pin move brings most data registers closer to their port buffer (13
of 16 in the base of run revb-1), which shortens their output paths. The wire is a small part of
these paths, which are clock to output and the port buffer, so hold changes by a few ps only.
Run revb-1 measured +0.159 ns in the base and +0.154 ns in revision B.

Repair of the ``dec_ready`` fan-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO sizes the combinational cells on the ``dec_ready`` paths. ``port_timing.tcl`` takes the
database with the pins and port buffers moved, in a session with the slow corner alone and the
flow's placement estimate, and grows every cell on a ``dec_ready`` path below 0 ns by one drive
step. It repeats this while the worst slack gains at least 10 ps, for at most four passes, and
takes back a pass that makes it worse, because a larger input loads the gate before it. Flops,
clock gates and clock buffers are never sized. The placement estimate reads these paths about
0.35 ns worse than the extraction, which leaves that much margin for the routed result. The ECO
then judges the routed database by a fresh extraction, one corner a session.

In run revb-1 one pass grew 77 cells, the input buffer to ``sg13g2_buf_2`` among them, and
``dec_ready`` gained about 0.5 ns at slow in the sign-off command's figures. The equivalence
check proves the sized netlist equal to the synthesized one. If a later base leaves ``dec_ready`` below 0 ns after the
repair, the miss goes to the pending list with its figure, and the budget is not eased.

No register is cloned. The outputs keep about 3 ns of setup slack at slow with the pins moved,
and ``dec_ready`` cannot be helped by a register either, because the block uses it live (DR-05).
With no new flop, no clock leaf gains a sink and the scan chains stay as stitched, so
``scripts/scan_shift.py`` runs on revision B with the base revision's chain list.

Steps of the ECO
~~~~~~~~~~~~~~~~

``make revb`` runs ``eco/revb/eco.tcl`` on a copy of ``build/flow/final.odb`` in ``build/revb/``,
again only when the content of its inputs changes. The script does the following:

#. Start the incremental global route from the base database.
#. Place the 18 pins from the pin order file, which removes their east-edge shapes.
#. Move each port buffer into the first row beside its pin. Remove the antenna diodes on the
   nets of the moved buffers (``ANTENNA_230`` to ``ANTENNA_232`` in the base of run revb-1),
   whose old routes go.
#. Size the ``dec_ready`` fan-out as above.
#. Give each moved and grown cell the nearest place where only fill lies, in its own row where
   the fill beside it gives room. Only the fill under these cells is removed.
#. Legalize the moved and grown cells alone, with every other cell locked.
#. Unroute every net on a moved or grown cell, route them again globally and in detail, and
   check antennas. Where a gate still breaks the rule, free the fill for a diode beside it,
   repair with every other cell locked and route again, for at most three rounds. New diodes
   are named ``REVB_ANTENNA_1`` and on, because the repair would reuse the removed ones' names.
#. Fill the freed sites alone (``REVB_FILL_`` cells) and connect the new cells to the rails.
#. Write ``final.odb``, ``final.def``, ``final.v`` and ``final.gds``, extract ``final.spef``,
   ``final.slow.spef`` and ``final.fast.spef`` in a session of its own, and time the ports of
   both revisions one corner a session into ``build/revb/reports/port_timing_*.txt``.

The script fails if a clock cell (a driver of a clock net) is added, moved or resized, and it
ends with the flow's stage checks.

Disturbance and the frozen table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``build/revb/reports/eco_changes.txt`` counts the cells added, moved and removed against the
base revision's instances that are not fill, and lists them. Resized cells, removed and added
fill and the rerouted nets are counted beside them. At most 2% of the instances may be added or
moved, which is about 1,380 cells.

The ``[frozen]`` table of ``signoff/etching_acd_revb.toml`` compares the logic, the clock tree,
the outline and the pins with the base revision's final database, and its ``except`` list names
only the 18 decision pins. It does not keep the placement: the cells that the ECO moves are
named in the ECO's report and depend on the base's cell names, which change with every new
base, so a list of them would fail on a clean rebuild. The sign-off command still counts the
added, removed, resized and moved cells as figures of the frozen check, and the goal below holds
them to the limit. In the closing runs (revb-3 in run signoff-7, and revb-4 in run signoff-8) the frozen check
passed its five items. The goal ``revb_disturbed_pct`` holds the cells added and moved to 2% of the base's
placed cells.

Result
~~~~~~

On the base of run route-10 the ECO (run revb-3) moved the 18 decision pins and their 18 port
buffers, moved 57 cells in all, added 1 antenna diode, sized 96 cells and rerouted 206 nets:
0.084% of the base's 69,034 instances. No clock cell changed. The flow's port timing on
revision B, at slow and fast: samples +1.858 and +0.038 ns (setup, hold), decisions +3.100 and
+0.152 ns, ``dec_ready`` +0.160 and +0.298 ns. Its sign-off is run signoff-7
(``runs/signoff-7.rst``). The closing run in one invocation, on the base of run route-11, gave
the same ECO and figures (run revb-4, sign-off in run signoff-8, ``runs/signoff-8.rst``).
