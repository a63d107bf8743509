Run signoff-1: the whole sign-off command on the first routed pass
==================================================================

``signoff run signoff/etching_acd.toml -v`` on the final database of run route-3, both modes
(``func`` and ``shift``) at every corner. The verdict was SIGNOFF FAIL. The DRC decks took
1,434 s.

Passed (25 checks): lock, design, placement, bench, structure, grid, size, crossings,
parasitics, corners, equiv, constrained, sdc, exceptions, mutants, coverage (99.1% of lines and
98.6% of branches), macros, gatesim (24 of 24), power, routing, ir, rtl, lvs, drc and goals.

Failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Items passed
     - Cause
   * - antenna
     - 0 of 1
     - the one antenna violation left by the detailed-route stage
   * - electrical
     - 7 of 19
     - 12 items failed; their names were not kept
   * - slack
     - 32 of 42
     - hold items, as in the final stage's extracted timing of run route-3
   * - clocks
     - 14 of 16
     - 2 items failed on the tree of run cts-1; their names were not kept
   * - record
     - 0 of 1
     - no ``runs/signoff.csv`` yet; it is written by a run with ``--record``

Not applicable: frozen, rebuilt, levels and faults. The item-by-item figures of this run were not
kept; the figures in ``signoff/pending`` come from run signoff-3 on the outline at RTL freeze.
