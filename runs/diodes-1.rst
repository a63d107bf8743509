Run diodes-1: antenna ratios with the SRAMs' own metal, and release 1.3's ECO
=============================================================================

Where does the final GDS break the technology LEF's antenna rule once the SRAMs' own metal and
gates count, and a diffusion protects a gate only from the metal that joins it? And does
release 1.3's ECO (``make diodes``, *Release 1.3*) remove every such fault?

A clean clone of 6487980 beside the locked limits, ``build/`` a link to a new, empty folder on
a new machine. ``make -j2 replaywords`` from 23:39 built the whole chain in one invocation at 8
threads: release 1.0's flow, revision B's ECO, release 1.1's ECO and release 1.2's ECO on both
revisions. The ECO scripts and the check were written beside it (commits a7455dc to 784db64),
and changed none of the chain's inputs.

The check
---------

``scripts/strict_antenna.py`` runs the strict copy of the kit's antenna deck on a GDS, at 4
threads, with ``--list-above 100`` (*Release 1.3*, section *The check*). On the three small
layouts of ``make strict-antenna-test`` it failed the gate that only Metal3 protects (ratio
400.3 on Ant.b_Metal2 to TopMetal2) and passed the other two, listing the gate at 158.9 when
asked; CI ran them (23 of 23 steps, empty HOME, on clean clones of a7455dc, 00:22 to 00:48, and of
4901f3c, whose tested inputs are those of 784db64, 04:33 to 05:01).

Releases 1.0 to 1.2
-------------------

Release 1.0's GDS files, built here from empty, have the bytes that run handoff-1 recorded
(``3aaa7c7d`` base, ``3b40c43b`` revision B). The deck took 847 s and 803 s on them and found the
same three gates over the limit in both, each drawn as two gate shapes, on each metal from the
one named (28 markers):

.. list-table::
   :header-rows: 1

   * - Ratio
     - First over 200 at
     - Gate (by ``scripts/antenna_places.py``)
     - Net
     - Estimate of the ECO
   * - 220.0
     - Metal3 (212.6)
     - ``u_detector.u_survivor_low.u_macro``, at ``A_DIN[0]``
     - ``net15171``
     - 219.7 (20.4 + 199.3)
   * - 208.7
     - Metal4
     - ``u_canceller.u_delay.g_macro[0].u_sram.u_macro``, at ``A_DIN[23]``
     - ``net22152``
     - 208.3 (20.4 + 187.9)
   * - 206.0
     - Metal3 (205.3)
     - ``u_sample_buffer.g_bank[7].u_sram.u_macro``, at ``A_MEN``
     - ``net21908``
     - 205.7 (16.0 + 189.8)

Release 1.2's GDS files, built here too, also have their recorded bytes (``edc86c47`` base,
``fbc1f74e`` revision B), and so do release 1.1's (``43fa38a2``, ``d17db24e``): the chain from
an empty folder to release 1.2 ran in one invocation, 23:39 to 03:29, and repeated all six
byte for byte. On release 1.2 the deck (835 s and 934 s) found two of the three gates, at the
same ratios on both revisions: 220.0 at ``A_DIN[0]`` of ``u_survivor_low`` and 208.7 at
``A_DIN[23]`` of the delay line's macro 0 (18 markers on 4 gate shapes). Bank 7's ``A_MEN`` lies
on another net there (``net22431``, estimated at 17.5 by the ECO). On release 1.1 (1,012 s and 987 s) it found all three, at the ratios of release 1.0, on
both revisions (28 markers on 6 gate shapes).

