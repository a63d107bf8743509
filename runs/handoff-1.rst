Runs gds-1, ports-2 and readback-1: the hand-off of release 1.0 reviewed
========================================================================

Three findings of the review of release 1.0 (*Design review*, HR-1 to HR-3), each run on the
databases of runs route-11 and revb-4.

GDS dates (run gds-1)
---------------------

A record dump of route-10's GDS against route-11's, of 76,135,588 bytes each, differs in 1
BGNLIB and 497 BGNSTR records, one for each structure, and in nothing else:

.. code-block:: text

   < 6 BGNLIB (2026, 12, 23, 7, 50, 24, 2026, 12, 23, 7, 50, 24)
   > 6 BGNLIB (2026, 12, 23, 10, 58, 55, 2026, 12, 23, 10, 58, 55)
   < 62 BGNSTR (2026, 12, 23, 7, 50, 24, ...)
   > 62 BGNSTR (2026, 12, 23, 10, 58, 55, ...)

KLayout writes the time of writing there unless told not to. With ``gds2_write_timestamps``
off in ``flow/lib/stream.py`` (commit 45d108b), two streams of each database, one from this
checkout and one from a ``git archive`` at another path with another work folder, gave the same
bytes (sha256 ``3aaa7c7d...1128`` for the base, ``3b40c43b...9ca5`` for revision B), and KLayout's
own comparison found the new file the same layout as route-11's. The final stage rerun with the
change gave the same database, DEF, pictures and reports. The SPEF files still differ in
OpenROAD's ``*DATE`` line, which was not changed.

Port timing against sign-off (run ports-2)
------------------------------------------

The port timing script read the cells' Liberty from the kit (release 0.1.4), and sign-off from
the flow platform (release 0.1.3, as its ``sta.tcl`` in each ``timing/func/CORNER/`` folder
shows). Release 0.1.4 gives each input pin a capacitance range, for example ``sg13g2_buf_16``
pin ``A`` at fast 16.8 to 20.1 fF where 0.1.3 has 18.6 fF, and the timer loads early paths with
the low end and late paths with the high end. The first line that differs in the two path
reports is ``clk (in)``: 28.6 fF early and 31.9 fF late in the script, 30.4 fF for both in
sign-off. An input check sets an early path against a late one, so it loses on both sides, and
the shifted arrivals also move the reference register that the SDC helper picks (at fast
``u_detector.u_branch_metric.distance[94]`` where sign-off picks
``u_sample_buffer.u_replay.ending``). The script with the platform's copy reproduced sign-off's
figures and reference registers at all six corner and revision pairs, and so did the kit's copy
with its ranges set to nominal.

``make ports`` (``CELLS=signoff``) then gave, in ns:

.. list-table:: Port timing with sign-off's cell Liberty, slow / typical / fast
   :header-rows: 1

   * - Paths
     - Base
     - Revision B
   * - samples setup
     - +3.210 / +3.849 / +4.198
     - +1.910 / +2.549 / +2.898
   * - samples hold
     - +0.282 / +0.155 / +0.065
     - +0.283 / +0.155 / +0.065
   * - decisions setup
     - +4.161 / +4.437 / +4.587
     - +3.098 / +3.464 / +3.661
   * - decisions hold
     - +0.343 / +0.194 / +0.113
     - +0.480 / +0.269 / +0.157
   * - ``dec_ready`` setup
     - +0.544 / +2.278 / +3.243
     - +0.286 / +1.709 / +2.518
   * - ``dec_ready`` hold
     - +1.154 / +0.675 / +0.397
     - +0.963 / +0.564 / +0.329

Every input figure is higher than the figure of run ports-1, so no decision of release 1.0
rested on a figure better than sign-off's. Revision B's ECO still sizes on the kit's copy:
rerun up to its sizing with the platform's copy, it would size 95 cells instead of 96 and grow 8
cells instead of 14 in its second pass, and its released sizing reads +0.201 ns at its own
estimate against +0.217 ns. Not run: a revision B ECO on the platform's copy.

Views read back (run readback-1)
--------------------------------

``make -j3 views REVISIONS="base revb"`` at commit f601e1c with the read-back of the working
tree (then committed as acb46b1), 3 min 45 s, rebuilding no flow stage. The read-back found one
fault of the views: the Liberty models declared ``VDD`` and ``VSS`` as signal inputs, where the
LEF has them as supply pins. They are ``pg_pin`` groups now, and the models read the platform's
cell Liberty. With those, the read-back passed on both revisions and each of its bad inputs
failed (5 on the base, 6 on revision B). Its figures are in *Integration notes*, section
*Hand-off views*. In short: without derates the model and the flat timing agree within -0.042
and +0.043 ns at every port; with 5% derates the model reads the ``clk`` inputs better by up to
0.344 / 0.214 / 0.142 ns at slow / typical / fast, because its constraints carry no derate, and
the sample inputs hold by +0.282 / +0.155 / +0.065 ns by sign-off against +0.540 / +0.319 /
+0.177 ns by the model alone.

Not run: a top placed or routed against the LEF abstract, and the read-back of the release 1.1
views, which the closing run builds.
