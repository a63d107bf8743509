Run place-3: the placed trial after the canceller fixes
=======================================================

Commit 984140d, ``make place`` (synthesis, floorplan, grid and placement, OpenROAD at 8 threads),
the same flow and outline as run place-2. The RTL gained one place in the neighbor FIFO (9
instead of 8) and the corrected delay setting, which changes no logic.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - place-2 (327e127)
     - place-3 (984140d)
   * - Logic cells at synthesis
     - 51,641
     - 52,089
   * - Cell area (um2)
     - 888,510
     - 893,274
   * - Utilization
     - 56.1%
     - 56.4%
   * - Setup WNS / TNS, slow (ns)
     - +0.347 / 0
     - +0.273 / 0
   * - Highest region density
     - 67.0% (south-east corner)
     - 67.2% (south-east corner)

Lines of the placement report::

    setup_wns_ns                 0.273
    setup_tns_ns                 0.000
    density_south_east_corner     67.2 %  (167743 of 249678 um2)
    density_band                  62.5 %  (380156 of 608657 um2)
    flow: checks after place: 0 failed

The worst path runs from ``u_sample_buffer.raw_q[0]`` to
``u_trk_neighbor.u_derotator.part[118]`` (+0.273 ns), a partial product of the derotator's
multiplier. The worst path through the add-compare-select units (DR-10) is the metric
recursion, ``u_detector.g_acs[2].u_acs.path_metric[1]`` to ``g_acs[1].u_acs.path_metric[4]``,
which arrives at 4.97 ns with +2.91 ns of slack (``report_checks -through`` the ACS pins at the
slow corner on ``build/flow/place.odb``). Placement took 174 s.

Not checked at this stage: hold, the ``shift`` mode, the clock trees and routing. Utilization
stays open at 56.4% against the placed range of 45 to 56%, and the scan chains are not
stitched. The picture is ``runs/pictures/place-3.png``.