The deck reported 3,553 markers from a ratio of 100 on release 1.0's base revision and 3,503
on revision B, 3,753 and 3,681 on release 1.1's, and 3,885 and 3,807 on release 1.2's. The highest below the limit lie on standard-cell gates of logic nets (198.5 on
``place16375``, a ``sg13g2_buf_2``; 197.5 on ``u_canceller.clean_i[1]``), which
``check_antennas`` sees in full. The ECO's estimate, the pin's ``ANTENNAMAXAREACAR`` from the
SRAM's LEF plus the largest cumulative ratio that ``check_antennas -verbose`` gives at a metal
without a joined diffusion, came within 0.4 of the deck on all three. Each of the three inputs
reaches its driver only through Metal5, where ``check_antennas`` reads a limit of 56,544 or
113,088 for the joined diffusion.

The trial on release 1.0
------------------------

Release 1.3's ECO starts from release 1.2's databases, which the chain built last, so its
scripts were tried first on a copy of release 1.0's base database (``BASE=build/flow``, 4
threads, outside ``build/``). This trial is not a release.

1. The first reading took every metal's cumulative ratio, those with a joined diffusion too, and
   selected 448 pins (u_survivor_low's ``A_DIN[0]`` at 868). Stopped at detailed routing.
2. Taking only the metals whose limit is the plain 200 selected 44 pins on 34 nets. The step
   stopped at ``refresh_legalizer``, a procedure of release 1.1's edit script that it does not
   source.
3. With its own legalizer update, the step routed clean and repaired one gate in one antenna
   round (``place13191/A`` on ``net20462``, which the new route took to 217 by ``check_antennas``), but its
   extraction broke two limits: ``place14678`` drove 9 loads against the Liberty's 8, one of them
   the new diode on ``A_DIN[11]`` of the delay line's macro 0, and bank 6's ``A_DOUT[9]`` read
   0.07 pF against 0.06, with a diode beside ``u_sample_buffer.captured[41]``. Setup and hold
   held within 1 ps.
4. With those pins spared (*Release 1.3*, section *ECO*): 41 diodes on 31 nets, no antenna
   round, no router marker, no ``check_antennas`` violation, no slew, capacitance or fanout miss,
   setup +0.281 ns at slow (release 1.0's flow figure +0.282) and hold +0.050 ns at fast (the
   same), 16 minutes at 4 threads beside the chain. The final step counted 41 cells added, all
   diodes, and none removed, moved or resized among 69,034.

The deck on the trial's GDS passed: no violation, 3,189 markers from 100, the highest 198.5 on
``place16375`` as before. The SRAM gates' highest was 142.8 at ``A_DIN[11]`` of the delay
line's macro 0 (estimated 142.5), the pin left without a diode for its driver's fanout. The
sign-off command on the trial, with release 1.0's database as the ``[frozen]`` start and
``--only frozen,goals,placement,antenna,routing``, passed ``frozen`` (logic, clock tree,
placement, outline and pins kept), ``placement``, ``antenna`` and ``routing``, and gave
``diodes_disturbed_pct`` 0, since its count leaves diodes and fill out (``goals`` lacked only
the bench's figure, which that run does not make).

Release 1.3
-----------

Once the chain had written release 1.2's databases, ``make build/diodes/base/stamps/eco.done``
and ``make build/diodes/revb/stamps/eco.done`` ran the ECO at 8 threads, from the scripts of
784db64: 734 s on the base revision (03:22 to 03:34) and 695 s on revision B (03:30 to 03:42).
On both it selected the 41 SRAM inputs of the trial on 31 nets (the same list of candidates,
3,013 of them), left ``A_DIN[11]`` of the delay line's macro 0 without a diode for its
driver's fanout, needed no antenna round, and left no router marker, ``check_antennas``
violation or slew, capacitance or fanout miss. The final step counted 41 cells added, all
diodes, and none removed, moved or resized among 69,186.

.. list-table:: The step's own extraction (flow figures, not sign-off's)
   :header-rows: 1

   * - Figure
     - Base, release 1.2
     - Base, release 1.3
     - Revision B, release 1.2
     - Revision B, release 1.3
   * - Setup at slow (ns)
     - +0.096
     - +0.095
     - +0.177
     - +0.178
   * - Hold at slow (ns)
     - +0.122
     - +0.122
     - +0.146
     - +0.149
   * - Hold at fast (ns)
     - +0.051
     - +0.051
     - +0.050
     - +0.051

Sign-off
--------

``make signoff-diodes-base DIODES_SIGNOFF_ARGS=--record`` and ``make signoff-diodes-revb
DIODES_SIGNOFF_ARGS=--record`` ran side by side, one in each slot:

.. code-block:: text

   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS etching_acd_diodes: 30 passed; not applicable: rebuilt, levels, faults, record
   == signoff-diodes-base: sign-off passed in 2040 s
   signoff-diodes-base: 7 passed, 0 failed
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS etching_acd_revb_diodes: 30 passed; not applicable: rebuilt, levels, faults, record
   == signoff-diodes-revb: sign-off passed in 2103 s
   signoff-diodes-revb: 9 passed, 0 failed

``frozen`` kept logic, clock tree, placement, outline and pins (revision B: and the decision
pins' order) against release 1.2's database (5 of 5, 6 of 6), and the goal
``diodes_disturbed_pct`` read 0, since the command's count leaves diodes and fill out; the
ECO's own count is 41 of 69,186 (0.059%). ``equiv`` proved the layout equal to release 1.2's
synthesis; ``rtl`` leaves 35 (base) and 34 (revision B) of 21,954 compare points on random
cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.2
     - Base, release 1.3
     - Revision B, release 1.2
     - Revision B, release 1.3
   * - Setup at slow (sign-off)
     - +0.251 ns
     - +0.251 ns
     - +0.325 ns
     - +0.352 ns
   * - Hold at fast (sign-off)
     - +0.066 ns
     - +0.066 ns
     - +0.066 ns
     - +0.066 ns
   * - Power
     - 49.89 mW
     - 49.89 mW
     - 49.89 mW
     - 49.88 mW
   * - Utilization (floorplan check)
     - 56.84%
     - 56.85% (1,032,557 um2)
     - 56.84%
     - 56.85% (1,032,533 um2)
   * - CLK insertion and skew at slow (clock report)
     - 2.671, 0.518 ns
     - 2.669, 0.516 ns
     - 2.674, 0.519 ns
     - 2.668, 0.514 ns
   * - Strict antenna deck
     - 2 gates over 200 (220.0, 208.7)
     - no violation; highest 197.5, 3,494 markers from 100 (1,024 s)
     - 2 gates over 200 (220.0, 208.7)
     - no violation; highest 197.5, 3,433 markers from 100 (984 s)

Revision B's worst setup slack rose by 27 ps; release 1.2's sign-off did not run in this build,
so its worst path was not compared with release 1.3's. Its budgets hold: 33 sample inputs at 4.70 ns, 17 decision
outputs and ``dec_ready`` at 4.25 ns.

The release bars (``make release-diodes_base``, ``make release-diodes_revb``) then compared
every figure with the record, one in each slot, beside the own checks: ``SIGNOFF PASS
etching_acd_diodes: 31 passed`` in 1,027 s and ``SIGNOFF PASS etching_acd_revb_diodes: 31
passed`` in 1,044 s, ``record`` 26 of 26 on each.

Port timing and views
---------------------

``make ports RELEASES="diodes_base diodes_revb"`` (sign-off's cell Liberty, one corner a
session) read the design's worst setup +0.251 and +0.352 ns at slow and hold +0.066 ns at fast
on the base revision and revision B, as sign-off did, and the sample inputs' hold +0.066 ns at
fast on both. ``make views REVISIONS="diodes_base diodes_revb"`` wrote both revisions' GDS, LEF,
Liberty at slow, typical and fast, netlists, SPEF and SDC; ``check_views`` passed on both (118
clock-to-output arcs in corner order) and failed its bad input, and the read-back by a top
passed on both, each comparison also failing on its bad input.
