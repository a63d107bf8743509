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
from copies of release 1.1's scripts with ``eco/replaywords/scripts.patch`` applied. The patch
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

Since no register is added, the scan chains stay as release 1.1's ECO wrote them.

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

The patched copy passes its bench, coverage, mutants and control unit tests, and
``replay_words`` and ``replay_rewrite`` fail on the RTL of release 1.1 (run replaywords-1). The
ECO and the sign-off of both configurations have not yet run to their end, so release 1.2 is
not signed off.
