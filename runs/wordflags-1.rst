Run wordflags-1: the release 1.1 ECO on the base revision's released database
=============================================================================

``make build/wordflags/base/stamps/eco.done`` in the working tree just before commit 61f59ed,
OpenROAD at 8 threads, on the final database of run route-11, beside other runs. Commit 61f59ed
adds to the edit step a second repair pass after the settling and a refresh of the legalizer
before the fill; the committed edit step was run once more up to its routed database in the
same way and passed (0 router markers, 0 antenna violations). The patched copy's synthesis gave
56,183 logic cells and 6,390 flip-flops, 25 more than release 1.0. The ECO took 2,822 s: edit
and route 20 min, the two extraction rounds and the final stage the rest.

What the patch found
--------------------

.. code-block:: text

   cone_patch: registers: 6365 in both, 25 new, 0 only in the layout
   cone_patch: changed register and macro inputs: 72
   cone_patch: 28 connections moved to a nearer equal net
   cone_patch: 25 new registers, 72 inputs rewired, 75 logic cells, 7 tie cells
   FLOW wordflags removed 89 cells without loads

The 72 changed inputs are the D pins of the output FIFO's 64 store registers of bits 15 and 14,
of ``dec_data[15:14]``, of MISR bits 14 and 15 and of ``u_cdc_bridge.reply_rdata[9:8]`` (the
``ID`` revision), and the survivor macro's ``A_DIN[1:0]``. The 89 removed cells are the buffer
trees that carried the live lock flags to the formatter and the ties of the survivor bits.
Before the edit the same patch, run on release 1.0's own synthesis against this database, found
0 changed inputs among the 6,365 registers, the macros and the clock gates.

Failures on the way
-------------------

* The first edit stopped with no free place for ``u_detector.desired_locked``: the settling
  searched rows by their exact lower edge and the target was not on one. Targets are now
  snapped to the row grid.
* The router's antenna repair crashed twice (Signal 11 in ``RepairAntennas::setDiodeLoc``),
  after the settling had destroyed fill that the legalizer still held. The legalizer is now
  refreshed after each settling, and the edit places its own diode beside each violating gate.
* With each new register between its clock leaf and its data, the clock leaf of
  ``desired_locked`` broke the antenna rule. New registers now sit among their leaf's sinks.

Before and after
----------------

The flow's own extraction, slow and fast corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (route-11)
     - After the edit
     - After round 1
     - Final
   * - Setup, slow (ns)
     - +0.282
     - +0.131
     - +0.130
     - +0.130
   * - Hold, fast (ns)
     - +0.050
     - +0.044
     - +0.050
     - +0.050
   * - Slew, capacitance, fanout misses
     - 0
     - 0, 1, 0
     - 0
     - 0
   * - SRAM outputs within 10% of their limit
     - 0
     - 1
     - 1
     - 0
   * - Nets rerouted
     - -
     - 248
     - 14
     - 2

The capacitance miss was ``desired_locked``'s output, 0.33 pF against 0.30 pF, which round 1
repaired. The setup path at slow after the edit is an AHB read into ``reply_rdata[1]``, whose
decode nets took loads of the new ``ID`` logic.

.. code-block:: text

   wordflags base final: wordflags added                        155
   wordflags base final: wordflags removed                      89
   wordflags base final: wordflags moved                        0
   wordflags base final: wordflags clock_cells_changed          0
   wordflags base final: wordflags disturbed_pct                0.225
   wordflags base final: checks after final: 0 failed

Sign-off of this database
-------------------------

``signoff run signoff/etching_acd_wordflags.toml`` on this database, stopped once its gate
simulation had failed: the bench passed on the patched copy's synthesis and failed every run on
the final netlist, from every start.

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed, 444 s
           fail final/test=workload: ... word 80 is 0x0f00, expected 0x8f00
           fail final/test=ahb: ... after reset: register 0x048 reads 0x00410000, reset value 0x00410200

The patch had reused inner nets of the layout whose signature equalled that of a net of the new
netlist. An address decode is 1 in about one pattern in a thousand, so 256 patterns cannot tell
it from another decode or from a constant. The copy of ``reply_rdata[9]``'s input tied two gate
inputs whose signature was all zeros, and the paths of bits 15 and 14
failed the same way. The same patch
run on the ECO's own result found it equal to the new netlist, which shows the weakness and not
a fault of the edit. Commit 8afb1a2 copies the changed inputs back to registers, macros, ports
and tie cells, reusing only buffered copies of those: 413 logic cells and 6 ties instead of 75
and 7, with the same 72 changed inputs found from 1,024 patterns.
