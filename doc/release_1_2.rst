Release 1.2
===========

Release 1.2 changes when a replay reads ``REPLAY_WORDS``. The start clear of a replay takes the
register, and the replay ends when the MISR has folded that many words, whatever is written to
the register while it runs (*Neighbor canceller and sample buffer*, section *Replay*). Release
1.1 compared its running fold count with the live register, so a write at or below the words
already folded let the replay run on until the 16-bit count wrapped. The ``ID`` register's
revision field reads 0x03. Both revisions are delivered in release 1.2, and releases 1.0 and
1.1 of both stay buildable.

Design change
-------------

The output formatter's 16-bit ``fold_count`` is loaded with ``REPLAY_WORDS`` in the clear that
arms the MISR and counts down by one at each fold. The fold at which it reads 1 is the last, so
``misr_stop`` compares the count with a constant in place of the register. No register is added,
and the register block changes only the constant of the ``ID`` revision.

Sources
-------

The changes are three patches in ``eco/replaywords/``, which make applies to a copy of release
1.1's patched sources in ``build/replaywords/src``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``rtl.patch``
     - ``output_formatter`` and ``reg_block``
   * - ``model.patch``
     - the formatter's reference model, the formatter's unit test (scenario ``replay_rewrite``)
       and the register unit test's ``ID``
   * - ``bench.patch``
     - the testbench, which adds the test ``replay_words``

The change leaves every case of release 1.1 as it was, so the bench of release 1.2 reads the
cases in ``tests/cases/wordflags/``. ``make replaywords-check-1.1`` builds the bench of release
1.2 with the RTL of release 1.1, where ``replay_words`` must fail, and with the patched copy,
where it must pass. CI runs it.

ECO
---

``make replaywords`` runs the ECO on each revision's release 1.1 final database
(``build/wordflags/base/final.odb`` and ``build/wordflags/revb/final.odb``) into
``build/replaywords/base`` and ``build/replaywords/revb``. It is release 1.1's ECO (*Release
1.1*, section *ECO*): the patched copy is synthesized by the flow's own synthesis stage into
``build/replaywords/synth/synth.v``, and the edit, the two repair rounds and the final stage run
from copies of release 1.1's scripts with ``eco/replaywords/scripts.patch`` applied, with an
area step and a clock gate step of its own before the final stage (below). Each step saves its database, and
``eco/replaywords/eco_steps.sh`` goes on from the first step whose script or inputs changed. The patch
gives the cells, nets, diodes and fill that the ECO adds names of their own, apart from those of
release 1.1, and changes the titles and labels of its log and report. It also changes three
things in the patch finder (``cone_patch.py``), because the change of the last-fold comparison
is true in none of release 1.1's random patterns (run replaywords-1):

* Half of its 1,024 patterns give each register bank or bus one value, often 0 to 3 or all
  ones, so that comparisons of whole words come true.
* Every kept register, clock gate and macro input in the combinational fan-out of a changed
  register is proved equal to its namesake in the new netlist (Z3), and rewired where the proof
  is refuted or undecided.
* A clock gate takes the new enable of the gate of the same name in the new netlist. In release
  1.2 this rewires the enables of the sample buffer's step and capture gates, which depend on
  ``misr_stop``.
* The clock stage splits a gate whose loads lie apart into copies with the same enable
  (``clock_gate_copy_N``), which the new netlist does not have. Each copy is matched to the one
  gate with a namesake whose enable it has, since synthesis gives each enable one gate, and takes
  that gate's new enable with it. A gate with neither a namesake nor a match must keep an enable
  whose signature a gate of the new netlist has, or the finder fails. In release 1.2 this
  rewires four copies of the step and capture gates, 50 inputs in all.

