Run wordflags-5: the release 1.1 ECO with proven reuse, on both revisions, ahead of the closing run
===================================================================================================

Work runs in a checkout whose ``build/`` began empty: ``make final revb wordflags-synth`` rebuilt
release 1.0 of both revisions (flow stages 48 s to 2,211 s, as in run route-12), then ``make
build/wordflags/REVISION/stamps/eco.done`` ran the release 1.1 ECO on each, OpenROAD at 8
threads, beside the closing run signoff-10. Four findings came out of it, each mended before the
closing run's release 1.1 steps began (``runs/signoff-10.rst``).

The patch with proven reuse
---------------------------

Commit ed6d316 lets the patch reuse a layout net that a SAT proof finds equal to the new net, or
to its complement. On the netlists of synthesis and of the clock tree stage, then of both final
databases, the patch gave:

.. code-block:: text

   cone_patch: reused 63 layout nets proved equal and 9 proved complementary; 1552 proofs refuted, 0 undecided
   cone_patch: 25 new registers, 72 inputs rewired, 151 logic cells, 6 tie cells

against 413 logic cells when only registers, macros, ports and their buffered copies were
reused (runs wordflags-2 and wordflags-3). The copy of the ``ID`` read multiplexer is gone: the
copy now reaches the old read data nets of bits 9 and 8 a few gates behind the changed inputs.
The edit removed 65 cells and placed 191 (444 and 218 in run wordflags-3). The verdicts of the
proofs were compared with exhaustive simulation wherever both cones together had at most 20
sources: 70 proofs of equality and 306 refutations, all confirmed (a scratch script that is not
part of the project; the larger cones were not checked that way). Sign-off's equivalence check
judges the whole edit.

Findings
--------

#. **Round copy through the build link.** The Makefile wrote the patched round script with
   ``patch -o build/wordflags/base/round.tcl``, and patch 2.8 refused the path:

   .. code-block:: text

      patch: **** Can't create file build/wordflags/base/round.tcl : Too many levels of symbolic links

   ``build/`` is a link. The copy is now written to standard output (commit 0fd6e7e). The
   closing run had already started with the old Makefile, so it was stopped and started again
   from an empty folder (``runs/signoff-10.rst``).

#. **The router's antenna repair crashed in round 1 of the base revision.** After the edit,
   round 1's own detailed route left 2 antenna violations, and ``repair_antennas`` stopped the
   round:

   .. code-block:: text

      [INFO GRT-0012] Found 2 antenna violations.
      Signal 11 received
       2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
       3# grt::RepairAntennas::setDiodeLoc(...)
      wordflags base: round1 exit 139

   The edit had met the same crash earlier and places its own diodes. ``eco/wordflags/round.patch``
   now gives the rounds the edit's diode loop (a diode in a free place beside each violating
   gate, at most three rounds, the legalizer brought up to date with every cell locked before
   the fill). The loop was run on this round's database with one violation written into its
   report and the detailed route left out: it placed the diode, connected it and filled the
   rows.

#. **A diode on a full net.** The edit's split buffers took copies with room for one load, and
   the edit's own antenna diode then gave ``net15076`` (``place15076/X``) nine loads, one over
   the limit:

   .. code-block:: text

      place15076/X                              8      9        (VIOLATED)

   A split buffer now leaves its copy room for two loads, moving one or two of the copy's loads
   nearest to the new ones onto the buffer where needed, and takes at most four new loads. In
   revision B, whose edit had the same miss, the patched round's fanout split took it
   (``eco split_buffers 1``), so the mended split ran once on a real database.

#. **A new register's output over its capacitance limit.** In revision B the rounds' repair
   stopped on RSZ-0074 both times, and the new register ``u_detector.desired_locked`` stayed at
   0.33 pF against the 0.30 pF of ``sg13g2_sdfrbpq_1``:

   .. code-block:: text

      u_detector.desired_locked$_DFF_PN0_/Q    0.30    0.33   -0.03 (VIOLATED)

   It sits among the sinks of its clock leaf and drives the loads from there. New registers are
   now ``sg13g2_sdfrbpq_2`` (0.6 pF), 9 um2 more each.

Figures of these runs
---------------------

Revision B, with the patch of commit 0fd6e7e (before findings 3 and 4 were mended), in the flow's
own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the edit
     - After round 1
     - Final
   * - Setup, slow (ns)
     - -0.946
     - +0.028
     - +0.192
   * - Hold, fast (ns)
     - -
     - +0.050
     - +0.050
   * - Capacitance, fanout misses
     - 1, 1
     - 1, 0
     - 1, 0
   * - Cells added, removed, moved, resized
     - -
     - -
     - 226, 65, 2, 4 (disturbance 0.330%)

The base revision's first attempt, with the patch of commit 0fd6e7e, read -0.830 ns after the
edit and crashed in round 1 as above. Its second attempt, with findings 2 and 3 mended but new
registers still of drive 1, read -0.953 ns after the edit and +0.152 ns after round 1, with no
antenna violation left by round 1's route, so the new diode loop did not run; it was stopped in
its final step once the closing run carried the same scripts with finding 4 mended. Sign-off of
the revision B database above, as a first reading of its configuration, is in
``runs/signoff-10.rst``.
