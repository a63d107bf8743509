Release 1.1
===========

Release 1.1 changes one thing that you can see at the ports: bits 15 and 14 of every decision
word are the desired and neighbor lock flags that the word's own step sampled in its epoch
cycle (*Ports and registers*, section *Decision output*), and the ``ID`` register's revision
field reads 0x02. Release 1.0 sent the flags of the cycle in which the word was produced. Both
revisions, the base and revision B, are delivered in release 1.1, and release 1.0 of both stays
buildable.

The change came after netlist freeze, so it is made the way late changes are. The frozen RTL,
flow scripts and constraints of release 1.0 stay as they are, and ``make signoff`` still
rebuilds and signs off release 1.0 of both revisions. Release 1.1 of each revision is an ECO on
that revision's released final database.

Design change
-------------

The joint detector registers the desired tracker's lock flag beside the neighbor's, and a step
samples both in its epoch cycle. The two samples join the step record, are written into bits
33 and 32 of the survivor word, which were 0, and are read back by the traceback with the
step's decisions. Every word of the step, extra words included, leaves with them, and the output
formatter takes them in place of the trackers' live flags. *Joint detector*, sections *Neighbor
lock*, *Survivor store* and *Traceback*, describe it.

This adds 25 registers to the detector, all on its own gated clock: the desired flag's register,
two step and two record registers, the two new capture registers of the survivor store's read
data, the two flags of each of the 8 buffer entries, and the two word outputs. The formatter's
output FIFO, output register and MISR take bits 15 and 14 from the new word outputs, and the
register block's read data of ``ID`` change in bits 9 and 8.

Sources
-------

The changes are three patches in ``eco/wordflags/``, which make applies to a copy of the frozen
sources in ``build/wordflags/src``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``rtl.patch``
     - ``joint_detector``, ``traceback``, ``output_formatter``, ``reg_block`` and the top
   * - ``model.patch``
     - the reference model and the unit tests of the detector and the formatter
   * - ``bench.patch``
     - the testbench and its design description, which read the 1.1 cases

The model of release 1.1 writes its cases into ``tests/cases/wordflags/`` (``make
wordflags-model``). The bench of release 1.1 reads them there, since the bench runs from the
project's root.

ECO
---

``make wordflags`` runs ``eco/wordflags/eco.tcl`` on each revision's released final database
(``build/flow/final.odb`` and ``build/revb/final.odb``) into ``build/wordflags/base`` and
``build/wordflags/revb``. The patched copy is first synthesized by the flow's own synthesis
stage into ``build/wordflags/synth/synth.v``, which is then the netlist that sign-off's
equivalence check compares against. The script does the following:

#. Writes the released database's netlist and cell places, and runs
   ``eco/wordflags/cone_patch.py`` on them and on the new netlist. The patch matches registers
   by name and gives every net of both netlists a signature from 256 random patterns over
   shared sources (register outputs, ports and macro outputs). A kept register or macro input
   whose signature differs is changed. Each changed input is copied from the new netlist, gate
   by gate, back to registers, macros, ports and tie cells, or to a net of the layout that a SAT
   proof (Z3 on the miter of both cones over the shared sources) finds equal to the new net, or
   to its complement, which a new inverter then takes. Equal signatures only pick the
   candidates of a proof, at most 12 a net, since random patterns cannot tell a rare function,
   such as an address decode, from another one or from a constant (run wordflags-1, where reuse
   on signatures alone failed gate simulation). A refuted or undecided proof leaves the net to
   be copied. Synthesis buffers are left to the repair.
#. Takes each signal of the layout, the scan enable of the new registers included, from the
   nearest of its buffered copies that drives fewer than 7 loads. Where every copy is full, a
   new buffer on the copy with the most room takes the new loads, and where that copy has no
   room for the buffer, also the copy's load nearest to them, so that no net exceeds the
   fanout limit of 8.
#. Creates the new registers as scan flip-flops of drive 2, whose output limit of 0.6 pF allows
   for the wire from their clock leaf to their loads. Each joins the clock leaf of its own gated
   clock nearest to its data that still drives fewer than 8 sinks, and enters the scan chain of
   the same clock ahead of the nearest flip-flop. The updated chain list is written to
   ``reports/scan_chains.txt``. Constant inputs get tie cells of their own, at most four pins a
   tie.
#. Removes the logic that no longer has loads, back to registers.
#. Places every new cell in free sites near the cells it connects to, taking the fill from under
   it, and repairs slew, capacitance, fanout and hold on the released database's extracted
   parasitics, with the test enables free.
#. Unroutes every touched net, routes them again incrementally, repairs antennas and fills the
   freed sites.
#. Runs two repair rounds on the extracted database, as the flow's own ECO stage does, from a
   copy of the flow's round script (``flow/etching_acd/eco.tcl``, an input of release 1.0 that
   stays as it is) with ``eco/wordflags/round.patch`` applied. The patch mends the round's
   split of a driver over the fanout limit, whose average of the loads' places stopped with a
   Tcl error whenever the half to move held more than one load (run wordflags-4); release 1.0
   never reached it. It also gives the rounds the edit's own antenna diodes in place of the
   router's repair, which crashed on an edited database (Signal 11 in
   ``RepairAntennas::setDiodeLoc``, run wordflags-5).
#. Writes the final database, DEF, netlist, GDS, picture and extraction.

No clock cell is added, moved or resized. The script fails if one is, and so does the
``[frozen]`` check.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Start of ``[frozen]``
     - Kept
   * - ``signoff/etching_acd_wordflags.toml``
     - ``build/flow/final.odb``
     - clock tree, outline, pins
   * - ``signoff/etching_acd_revb_wordflags.toml``
     - ``build/revb/final.odb``
     - clock tree, outline, pins and the decision pins' order on the south edge

Both include the locked limits, list the 25 new registers under ``except``, check equivalence
against the patched copy's synthesis and its RTL against the patched sources, and hold the
cells added and moved to 2% of the released database's placed cells (the goal
``wordflags_disturbed_pct``, with revision B's formula). Revision B's configuration keeps its
own modes, so its sample inputs are held to 4.70 ns and its decision ports to 4.25 ns, as
``scripts/check_revb_budgets.py`` checks on its 1.1 database.

``make signoff`` builds and signs off all four configurations, release 1.0 and 1.1 of both
revisions, with the own checks on each. On a 1.1 database the scan shift reads the chain list
that its ECO wrote, and is seen failing with the released list. The four-state check runs on the
patched copy's RTL.

Status
------

In the closing runs (runs signoff-10 and signoff-11) release 1.1 of both revisions passed
sign-off, every own check and the release bars, and signoff-11 rebuilt both databases from
empty with the bytes of signoff-10. The ECO added 222 cells and removed 65 on each revision (0.317%
and 0.316% by the sign-off command's goal, against 2%), with setup at slow +0.309 ns on the
base revision and +0.285 ns on revision B, and hold +0.065 ns at fast on both. Utilization is
56.98% on the base revision and 56.9998% on revision B, inside the floorplan check's range of
55 to 57% by 0.02 points and by 4 um2. The views of release 1.1 were built and read back.
