Run synth-1: trial synthesis and the number of trellis states
=============================================================

Commit b7c14d4, ``make -C flow synth PARAMETERS=NUM_STATES=N`` for N of 4, 8 and 16, one
Yosys job each, slow-corner Liberty, 8.51 ns.

The specification estimated about 32,000 cells at 8 states and allowed 4 to 16 states, to be set to the
value that brings the count nearest 32,000. Logic cells are every cell of the synthesized
netlist but buffers and ties, as the sign-off size check counts them.

.. list-table:: Cells by number of states
   :header-rows: 1

   * - ``NUM_STATES``
     - Logic cells
     - All cells
     - Flip-flops
     - Time
   * - 4
     - 51,641
     - 107,708
     - 6,286
     - 59 s
   * - 8
     - 57,430
     - 119,953
     - 6,690
     - 63 s
   * - 16
     - 68,666
     - 142,286
     - 7,134
     - 89 s

Every size is above the estimate, so 4 states is nearest and ``NUM_STATES`` is 4 in
``rtl/etching_acd.sv``. The 56,000 buffers and ties come from ABC and are removed at the
floorplan stage. The largest units are the two trackers (about 13,600 cells each in the unit's
own synthesis, against 8,500 planned) and the joint detector (6,700 at 4 states, 10,900 at 8,
17,800 at 16). Flip-flops drive the area: with their scan twins they take about 64 um2 each,
close to half of the standard-cell area. The size limit of the sign-off configuration (1.5
times 64,000) holds at every size.

The first outline was sized for 660,000 um2 of cells. The first placement of this
netlist measured 887,000 um2, so the trial outline is derived from the measured area with the
specification's own formula (see the placement record).
