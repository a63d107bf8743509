Run eco-1: why the ECO's second round reads no slew miss at loads that its extraction lists
===========================================================================================

A diagnosis on the databases of run route-10 (commit 40e52aa): the ECO's first-round output
``eco_1.odb`` with its extracted corner files ``eco_1.slow.spef`` and ``eco_1.fast.spef``, read
in one OpenROAD 26Q2 session at 4 threads, the way round 2 of the ECO stage reads them
(``flow/etching_acd/eco.tcl``). Nothing was written back; the flow is unchanged by this run.

What was seen
-------------

The round-1 extraction lists three slew violators in ``eco_1_electrical_extracted.txt``:
``wire22305/A`` at 2.57 ns against 2.51 ns, its driver ``_124087_/Y``, and the survivor store's
``u_detector.u_survivor_high.u_macro/A_DIN[31]`` at 0.61 ns against 0.60 ns. In round 2 of runs
route-9 and route-10 the ECO's own ``report_check_types -max_slew -violators``, taken after
``repair_design``, listed none of the two loads, and ``repair_design`` stopped at its first
iteration on RSZ-0074 (``_124472_/Y``, net ``_036897_``, whose incremental global route reaches
1 of its 2 pins).

Steps of the session
--------------------

1. ``load_stage eco_1`` (``constraints/func.sdc``, 5% OCV), propagated clocks, the ECO's routing
   layers and layer shares.
2. ``remove_fillers``, ``global_route -start_incremental``, ``estimate_parasitics
   -global_routing``, then ``read_spef -corner`` for slow and fast: the ECO's order.
3. ``repair_design -slew_margin 10 -cap_margin 10`` with the test enables free, in a ``catch``.
4. ``estimate_parasitics -global_routing`` again, then the two SPEF files again.

After each step: ``report_slews -digits 4`` at the two loads, ``report_net`` of their nets, and
the session's violators.

.. list-table:: Maximum slew at the loads (ns, rise / fall)
   :header-rows: 1

   * - After
     - ``A_DIN[31]`` (limit 0.5952)
     - ``wire22305/A`` (limit 2.5074)
     - Violators listed by the session
   * - step 2 (SPEF read)
     - 0.6056 / 0.4945
     - 2.5686 / 1.7204
     - the three of the extraction
   * - step 3 (repair stopped on RSZ-0074)
     - 0.5952 / 0.5952
     - 2.5074 / 2.5074
     - ``_124087_/Y`` only
   * - step 4 (estimate and SPEF again)
     - 0.5952 / 0.5952
     - 2.5074 / 2.5074
     - ``_124087_/Y`` and the new ``wire22393/A``

Diagnosis
---------

Once the SPEF is read, the session agrees with the extraction. After a ``repair_design`` that
stops on RSZ-0074, the maximum slew at each load that was over its limit reads exactly that
limit, on both transitions (the fall slew at ``A_DIN[31]`` rose from 0.4945 to 0.5952 ns), while
the minimum slews and the net capacitance follow the parasitics as before. Neither a new
estimate nor a second read of the SPEF clears it, so it is a state that the stopped repair leaves
in the session, not a parasitic. The session's report then shows those loads with a slack of
zero, and lists none of them. The source of OpenROAD was not read, so where the repair sets that
state is not known.

What the flow does about it
---------------------------

Nothing new. Since commit 40e52aa the ECO also reads the extraction's own violators
(``reports/${input}_electrical_extracted.txt``) and splits the loads of each net that the repair
left as it was; the next extraction judges them. In round 2 of run route-10 that split put one buffer
(``eco2_split_022397``) before ``A_DIN[31]``; ``wire22305``'s net had been changed by the repair
before it stopped (in this session a new ``wire22393`` stood on it), so it was left to the
repair. The final extraction reads no slew, capacitance or fanout miss, and neither does sign-off
(run signoff-7). The RSZ-0074
stop itself, a global route that misses a pin of a net that round 1 changed, is not fixed.
