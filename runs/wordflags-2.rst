Run wordflags-2: the release 1.1 ECO on the base revision, copying back to registers
====================================================================================

``make build/wordflags/base/stamps/eco.done`` at commit 8afb1a2, OpenROAD at 8 threads, on the
final database of run route-11, beside the closing run and at low priority. It took about 70
minutes. The patch found the same 72 changed inputs as in run wordflags-1, and copied them back
to registers, macros, ports and tie cells:

.. code-block:: text

   cone_patch: registers: 6365 in both, 25 new, 0 only in the layout
   cone_patch: changed register and macro inputs: 72
   cone_patch: 48 connections moved to a nearer equal net
   FLOW wordflags removed 218 cells without loads
   FLOW wordflags placed 444 new cells
   FLOW wordflags antenna round 1: 9 diodes
   FLOW wordflags antenna round 2: 1 diodes

The copy of the register block's read data for bits 9 and 8 (the ``ID`` revision) is a whole
read multiplexer of small cells, spread between the 64 registers it reads. The edit's repair
read its path at +0.174 ns on placement estimates, while the extraction after routing gave
-1.417 ns: the edit repairs on the released database's parasitics, which describe the old routes
of the nets that the copy loaded, so the repair saw too little load on ``reg_addr[4]`` and the
decode nets. The flow's first extraction round resized and buffered the path to +0.110 ns.

.. list-table:: The flow's own extraction
   :header-rows: 1

   * - Figure
     - Release 1.0 (route-11)
     - After the edit
     - After round 1
     - Final
   * - Setup, slow (ns)
     - +0.282
     - -1.417
     - +0.110
     - +0.110
   * - Hold, fast (ns)
     - +0.050
     - +0.045
     - +0.050
     - +0.052
   * - Slew, capacitance, fanout misses
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - Nets rerouted
     - -
     - 743
     - 37
     - -

.. code-block:: text

   wordflags base final: wordflags added                        525
   wordflags base final: wordflags removed                      218
   wordflags base final: wordflags moved                        4
   wordflags base final: wordflags resized                      4
   wordflags base final: wordflags disturbed_pct                0.766
   wordflags base final: checks after final: 0 failed

The 4 moved cells are cells of the released database that round 1 resized, which the legalizer
then moved. No clock cell changed.

An edit that leaves the touched nets out of the parasitics it reads, and so repairs them on
estimates, was tried up to its estimate (the AHB path then no longer led) and was not taken
further, since round 1 already repairs the path. This database was not signed off; the closing
run signs off its own copy.