A signature match is not a proof. Three gates of the replay's address and length counters
(``_219676_``, ``clock_gate_copy_22`` and ``clock_gate_copy_23``, 25 registers), whose names the
new netlist lacks, kept release 1.1's enable that way: it differs from release 1.2's only in a
state where the fold count meets ``REPLAY_WORDS``, which no pattern made. A clock gate step,
``eco/replaywords/gates.tcl``, therefore runs on the area step's database before the final stage.
It runs the patch finder again, from ``gate_patch.py``, which ``eco/replaywords/gates.patch``
makes from the patched ``cone_patch.py``: each gate of the layout is matched to the gate of the
new netlist that clocks the same registers, its enable is proved equal to that gate's (Z3) or
else rewired to it, and the finder fails if the registers of one gate are clocked by several
gates of the new netlist or by none. The step places the new cells with the area step's cells
locked, routes the touched nets again, places antenna diodes as the area step does and fills
the rows. It repairs nothing, and fails on its own extraction as the area step does (below), or
if the scan chain list changes. The edit keeps its signature match, so that its saved database
and every step after it stay as they were.

Since no register is added, the scan chains stay as release 1.1's ECO wrote them.

The edit and its repair rounds add about 700 um2 of cells, which left both revisions over the
floorplan check's 57.0% (57.01% and 57.04%, run replaywords-2). A step of its own,
``eco/replaywords/area.tcl``, runs between the repair rounds and the final step. Where the
database lies above 56.9%, it takes combinational cells one drive strength down, largest saving
first, until it is back at 56.9%:

* no clock cell, cell on a clock net or driver of an SRAM input changes;
* the cell's output keeps at least 2 ns of setup slack in the function mode, before and after
  the change, on the last round's extraction, and a cell with no constrained path in that mode
  is left alone;
* the drivers of its inputs have at least 2 ns of setup slack too, or no constrained path,
  since their nets are routed again and their loads change, and a cell on a net from an input
  port is left alone;
* with the test enables free, the output and the drivers of the inputs keep at least 0.15 ns of
  hold slack after the change, or the cell is given back;
* the output's slew stays under 1 ns at the slow corner, and a cell that drives a net over a
  slew, capacitance or fanout limit is given back.

A smaller cell keeps its origin, so it lies inside its old footprint and nothing moves. The nets
on the changed cells are routed again. For each gate that the antenna check then names, a diode
is placed in the nearest free place, as the repair rounds place theirs (beside the pin for an
SRAM input), for up to three rounds, since the router's own repair crashes on the edited
database; then the rows are filled. The step fails if its own extraction reads worst setup or hold
slack more than 5 ps below the last round's figure or 0.05 ns, whichever is lower (0.05 ns is
the margin under which a round repairs), since the nets routed again move their neighbors'
coupling by a few ps, or on any slew, capacitance or fanout miss, router marker or antenna
violation.

No clock cell is added, moved or resized. The script fails if one is, and so does the
``[frozen]`` check.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Start of ``[frozen]``
     - Kept
   * - ``signoff/etching_acd_replaywords.toml``
     - ``build/wordflags/base/final.odb``
     - clock tree, outline, pins
   * - ``signoff/etching_acd_revb_replaywords.toml``
     - ``build/wordflags/revb/final.odb``
     - clock tree, outline, pins and the decision pins' order on the south edge

Both include the locked limits, check equivalence against the patched copy's synthesis and its
RTL against the patched sources, and hold the cells added and moved to 2% of the release 1.1
database's placed cells (the goal ``replaywords_disturbed_pct``). Revision B's configuration
keeps its own modes and budgets, as ``scripts/check_revb_budgets.py`` checks on its 1.2
database. ``make signoff`` builds and signs off all six configurations, releases 1.0, 1.1 and
1.2 of both revisions, with the own checks on each.

Status
------

Release 1.2, at commit 7a2a4b5, passes sign-off on both revisions, with every own check, port
timing and the views' read-back (run replaywords-4), and one ``make signoff`` on a clean
checkout signs off all six configurations, with the release bars passing on each (run
signoff-12). The patched copy passes its bench, coverage, mutants and control unit tests, and
``replay_words`` and ``replay_rewrite`` fail on the RTL of release 1.1 (run replaywords-1).
