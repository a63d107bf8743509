Run signoff-9: the closing run of release 1.1 (runs route-12, revb-5, wordflags-3, wordflags-4)
===============================================================================================

A clean clone of commit acb46b1 beside the locked limits, ``build/`` a link to an empty folder,
OpenROAD at 8 threads. ``make -j4 signoff WORDFLAGS_SIGNOFF_ARGS=--record`` started at 20:08:48
UTC. While the flow was in its detailed route stage, before any step of release 1.1 had run, the
clone was moved to commit 8afb1a2, which changes ``eco/wordflags/cone_patch.py`` alone (run
wordflags-1 had shown that its reuse of inner nets was wrong); no stage of release 1.0 reads that
file, and the release 1.1 ECO hashed it when it started. The machine ran other work beside it, so
the stage times are longer than in run signoff-8.

What ran
--------

#. The flow from the empty folder (run route-12): synthesis 85 s, placement 246 s, scan 72 s,
   clock trees 378 s, global route 631 s, detailed route 2,493 s, ECO 2,084 s, final 139 s. Its
   ``final.def`` equals route-11's byte for byte.
#. Revision B's ECO (run revb-5), 1,195 s. Its ``final.def`` equals revb-4's byte for byte,
   after the port timing script it reads gained the ``CELLS`` setting.
#. Sign-off of release 1.0 of both revisions, with every own check:

   .. code-block:: text

      PASS  record       25 of 25 items passed, 0 s
      SIGNOFF PASS etching_acd: 30 passed; not applicable: frozen, rebuilt, levels, faults
      signoff: 10 passed, 0 failed
      PASS  record       26 of 26 items passed, 0 s
      SIGNOFF PASS etching_acd_revb: 31 passed; not applicable: rebuilt, levels, faults
      signoff-revb: 6 passed, 0 failed

   The ``record`` check held every figure to ``runs/signoff.csv`` as release 1.0 wrote it, so
   release 1.0's figures are unchanged. The own clock report read the same tree as route-11:
   CLK insertion 2.655 / 1.702 / 1.163 ns and skew 0.506 / 0.311 / 0.204 ns at slow / typical /
   fast.
#. The release 1.1 ECO of the base revision (run wordflags-3), 3,827 s: the same edit, rounds and counts as run wordflags-2, which it
   repeats: 525 added, 218 removed, 4 moved, setup -1.417 ns after the edit and +0.110 ns after
   round 1 in the flow's own extraction, no clock cell changed.
#. The release 1.1 ECO of revision B (run wordflags-4) stopped after 2,087 s, in the flow's
   first repair round, and ``make`` then started no further target:

   .. code-block:: text

      FLOW route setup_wns_slow_ns            -1.559
      FLOW route fanout_violations            1
      [ERROR RSZ-0074] Failed to build tree from global routes for pin '_116349_/Y' and net '_029156_' ...
      FLOW eco repair_design stopped: RSZ-0074
      Error: eco.tcl, 340 can't use non-numeric string as operand of "/"

   The edit itself passed (444 new cells, 0 router markers, 0 antenna violations after two
   rounds). The round's own repair stopped on a net whose global route misses a pin, the known
   RSZ-0074 stop, and the round's fanout split then divided by an empty list of loads. The base
   revision's round met the same stop and the same fanout miss (``place12908/X``, 9 loads against
   8) and went on. Why revision B's list of loads was empty was not found. The round's script is
   release 1.0's and was not changed.
#. By hand in the same clone, since ``make`` had stopped: ``make signoff-wordflags-base
   WORDFLAGS_SIGNOFF_ARGS=--record``, ``make release-base``, ``make release-revb``, ``make
   release-wordflags_base`` and ``make ports``. Their results:

   .. code-block:: text

      SIGNOFF PASS etching_acd_wordflags: 30 passed; not applicable: rebuilt, levels, faults, record
      PASS  frozen       4 of 4 items passed
      PASS  gatesim      24 of 24 items passed
      PASS  goals        5 of 5 items passed
      N/A   record       24 figures were written to runs/signoff.csv, not compared
      FAIL utilization: 57.03% (1035848 um2 of cells over 2997313 - 1181081 um2, routed range 55.0 to 57.0)
      signoff-wordflags-base: 5 passed, 1 failed
      SIGNOFF PASS etching_acd: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
      SIGNOFF PASS etching_acd_revb: 31 passed; not applicable: rebuilt, levels, faults   (--release)
      SIGNOFF PASS etching_acd_wordflags: 31 passed; not applicable: rebuilt, levels, faults   (--release, record 26 of 26)

   Release 1.1 of the base revision: setup +0.238 / +2.228 / +3.216 ns and hold +0.167 / +0.132
   / +0.066 ns at slow / typical / fast, power 49.94 mW, IR drop 0.159%, CLK insertion 2.662 ns
   and skew 0.515 ns at slow, clock pin slew 80.7 ps, the goal ``wordflags_disturbed_pct``
   0.750% (515 added, 3 moved, 217 removed by the sign-off command's count; the ECO's own count,
   with the diodes, is 525, 4 and 218). The own checks passed but the floorplan check's
   utilization. The scan shift passed with the ECO's chain list and failed, as it must, with the
   released one (6,365 of 6,390 flops on its chains). The record lines it wrote are committed
   in ``runs/signoff.csv``; release 1.0's lines are unchanged.

Not run: revision B's release 1.1 sign-off, own checks and release bars, and the release 1.1
views.
