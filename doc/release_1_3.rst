Release 1.3
===========

Release 1.3 protects the gates of the SRAMs' nets from antenna damage. It is a layout ECO on
each revision's release 1.2 final database: it adds antenna diodes (``sg13g2_antennanp``)
beside SRAM input pins, routes those nets again and fills the rows. Logic, clock tree, placement of every released cell, outline and pins stay as
they were, and the RTL, its synthesis, the bench and the ``ID`` register's revision (0x03) are
release 1.2's. Both revisions are delivered in release 1.3, and releases 1.0, 1.1 and 1.2 of
both stay buildable as they were handed off.

The fault
---------

The technology LEF holds each gate's cumulative metal area to 200 times its gate area
(``ANTENNACUMAREARATIO``); a diffusion joined to the gate by a metal at or below the one being
etched protects it. The final GDS of release 1.0 of the base revision breaks that rule at three
SRAM inputs, each of which reaches its driver's diffusion only through Metal5, so that its
gate, counted with the SRAM's own metal inside the macro, carries the wire of Metal2 to Metal4
alone (the strict deck below, run diodes-1):

.. list-table::
   :header-rows: 1

   * - SRAM input
     - Net
     - Cumulative ratio at Metal4
   * - ``u_detector.u_survivor_low.u_macro/A_DIN[0]``
     - ``net15171``
     - 220.0
   * - ``u_canceller.u_delay.g_macro[0].u_sram.u_macro/A_DIN[23]``
     - ``net22152``
     - 208.7
   * - ``u_sample_buffer.g_bank[7].u_sram.u_macro/A_MEN``
     - ``net21908``
     - 206.0

The sign-off command's antenna check runs ``check_antennas``, which sees of an SRAM only what
its LEF states and counts none of the SRAM's own metal (it read 199.3, 187.9 and 189.8 for
these pins), and the kit's antenna deck takes a net as protected once any diffusion joins it
at any metal, so neither shows the fault. The GDS of release 1.0 of revision B and of release 1.1 of both
revisions hold the same three, and release 1.2's the first two at the same ratios; there bank 7's ``A_MEN`` lies on
another net, ``net22431`` (run diodes-1). Releases 1.0, 1.1 and 1.2 of both
revisions are handed off as they are, with the fault.

The check
---------

``scripts/strict_antenna.py`` writes a copy of the kit's antenna deck in which each metal
counts against the gates unless a diffusion of more than 0.16 um2 joins them by that metal and
those below it, and runs it on the whole GDS, with the SRAMs' own metal and gates. It fails on
any marker of rule Ant.b at or above a ratio of 200, and on any marker of the deck's other
rules; with ``--list-above 100`` it also lists every gate from half the limit with its ratio.
It fails when KLayout fails or does not finish in its time-out, or when the report is missing
or cannot be read. ``make strict-antenna-test`` (in CI) runs it on three small layouts that
the test draws: a gate of 0.5 um2 under 200 um2 of Metal2 whose diffusion joins only at Metal3,
which it must fail, and two that it must pass. ``make strict-antenna-NAME`` runs it on the
GDS of release 1.0, 1.1 or 1.2 (NAME ``base``, ``revb``, ``wordflags_base``,
``wordflags_revb``, ``replaywords_base`` or ``replaywords_revb``).

ECO
---

``make diodes`` runs the ECO on each revision's release 1.2 final database
(``build/replaywords/base/final.odb`` and ``build/replaywords/revb/final.odb``) into
``build/diodes/base`` and ``build/diodes/revb``, in two steps: ``eco/diodes/diodes.tcl``
places and routes the diodes, and ``eco/diodes/final.tcl`` counts the changes and writes the
final database, DEF, netlist, GDS, picture and extraction. It runs again only when the content
of its inputs changes.

The diodes step estimates the ratio that each gate of the SRAMs' nets sees in the GDS:

* at an SRAM input pin, the largest cumulative ratio that ``check_antennas -verbose`` reports
  for the pin on the routed wires at a metal where no diffusion joins it (where the report's
  limit is the plain 200, not the thousands that a joined diffusion allows), plus the SRAM's
  own ratio that its LEF gives for the pin (``ANTENNAMAXAREACAR``, up to 82 of the 200 on the
  address inputs of the two-port macros);
* at a gate that an SRAM output drives, the largest such ratio that ``check_antennas``
  reports for it.

A diode at every one of the 2,608 SRAM inputs and the 405 gates that SRAM outputs drive would
take 16,400 um2, where release 1.2 leaves about 2,900 um2 below the floorplan check's 57.0%, so
the step places diodes where the estimate shows a risk and the strict deck judges the result.
The estimates were checked against the strict deck on release 1.0's base database, where they
read 219.7, 208.3 and 205.7 for the three inputs that the deck measures at 220.0, 208.7 and 206.0
(run diodes-1).

Each SRAM input estimated at or above 100, half the limit, gets a diode in the nearest free
place where only fill lies, beside the pin on the macro's pin edge, unless the diode would take
its net's driver over the Liberty's fanout limit of 8 or the net is a clock net (the clock tree
is frozen). A gate that an SRAM output drives takes no diode, since the diode would load the
SRAM output, whose capacitance the release 1.0 ECO keeps within 10% of its limit;
``check_antennas`` sees all of such a gate's metal, and the SRAM's output joins its diffusion at
the pin's own Metal2, as its LEF states. A pin left without a diode stops the step if it is
estimated at or above 180, 90% of the limit, and is otherwise left as it is. The step
lists every candidate with its estimate and what it did in ``reports/diode_candidates.txt``.
The diodes' nets are routed again (incremental global route, then detailed route), and any gate
that ``check_antennas`` then names gets a diode too, for up to three rounds, as the release 1.1
ECO places them. The legalizer is brought up to date with every cell locked, and the step fails
if it moved a diode; then the freed sites are filled. The step fails on any router marker or
``check_antennas`` violation, and on its own extraction, in a session of its own, if the worst
setup or hold slack at either corner falls more than 5 ps below release 1.2's figure or 0.05
ns, whichever is lower, or on any slew, capacitance or fanout miss.

The final step fails if a cell of release 1.2 is removed, moved or resized, or an added cell
is anything but a diode or fill, or lies on a clock net. The scan chains are release 1.2's.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Start of ``[frozen]``
     - Kept
   * - ``signoff/etching_acd_diodes.toml``
     - ``build/replaywords/base/final.odb``
     - logic, clock tree, placement, outline, pins
   * - ``signoff/etching_acd_revb_diodes.toml``
     - ``build/replaywords/revb/final.odb``
     - logic, clock tree, placement, outline, pins and the decision pins' order on the south
       edge

Both include the locked limits, check equivalence against release 1.2's synthesis and its RTL
against release 1.2's patched sources, and hold the cells added and moved to 2% of the release
1.2 database's placed cells (the goal ``diodes_disturbed_pct``). ``make signoff-diodes-base``
and ``make signoff-diodes-revb`` run the sign-off command, then the own checks of release 1.2
on the new database, and the strict antenna deck on its GDS. ``make signoff`` builds and signs
off all eight configurations.

Status
------

Release 1.3 passes sign-off on both revisions, with every own check, the strict antenna deck
finding no violation in either GDS, and the release bars (run diodes-1). Its ECO added 41 diodes
on 31 nets of each revision and changed no other cell; sign-off reads setup +0.251 and +0.352 ns
at slow and hold +0.066 ns at fast, utilization 56.85%. Its port timing and hand-off views
are built, and the views are read back by a top (run diodes-1).
