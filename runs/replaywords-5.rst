Run replaywords-5: release 1.2's ECO replayed in one invocation
===============================================================

Does release 1.2's ECO, run from its edit to its final step in one invocation under the scripts
of this commit, give the databases that run signoff-12 signed off? Those were made step by
step in one build folder over runs replaywords-2 to replaywords-4, each step kept by its key
from then on.

A second clean clone of 4cb8022 beside the locked limits, ``build/`` a link to a new folder
holding a copy of run signoff-12's build folder without ``signoff/`` and without the two ECO
folders ``replaywords/base`` and ``replaywords/revb`` (release 1.0, revision B, release 1.1 and
the patched copy's synthesis kept, each by its key). OpenROAD at 8 threads, as in the runs that
made the steps. Then:

.. code-block:: text

   make build/replaywords/base/stamps/eco.done     # from 03:23, at nice 19 until 04:10
   make build/replaywords/revb/stamps/eco.done     # from 04:10

The base revision's ECO ran beside run signoff-12's release bars until 04:10, then both ran side
by side with nothing else on the machine.

Results
-------

Both ECOs ran every step and ended with exit 0: the base revision in 8,974 s (03:23 to 05:53),
revision B in 7,073 s (04:10 to 06:08).

.. list-table::
   :header-rows: 1

   * - Step
     - Base, ended
     - Revision B, ended
   * - edit
     - 04:20
     - 04:46
   * - repair round 1
     - 04:48
     - 05:16
   * - repair round 2
     - 05:05
     - 05:20
   * - area
     - 05:33
     - 05:50
   * - clock gates
     - 05:48
     - 06:03
   * - final
     - 05:53
     - 06:08

Each step's key equals the key that run signoff-12's build folder holds for it, and each step's
database (``route``, ``eco_1``, ``eco``, ``area``, ``gates`` and ``final.odb``) has the same
bytes as the one there, on both revisions. So do the final DEF, GDS (sha256 ``edc86c47...`` base,
``fbc1f74e...`` revision B), netlist and scan chain list. The three SPEF files differ only in
their ``*DATE`` line. Release 1.2's ECO therefore repeats byte for byte in one invocation, and
run signoff-12's sign-off holds for the databases that it makes.

Not run
-------

* A build of the whole chain from an empty folder in one invocation: release 1.0, revision B
  and release 1.1 were kept here by their keys (run signoff-11 built them from empty, with the
  same GDS bytes as this build holds).
* Sign-off on the replayed databases: they are byte for byte those that run signoff-12 signed
  off.
