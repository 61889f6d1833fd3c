Runs
====

Each row is one run of the flow on the synthesized netlist of the named
commit, with 5% OCV, 0.4 ns setup and 50 ps hold uncertainty. The placement
runs have ideal clocks, with setup and hold at ss, 1.60 V, 100 C, and their
overflow comes from a trial global route on met1 to met4. The routed runs
have the clock tree, setup at ss with maximum RC and hold at ff, 1.95 V,
-40 C with minimum RC, both on wires extracted from the routed layout, and
their overflow is that of the flow's global route. The clock-tree trial is
timed on placement wires at both corners after its repair. The SRAM has a
typical view only, so every path through a macro is an estimate. Cell area
leaves out the taps, fill and macros, and utilization counts cells and
macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
     - Record
   * - place-1
     - 0f3238b
     - detailed placement
     - +0.597
     - 0
     - +0.291
     - 6 edges
     - not routed
     - 773,275
     - 48.0%
     - `First placements <hap_place.rst>`_
   * - place-2
     - 261493e
     - detailed placement
     - +0.767
     - 0
     - +0.136
     - 0
     - not routed
     - 563,359
     - 47.6%
     - `First placements <hap_place.rst>`_
   * - place-3
     - 7d85c9b
     - detailed placement
     - +1.084
     - 0
     - +0.137
     - 2 edges
     - not routed
     - 564,046
     - 47.6%
     - `First placements <hap_place.rst>`_
   * - place-4
     - 7d85c9b
     - detailed placement
     - +1.121
     - 0
     - +0.137
     - 2 edges
     - not routed
     - 564,033
     - 47.6%
     - `First placements <hap_place.rst>`_
   * - route-1
     - 9f012e3
     - fill, GDS
     - +0.319
     - 0
     - +0.118
     - 0
     - 0
     - 592,404
     - 48.2%
     - `First routed layouts <hap_route.rst>`_
   * - route-2
     - 9f012e3
     - fill, GDS
     - +0.370
     - 0
     - +0.118
     - 0
     - 0
     - 592,705
     - 48.2%
     - `First routed layouts <hap_route.rst>`_
   * - route-3
     - 9f012e3
     - fill, GDS
     - +0.296
     - 0
     - +0.118
     - 0
     - 0
     - 594,072
     - 48.3%
     - `First routed layouts <hap_route.rst>`_
   * - route-4
     - 9f012e3
     - fill, GDS, whole sign-off run
     - +1.362
     - 0
     - +0.135
     - 0
     - 0
     - 609,736
     - 49.7%
     - `Whole sign-off runs <hap_signoff_1.rst>`_
   * - route-4, second sign-off
     - 9f012e3
     - whole sign-off run, SIGNOFF PASS
     - +1.362
     - 0
     - +0.135
     - 0
     - 0
     - 609,736
     - 49.7%
     - `Whole sign-off runs <hap_signoff_1.rst>`_
   * - tree-1
     - 9f012e3
     - clock tree, leaf clusters of 30, dropped
     - +1.274
     - 0
     - +0.140
     - not routed
     - not routed
     - 593,472
     - 49.3%
     - `Closure review of route-4 <hap_closure.rst>`_
   * - release 1.0
     - 9f012e3
     - whole sign-off run with --release at b0301ba, SIGNOFF PASS
     - +1.362
     - 0
     - +0.135
     - 0
     - 0
     - 609,736
     - 49.7%
     - `Release run 1.0 <hap_release_1.rst>`_
   * - eco-1 (1.1)
     - 9f012e3
     - ECO on route-4 at d7acc18: 880 spare cells and decap, whole sign-off
       run, SIGNOFF PASS
     - +1.360
     - 0
     - +0.135
     - none reported by the incremental route
     - 0
     - 618,476
     - 49.9%
     - `ECO 1.1 <hap_eco_1_1.rst>`_
   * - release 1.1
     - 9f012e3
     - whole sign-off run with --release at e7fe490, eco-1 rebuilt
       unchanged, SIGNOFF PASS
     - +1.360
     - 0
     - +0.135
     - none reported by the incremental route
     - 0
     - 618,476
     - 49.9%
     - `Release run 1.1 <hap_release_1_1.rst>`_
   * - eco12-1 (1.2)
     - 1.2 patch
     - metal-only ECO on eco-1: receiver clip flag on 18 spares, whole
       sign-off run of ``hap12``, SIGNOFF PASS
     - +1.129
     - 0
     - +0.107
     - none reported by the incremental route
     - 0
     - 618,476
     - 49.9%
     - `ECO 1.2 <hap_eco_1_2.rst>`_
   * - release 1.2
     - 1.2 patch
     - whole sign-off run of ``hap12`` with --release at 31124f0, eco-1 and
       eco12-1 rebuilt unchanged, SIGNOFF PASS
     - +1.129
     - 0
     - +0.107
     - none reported by the incremental route
     - 0
     - 618,476
     - 49.9%
     - `Release run 1.2 <hap_release_1_2.rst>`_
   * - 2.0-1
     - 1.2 patch
     - new layout of the 1.2 netlist to GDS, leaf clusters of 30, pins
       placed by the flow; sign-off groups of timing and layout only
     - +1.357 (flow), +1.510 (sign-off)
     - 0
     - +0.137 (flow), +0.126 (sign-off)
     - none reported by the flow's global route
     - 0
     - 612,248
     - 49.7%
     - `2.0 trials <hap2_trials.rst>`_
   * - 2.0-2
     - 1.2 patch
     - as 2.0-1 with the pins fixed at the shapes of 1.2
     - +0.530 (flow)
     - 0
     - +0.127 (flow)
     - none reported by the flow's global route
     - 0
     - 612,432
     - 49.7%
     - `2.0 trials <hap2_trials.rst>`_
   * - 2.0-3
     - 1.2 patch
     - as 2.0-2 with the 55 spare clusters of 1.1; whole sign-off run of
       ``hap2``, SIGNOFF PASS
     - +1.014
     - 0
     - +0.124
     - none reported by the flow's global route
     - 0
     - 596,181
     - 49.4%
     - `2.0 trials <hap2_trials.rst>`_
   * - release 2.0
     - 1.2 patch
     - whole sign-off run of ``hap2`` with --release at faacf55, 2.0-3
       rebuilt unchanged (and 1.0, 1.1, 1.2 to their checksums), SIGNOFF
       PASS
     - +1.014
     - 0
     - +0.124
     - none reported by the flow's global route
     - 0
     - 596,181
     - 49.4%
     - `Release run 2.0 <hap_release_2_0.rst>`_
   * - 2.1-1
     - 2.1 patch
     - the 2.1 netlist with module clock gates on the 2.0 flow, the input
       buffer's gate beside the trunk; whole sign-off run of ``hap21``,
       SIGNOFF PASS
     - +1.319
     - 0
     - +0.110
     - none reported by the flow's global route
     - 0
     - 600,194
     - 49.5%
     - `2.1 layout <hap21_layout.rst>`_
   * - release 2.1
     - 2.1 patch
     - whole sign-off run of ``hap21`` with --release at 01de5f4, 2.1-1
       rebuilt unchanged (and 1.0, 1.1, 1.2, 2.0 to their checksums),
       SIGNOFF PASS
     - +1.319
     - 0
     - +0.110
     - none reported by the flow's global route
     - 0
     - 600,194
     - 49.5%
     - `Release run 2.1 <hap_release_2_1.rst>`_
   * - plan 3.0
     - 2.1 patch
     - layout 2.1-1 timed at 10.17 ns, sign-off's slack item and the plan's
       classes (``make plan-3.0``), 1,435 of 21,702 endpoints failing
     - -1.331
     - -992
     - +0.110
     - 
     - 0
     - 600,194
     - 49.5%
     - `Release 3.0: the plan <hap3_plan.rst>`_
   * - 3.0-1, before the ECO
     - 2.1 patch
     - the 2.1 RTL synthesized for 10.17 ns on the 2.1 flow, the input
       buffer's gate left to the placer; sign-off's slack, electrical and
       clocks items, clock slew at tt 150.64 ps on 8 pins against 150 ps
     - +0.283
     - 0
     - +0.111
     - none reported by the flow's global route
     - 0
     - 631,815
     - 50.2%
     - `Release 3.0: the layout <hap3_layout.rst>`_
   * - 3.0-1
     - 2.1 patch
     - the same with the clock gate ECO on the routed database (17 gates one
       size up); whole sign-off run of ``hap3`` with --record, SIGNOFF PASS
     - +0.283
     - 0
     - +0.111
     - none reported by the flow's global route
     - 0
     - 631,856
     - 50.2%
     - `Release 3.0: the layout <hap3_layout.rst>`_
   * - release 3.0
     - 2.1 patch
     - whole sign-off run of ``hap3`` with --release at 009c4e3, 3.0-1
       rebuilt unchanged (and 1.0, 1.1, 1.2, 2.0, 2.1 to their checksums),
       SIGNOFF PASS
     - +0.283
     - 0
     - +0.111
     - none reported by the flow's global route
     - 0
     - 631,856
     - 50.2%
     - `Release run 3.0 <hap_release_3_0.rst>`_
