====
Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with
5% OCV and 28 ps setup uncertainty; before the clock tree the clocks are
ideal and parasitics come from placement estimates. Area is standard-cell
area without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - flow before 6a94a21 (LVT-only repair)
     - detailed placement
     - -121.8
     - -135,675
     - not timed
     - not routed
     - not routed
     - 7,394
     - `r01 <r01_place_lvt.rst>`_
   * - r02
     - 6a94a21
     - detailed placement
     - -0.4
     - -0.4
     - not timed
     - not routed
     - not routed
     - 7,408
     - `r02 <r02_place_slvt.rst>`_
   * - r03
     - e18e82b
     - detailed placement, chains stitched
     - +0.6
     - 0
     - not timed
     - not routed
     - not routed
     - 7,537
     - `r03 <r03_place_queue_scan.rst>`_
   * - r04
     - f7c39ce
     - global route (detailed routing stopped in its second iteration)
     - -18.3
     - -1,891
     - -80.2 at FF
     - 0
     - 12,546 after the first routing iteration
     - not measured
     - `r04 <r04_cts_route.rst>`_
   * - r05
     - 50e072d (RTL), d443dab (flow)
     - GDS and ``make signoff`` (SIGNOFF FAIL)
     - -46.2
     - -21,281
     - -1.2 at FF
     - 0
     - 0 from the router; 19,909 at sign-off (patches dropped)
     - 8,294
     - `r05 <r05_release.rst>`_, `sign-off <r05_signoff.rst>`_
   * - r06 trials
     - 50e072d (RTL), flow of 3f561ae and the trial scripts
     - clock tree, on r05's placement
     - -16.9 (trial 5, after setup repair)
     - -1,238
     - stopped in hold repair
     - not routed
     - not routed
     - not measured
     - `r06 trials <r06_tree_trials.rst>`_
   * - r06
     - b329f64 to 3d5d726 (stage by stage)
     - detailed route, stopped in its third iteration
     - -42.1 (global route)
     - -15,139
     - -9.6 at FF (global route)
     - 0
     - 1,978 after the second routing iteration
     - not measured
     - `r06 <r06_release.rst>`_
   * - r07
     - 82d8409 to 9475e47 (stage by stage), sign-off at bbac6e1
     - GDS, sign-off (SIGNOFF OPEN, hold on one endpoint)
     - +9.2
     - 0
     - -7.9 at SS, -1.9 at FF (one endpoint)
     - 0
     - 0 from the router and at sign-off
     - 8,575
     - `r07 <r07_release.rst>`_
   * - r08
     - 96a4e25
     - global route (stopped in detailed routing)
     - -40.3 (global route)
     - -857
     - +10.1 at FF (global route)
     - 0
     - not routed
     - not measured
     - `r08 <r08_release.rst>`_
   * - r08 lane strips
     - the commit that adds the record, with ``lane_strips`` 1
     - detailed placement
     - -9.7
     - -77
     - not timed
     - not routed
     - not routed
     - 7,580
     - `r08 lane strips <r08_lane_strips.rst>`_
   * - r09
     - 543e5b9
     - GDS and ``make signoff`` (SIGNOFF PASS; own check-clock-tree missed)
     - +1.2
     - 0
     - +30.5 at SS, +10.0 at FF
     - 0
     - 0 from the router and at sign-off
     - 8,622
     - `r09 <r09_release.rst>`_
   * - r10
     - 81305f7
     - GDS and ``make signoff`` (SIGNOFF PASS, every own check passed)
     - +12.6
     - 0
     - +27.3 at SS, +10.6 at FF
     - 0
     - 0 from the router and at sign-off
     - 8,603
     - `r10 <r10_release.rst>`_
   * - r11
     - 3219c9a
     - GDS and ``make signoff`` (SIGNOFF FAIL on maximum slew and port
       skew; own scan checks failed on the check's search depth)
     - +3.2
     - 0
     - +17.8 at SS, +4.2 at FF
     - 0
     - 0 from the router and at sign-off
     - 8,595
     - `r11 <r11_release.rst>`_
   * - r12
     - 43bf069
     - GDS and ``make signoff`` (SIGNOFF FAIL on setup at SS and maximum
       slew; every own check passed; stopped by hand in ECO 1)
     - -6.1
     - -25.0
     - +13.7 at SS, +2.0 at FF
     - 0
     - 0 from the router and at sign-off
     - 8,591
     - `r12 <r12_release.rst>`_
   * - ECO 1 trial on r11
     - 9f1d772 (routing stage), 43bf069 (earlier stages)
     - ECO routing, final and sign-off at ``bse_eco1`` (SIGNOFF FAIL on
       r11's slew and port skew, two stale ``except`` names, no record row;
       routing and drc passed)
     - +3.2
     - 0
     - +10.0 at FF (final stage)
     - not judged
     - 0 from the router's check and at sign-off
     - not read
     - `trial <eco1_trial_r11.rst>`_
   * - ECO 1 trial on r12
     - c005d7e, on r12 with the ECO stage of 54b8189
     - ``make eco1-signoff`` (SIGNOFF FAIL at ``bse_eco1`` on the start's
       own maximum slew and the missing record row; 28 passed)
     - +1.2
     - 0
     - +14.2 at SS, +2.2 at FF
     - not judged
     - 0 from the router's check and at sign-off
     - not read
     - `trial <eco1_trial_r12.rst>`_
   * - r13
     - c886c18
     - GDS and ``make signoff`` (SIGNOFF PASS at ``bse``, every own check
       passed; release 1.0.1)
     - +0.5
     - 0
     - +14.6 at SS, +0.4 at FF
     - 0
     - 0 from the router and at sign-off
     - 8,595
     - `r13 <r13_release.rst>`_
   * - r13, ECO 1
     - c886c18
     - ECO 1 on r13's database and ``make eco1-signoff`` in the same
       ``make signoff`` (SIGNOFF PASS at ``bse_eco1``, every own check
       passed; release 1.1)
     - +0.5
     - 0
     - +13.0 at SS, +2.1 at FF
     - not judged
     - 0 from the router's check and at sign-off
     - 8,599
     - `r13 <r13_release.rst>`_
   * - r14
     - 0dcbf8e
     - release 1.2's changes (bank clock gates, pair bound sums, BUFx8
       buffer list, port hold margin) to GDS and sign-off, not a release
       run (SIGNOFF FAIL: setup at SS on five ``p_len`` registers; power
       44.97 mW against the goal of 46.0)
     - -11.3
     - -35.4
     - +8.8 at FF
     - 0 at global route
     - 0 from the router's check and at sign-off
     - 8,605
     - `r14 <r14_gates.rst>`_
   * - r15
     - 415bd7f
     - global route, stopped (a clean checkout of release 1.2 with the
       third gate-skew round read before legalization, which passed the
       merge's P gate by)
     - -8.3 at the tree stage
     - -233.1 at the tree stage
     - +20.0 at FF at the tree stage
     - not read
     - not routed
     - not read
     - `r16 <r16_release.rst>`_
   * - r16
     - 1c01ce8
     - release 1.2: ``make signoff RECORD=1`` from a clean checkout
       (SIGNOFF PASS at ``bse``, every own check passed; power 43.75 mW)
     - +18.4
     - 0
     - +34.6 at SS, +8.5 at FF
     - 0 at global route
     - 0 from the router's check and at sign-off
     - 8,583
     - `r16 <r16_release.rst>`_
   * - x1
     - 11395dc's flow before its commit (spare clock pins left open)
     - tree stage (the first run of the spares stage; stopped there)
     - +0.6 at the tree stage
     - 0 at the tree stage
     - +19.5 at FF at the tree stage
     - not routed
     - not routed
     - not read
     - `r17 <r17_spares.rst>`_
   * - r17
     - aca9fd3
     - ``make signoff`` from a clean checkout (SIGNOFF PASS at ``bse``;
       the own clock skew check failed at 116.9 ps, and the checkout's
       own checks did not yet count spare flops apart)
     - +5.3
     - 0
     - +17.8 at SS, +6.1 at FF
     - 0 at global route
     - 0 from the router's check and at sign-off
     - 8,747
     - `r17 <r17_spares.rst>`_
   * - x2
     - e903b70 (tree stage only, on x1's placement)
     - tree stage
     - +1.1 at the tree stage
     - 0 at the tree stage
     - +19.3 at FF at the tree stage
     - not routed
     - not routed
     - not read
     - `r17 <r17_spares.rst>`_
   * - r17 ECO 2
     - 1e2117f (sign-off), 47918f6 (layout stages)
     - ECO 2 on r17's final database to GDS, sign-off at ``bse_eco2``
       (SIGNOFF FAIL: routing, three wire pieces under the minimum area;
       frozen, equiv and goals passed)
     - +5.3
     - 0
     - +17.8 at SS, +6.1 at FF
     - not read
     - 3 Min_Area markers at sign-off, 0 from the router's check
     - 8,747
     - `ECO 2 trial <r17_eco2_trial.rst>`_
   * - r18
     - 35725dc
     - release 1.3: ``make signoff RECORD=1`` from a clean checkout beside
       the lock (SIGNOFF PASS at ``bse``, every own check passed; power
       43.70 mW); its ECO 2 part failed in routing after four rounds
     - +16.2
     - 0
     - +17.2 at SS, +8.5 at FF
     - 0 at global route
     - 0 from the router's check and at sign-off
     - 8,739
     - `r18 <r18_release.rst>`_
   * - r18e
     - a467f8a
     - ECO 2 on r18's final database, ``make eco2-signoff RECORD=1`` from a
       clean checkout (SIGNOFF FAIL at ``bse_eco2``: ``net8899`` open and
       one Min_Area piece; frozen, equiv, slack and goals passed)
     - +16.2
     - 0
     - +17.2 at SS, +8.5 at FF
     - not read
     - 0 from the router; 1 Min_Area at sign-off
     - 8,739
     - `r18 ECO 2 <r18_eco2.rst>`_
   * - x3
     - 7a94675 (ECO 2 route stage only, on a copy of r18's ECO netlist)
     - ECO 2 routed, final stage, sign-off at ``bse_eco2`` with routing,
       parasitics and frozen only (all three passed)
     - +16.2
     - 0
     - +8.5 at FF
     - not read
     - 0 from the router and at sign-off's routing check
     - 8,739
     - `r18 ECO 2 <r18_eco2.rst>`_
   * - r19
     - 073110c
     - release run, ``make signoff RECORD=1`` from a clean checkout at 8
       threads beside the lock; stopped in detailed routing when its
       machine's session ended, so it has no record (synthesis to global
       route gave r18's files byte for byte)
     - +14.1 at global route
     - 0
     - +10.4 at FF, global route
     - 0 at global route
     - not reached
     - not recorded
     - none
   * - r19e
     - 073110c
     - ECO 2 on r18's final database, ``make eco2-signoff RECORD=1`` from a
       clean checkout at 6 threads (SIGNOFF PASS at ``bse_eco2``, every own
       check passed; 28 nets rerouted, masks M1 to M4 and V1 to V3); DRC
       seeds 6, 14 and 28 drew all 16 ECO windows; views read back
     - +16.2
     - 0
     - +17.2 at SS, +8.5 at FF
     - not read
     - 0 from the router and at sign-off
     - 8,739
     - `r18 ECO 2 <r18_eco2.rst>`_
   * - r20
     - c851cfc
     - releases 1.3 and 1.4: one ``make signoff RECORD=1`` from a clean
       checkout beside the lock at 8 threads (SIGNOFF PASS at ``bse``, 28
       checks, power 43.70 mW; then ECO 2 on its final database, SIGNOFF
       PASS at ``bse_eco2``, 29 checks, 28 nets rerouted); every own check
       passed on both databases; views of both read back; DRC seeds 1 to 4
       on 1.3's GDS and 6, 14, 28 on 1.4's (all 16 ECO windows drawn)
     - +16.2
     - 0
     - +17.2 at SS, +8.5 at FF
     - 0 at global route
     - 0 from the router and at sign-off, both levels
     - 8,739
     - `r20 <r20_release.rst>`_
   * - r21
     - 1c136d0
     - releases 1.3 and 1.4 again, with the bursts run in ``bse``'s bench
       list: one ``make signoff RECORD=1`` from a clean checkout beside the
       lock at 8 threads (SIGNOFF PASS at ``bse``, 28 checks, and at
       ``bse_eco2``, 29); bench, gate-level runs, coverage and mutants over
       eleven runs; recorded figures equal to r20's
     - +16.2
     - 0
     - +17.2 at SS, +8.5 at FF
     - 0 at global route
     - 0 from the router and at sign-off, both levels
     - 8,739
     - `r21 <r21_bench_list.rst>`_
   * - r21e
     - 98ef65a
     - ECO 3 (trial of release 1.5) on r21's 1.4 database in a working
       checkout: 11 spares, five ties, two moved pins; two route rounds
       (round 1's markers at one tap freed its net); SIGNOFF PASS at
       ``bse_eco3``, 29 checks, 39 nets rerouted, masks M1 to M4 and V1 to
       V3; every own check passed
     - +16.2
     - 0
     - +17.2 at SS, +8.5 at FF
     - not read
     - 0 from the router and at sign-off
     - 8,739
     - `r21e <r21e_eco3.rst>`_
   * - r22
     - 362791c
     - release 1.5 with 1.3 and 1.4 rebuilt: one ``make signoff RECORD=1``
       from a clean checkout beside the lock at 8 threads (SIGNOFF PASS at
       ``bse``, 28 checks, at ``bse_eco2``, 29, and at ``bse_eco3``, 29,
       39 nets rerouted); every own check and fault case passed on all
       three databases; final DEFs and every sign-off figure equal to r21's
       and r21e's; views of 1.5 and 1.4 read back; DRC seeds 1 to 6 on 1.5's
       GDS (all 11 ECO windows drawn)
     - +16.2
     - 0
     - +17.2 at SS, +8.5 at FF
     - 0 at global route
     - 0 from the router and at sign-off, all three levels
     - 8,739
     - `r22 <r22_release.rst>`_
