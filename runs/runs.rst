Runs
====

Each row is one flow run that decided something. Timing is at SS for setup and
FF for hold, with ideal clocks before the tree. It is the flow SDC's up to the
detailed route, and signoff's in the func and shift modes where the row says
so. Insertion is the mean register arrival of ``clk`` at SS from the tree
stage's report. Hold buffers are those the tree stage added, and for runs
that reached later stages those that global route and route repair added, as
``make hold-report`` counts them by name in each stage's database. Cells counts
the placed standard cells without taps and filler.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Insertion (ps)
     - Hold buffers
     - Overflow
     - DRC
     - Cells
     - Record
   * - 1
     - ca1616a
     - placement
     - -63.5
     - -66.6
     - -3.9
     - no tree
     - no tree
     - not run
     - not run
     - 29,323
     - First placement of the full design
   * - 2
     - 547f1a8
     - placement
     - -0.6
     - -2.9
     - -4.6
     - no tree
     - no tree
     - not run
     - not run
     - 29,292
     - First placement of the full design
   * - 3
     - becc0bc
     - placement
     - +22.3
     - 0.0
     - -4.5
     - no tree
     - no tree
     - not run
     - not run
     - 29,367
     - Trie stage gates for quarter load
   * - 4
     - becc0bc
     - clock tree
     - -64.1
     - -365.7
     - +3.2
     - 494.1
     - 2,177
     - not run
     - not run
     - 29,367 and 2,177 hold buffers
     - Trie stage gates for quarter load, First clock tree
   * - 5
     - 547f1a8
     - detailed route
     - -106.9 (global route)
     - -528.1
     - +5.0
     - not recorded
     - not recorded
     - 0
     - 0 (router)
     - 29,292 before the tree
     - First detailed route
   * - 6
     - 547f1a8 RTL, fe13318 flow
     - GDS, whole sign-off
     - -38.6 (signoff, func)
     - -129.0
     - met (signoff)
     - not recorded
     - 1,807 at the tree
     - 0
     - 0 (router, signoff DRC)
     - 34,532
     - First route repair and GDS
   * - 7
     - 742a2e5
     - GDS, whole sign-off
     - -4.2 (signoff, func)
     - -4.2
     - +2.7 (signoff)
     - not recorded
     - not recorded
     - 0
     - 0 (router, signoff DRC)
     - 35,173
     - Clock pin moves on the routed database
   * - 8
     - 05b322f
     - GDS, whole sign-off
     - -3.2 (signoff, func)
     - -3.2
     - +1.6 (signoff)
     - not recorded
     - 1,477 at the tree, 779 at route repair
     - 0
     - 0 (router, signoff DRC)
     - 35,239
     - Clock pin moves on the routed database
   * - 9
     - 2c756c9
     - GDS, whole sign-off (SIGNOFF PASS)
     - +10.9 (signoff, func)
     - 0.0
     - +3.9 (signoff)
     - run 8's tree
     - run 8's
     - 0
     - 0 (router, signoff DRC)
     - 35,239
     - Timing ECO by threshold flavour
   * - 10
     - e2ea3be, clean checkout
     - GDS, whole sign-off
     - -10.8 (signoff, func)
     - -39.6
     - +1.2 (signoff)
     - not recorded
     - not recorded
     - 0
     - 0 (router, signoff DRC)
     - 35,276
     - Clean checkout runs
   * - 11
     - f6b07ab, run 10's build
     - GDS, whole sign-off (SIGNOFF PASS)
     - +11.4 (signoff, func)
     - 0.0
     - +2.0 (signoff)
     - run 10's tree
     - run 10's
     - 0
     - 0 (router, signoff DRC)
     - 35,276
     - Clean checkout runs
   * - 12
     - 06f0759 with the power trial's changes, not committed
     - clock tree, stopped
     - -198.3
     - -52,852.1
     - +2.4
     - not recorded
     - 3,804
     - not run
     - not run
     - 3,804 hold buffers
     - Timing ECO by threshold flavour
   * - 13
     - 06f0759 with smaller delay links at the tree stage, not committed
     - clock tree
     - -76.4
     - -387.3
     - +2.7
     - not recorded
     - 1,469
     - not run
     - not run
     - 1,469 hold buffers
     - Timing ECO by threshold flavour
   * - 14
     - f6b07ab, clean checkout
     - GDS, whole sign-off
     - -1.5 (signoff, func)
     - -1.5
     - +1.7 (signoff)
     - not recorded
     - not recorded
     - 0
     - 0 (router, signoff DRC)
     - 35,123
     - Clean checkout runs
   * - 15
     - d2c25a1, run 14's build
     - GDS, whole sign-off (SIGNOFF PASS)
     - +7.2 (signoff, func)
     - 0.0
     - +2.9 (signoff)
     - run 14's tree
     - run 14's
     - 0
     - 0 (router, signoff DRC)
     - 35,123
     - Clean checkout runs
   * - 16
     - 0fea893 with trial tree scripts, not committed
     - clock tree trials, no repair
     - not run
     - not run
     - not run
     - 485.9 to 406.2
     - not run
     - not run
     - not run
     - run 14's placement
     - Clock tree built to a budget
   * - 17
     - 40795a2
     - global route, stopped
     - +4.9 (tree)
     - 0.0
     - +1.3
     - 478.3
     - 2,413
     - not run
     - not run
     - 29,018 placed
     - Clock tree built to a budget
   * - 18
     - 40795a2, clean checkout
     - GDS, whole sign-off (SIGNOFF PASS)
     - +16.5 (signoff, func)
     - 0.0
     - +2.5 (signoff)
     - 478.3
     - 2,413
     - 0
     - 0 (router, signoff DRC)
     - 35,668
     - Closure at the frozen outline
   * - 19
     - a71922c, clean checkout
     - GDS, whole sign-off (SIGNOFF FAIL)
     - +15.8 (signoff, func)
     - 0.0
     - -4.4 (signoff)
     - 478.3
     - 2,413
     - 0
     - 0 (router, signoff DRC)
     - 35,666
     - Closure at the frozen outline
   * - 20
     - f2bcf85 and e161c18, run 19's build from the timing ECO
     - GDS, whole sign-off (SIGNOFF PASS)
     - +15.8 (signoff, func)
     - 0.0
     - +3.5 (signoff)
     - run 19's tree
     - run 19's
     - 0
     - 0 (router, signoff DRC)
     - 35,666
     - Closure at the frozen outline
   * - 21
     - 7013af0, run 19's build from the route repair
     - route repair, stopped
     - not read
     - not read
     - not read
     - run 19's tree
     - 4,769 at route repair
     - 0
     - 10,212 (router, first reroute pass)
     - not read
     - Closure at the frozen outline
   * - 22
     - uncommitted flow on 6e3fb12, run 20's build from the route repair
     - route repair, stopped
     - not read
     - not read
     - not read
     - run 19's tree
     - run 19's
     - 0
     - not read
     - not read
     - Macro clock chains on the extracted layout
   * - 23
     - 12c33c0, run 20's build from the route repair
     - GDS, report-clocks (FAIL, 5 of 16 pins)
     - +15.4 (finish)
     - 0.0
     - +5.1 (finish)
     - run 19's tree
     - 534 at route repair
     - 0
     - 0 (router)
     - 35,635
     - Macro clock chains on the extracted layout
   * - 24
     - 12c33c0, clean checkout
     - detailed route, stopped
     - +25.4 (global route)
     - 0.0
     - +14.3 (global route)
     - 478.3
     - 2,413
     - 0
     - not read
     - not read
     - Macro clock chains on the extracted layout
   * - 25
     - 6557374, clean checkout
     - placement, stopped
     - not read
     - not read
     - not read
     - not built
     - not built
     - not run
     - not run
     - not read
     - Macro clock chains on the extracted layout
   * - 26
     - 55ef511, clean checkout
     - GDS, whole sign-off (SIGNOFF FAIL)
     - +17.4 (signoff, func)
     - 0.0
     - -1.8 (signoff)
     - 478.3
     - 2,413, 2,180 at global route and 609 at route repair, 5,202 in all
     - 0
     - 0 (router, signoff DRC)
     - 35,712
     - Macro clock chains on the extracted layout
   * - 27
     - 55ef511, run 20's build from the tree stage
     - detailed route, stopped
     - not read
     - not read
     - not read
     - 478.3
     - 2,413
     - 0
     - not read
     - not read
     - Macro clock chains on the extracted layout
   * - 28
     - 420b640, run 26's build from the timing ECO
     - GDS, whole sign-off (SIGNOFF PASS)
     - +17.4 (signoff, func)
     - 0.0
     - +2.3 (signoff)
     - run 26's tree
     - run 26's
     - 0
     - 0 (router, signoff DRC)
     - 35,712
     - Macro clock chains on the extracted layout
   * - 29
     - 2bbf987, run 26's build from the route repair
     - GDS, report-clocks (PASS), whole sign-off (SIGNOFF PASS)
     - +15.9 (signoff, func)
     - 0.0
     - +8.0 (signoff)
     - run 26's tree
     - run 26's 2,413 and 2,180, and 621 at route repair, 5,214 in all
     - 0
     - 0 (router)
     - 35,729
     - Macro clock chains on the extracted layout
   * - 30
     - 982c4f1, clean checkout
     - GDS, whole sign-off (SIGNOFF PASS), every own check (PASS)
     - +15.9 (signoff, func)
     - 0.0
     - +8.0 (signoff)
     - 478.3
     - 2,413, 2,180 at global route and 621 at route repair, 5,214 in all
     - 0
     - 0 (router, signoff DRC)
     - 35,729
     - Clean sign-off at the frozen outline
   * - 31
     - 982c4f1 with a trial tree, run 30's placement
     - tree stage
     - +1.1
     - 0.0
     - -1.6
     - 488.2
     - 3,319
     - not run
     - not run
     - not read
     - Clean sign-off at the frozen outline
   * - 32
     - 982c4f1 with a trial tree, run 30's placement
     - tree stage
     - +10.8
     - 0.0
     - -2.0
     - 477.1
     - 2,975
     - not run
     - not run
     - not read
     - Clean sign-off at the frozen outline
   * - 33
     - 66eb23e, clean checkout, then its own folder from the timing ECO
     - GDS, whole sign-off (SIGNOFF FAIL), report-clocks (FAIL)
     - +4.3 (global route)
     - 0.0
     - +3.7 (global route)
     - 437.6
     - 948, 1,372 at global route
     - 0
     - 0 (router)
     - not read
     - A shorter clock tree, chains by clock gate and spare cells
   * - 34
     - 675d990, clean checkout
     - GDS, whole sign-off (SIGNOFF PASS), every own check but report-clocks (FAIL)
     - +15.2 (signoff, func)
     - 0.0
     - +6.1 (signoff)
     - 357.8
     - 433, 844 at global route and 20 at route repair, 1,297 in all
     - 0
     - 0 (router, signoff DRC)
     - 32,054
     - A shorter clock tree, chains by clock gate and spare cells
   * - 35
     - 7ca545f, clean checkout
     - GDS, whole sign-off (SIGNOFF PASS), every own check but report-clocks (FAIL)
     - +24.4 (signoff, func)
     - 0.0
     - +8.4 (signoff)
     - 358.1
     - 360, 845 at global route and 13 at route repair, 1,218 in all
     - 0
     - 0 (router, signoff DRC)
     - 31,963
     - A shorter clock tree, chains by clock gate and spare cells
   * - 36
     - f550d1a, clean checkout, moved to a45ef0a before route repair
     - GDS, whole sign-off (SIGNOFF FAIL, hold), report-clocks (PASS)
     - +24.2 (signoff, func)
     - 0.0
     - -0.8 (signoff)
     - 358.1
     - 360 and 845 as in run 35, 58 at route repair
     - 0
     - 0 (router, signoff DRC)
     - 32,021
     - Far macro clock taps, smaller leaf buffers and Release 1.2
   * - 37
     - 3e11991, clean checkout
     - GDS, whole sign-off (SIGNOFF PASS), every own check but report-clocks (FAIL)
     - +18.7 (signoff, func)
     - 0.0
     - +3.1 (signoff)
     - 352.8
     - 314, 489 at global route and 60 at route repair, 863 in all
     - 0
     - 0 (router, signoff DRC)
     - 31,639
     - Far macro clock taps, smaller leaf buffers and Release 1.2
   * - 38
     - d5e373f with a stage after route repair that was not committed, on run
       35's route repair database
     - detailed route of the changed nets, stopped by DRT-1231 after 24
       minutes
     - not read
     - not read
     - not read
     - 358.1 (run 35's tree)
     - none added
     - not run
     - not reached
     - not read
     - Far macro clock taps, smaller leaf buffers and Release 1.2
   * - 39
     - a45ef0a's route repair on run 35's detailed route, then the extraction
       and the timing ECO, outside make
     - timing ECO
     - +20.2 (after the ECO, flow)
     - 0.0
     - -0.8 (after the ECO, flow)
     - 358.1 (run 35's tree)
     - run 35's 360 and 845, then 58 at route repair
     - 0 (run 35's)
     - 0 (router)
     - not read
     - Far macro clock taps, smaller leaf buffers and Release 1.2
   * - 40
     - a45ef0a with three tree settings on run 35's placement, the third
       committed as 3e11991
     - tree stage
     - +12.0, +16.1, +21.7
     - 0.0
     - +4.0, +4.2, +3.7
     - 370.3, 361.1, 352.8
     - 465, 319, 314
     - not run
     - not reached
     - not read
     - Far macro clock taps, smaller leaf buffers and Release 1.2
   * - 41
     - db72d03, run 37's folder from route repair on
     - GDS, whole sign-off (SIGNOFF PASS), every own check but report-clocks (FAIL)
     - +20.1 (signoff, func)
     - 0.0
     - +6.7 (signoff)
     - 352.8
     - 314, 489 at global route and 642 at route repair, 1,445 in all
     - 0
     - 0 (router, signoff DRC)
     - 32,221
     - Far macro clock taps, smaller leaf buffers and Release 1.2
   * - 42
     - 94d0755's timing ECO on the route repair databases of runs 37 and 41,
       outside make
     - timing ECO
     - +18.7 and +20.1 (flow)
     - 0.0
     - +4.3 and +6.7 (flow)
     - 352.8
     - as runs 37 and 41
     - 0
     - 0 (router)
     - not read
     - Far macro clock taps, smaller leaf buffers and Release 1.2
   * - 43
     - c60bb1d with ``REPAIR_HOLD_MARGIN=10``, run 37's folder from the timing
       ECO on
     - GDS, whole sign-off (SIGNOFF PASS), report-clocks (PASS)
     - +18.7 (signoff, func)
     - 0.0
     - +3.5 (signoff)
     - 352.8
     - 314, 489 at global route and 60 at route repair, 863 in all
     - 0
     - 0 (router, signoff DRC)
     - 31,639
     - Far macro clock taps, smaller leaf buffers and Release 1.2
   * - 44
     - c60bb1d, run 41's folder from the timing ECO on
     - GDS, whole sign-off (SIGNOFF PASS), report-clocks (FAIL)
     - +20.1 (signoff, func)
     - 0.0
     - +6.7 (signoff)
     - 352.8
     - 314, 489 at global route and 642 at route repair, 1,445 in all
     - 0
     - 0 (router, signoff DRC)
     - 32,221
     - Far macro clock taps, smaller leaf buffers and Release 1.2
   * - 45
     - route repair redrawing only changed nets, on run 37's detailed route
       (outside make)
     - route repair, stopped by the router
     - not read
     - not read
     - not read
     - 352.8
     - 314, 489 at global route and 642 at route repair
     - 0
     - 1,095,189 (router, first iteration)
     - not read
     - Hold and macro clock windows after the reroute, and Release 1.2
   * - 46
     - route repair keeping the guides of unchanged nets, on run 37's detailed
       route
     - timing ECO
     - +23.0 (before the ECO)
     - 0.0
     - +1.5 (before the ECO)
     - 352.8
     - 314, 489 at global route and 642 at route repair, 1,445 in all
     - 0
     - 0 (router)
     - not read
     - Hold and macro clock windows after the reroute, and Release 1.2
   * - 47
     - aa6f53e's timing ECO on run 41's route repair database
     - timing ECO
     - +10.2 (before the ECO)
     - 0.0
     - +1.2 (before the ECO)
     - 352.8
     - 314, 489 at global route and 642 at route repair, 1,445 in all
     - 0
     - 0 (router)
     - not read
     - Hold and macro clock windows after the reroute, and Release 1.2
   * - 48
     - 0ed7882's timing ECO on run 37's route repair database, from a copy of
       run 43's folder
     - GDS, whole sign-off (SIGNOFF PASS), report-clocks (PASS)
     - +17.6 (signoff, func)
     - 0.0
     - +3.1 (signoff)
     - 352.8
     - 314, 489 at global route and 60 at route repair, 863 in all
     - 0
     - 0 (router, signoff DRC)
     - 31,639
     - Hold and macro clock windows after the reroute, and Release 1.2
   * - 49
     - 0ed7882, clean clone
     - global route, stopped by hand once run 48 showed its result
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - Hold and macro clock windows after the reroute, and Release 1.2
   * - 50
     - 478d00b, clean clone
     - GDS, whole sign-off (SIGNOFF PASS), every own check (PASS); Release 1.2
     - +19.6 (signoff, func)
     - 0.0
     - +5.2 (signoff)
     - 352.8
     - 314, 489 at global route and 85 at route repair, 888 in all
     - 0
     - 0 (router, signoff DRC)
     - 31,664
     - Hold and macro clock windows after the reroute, and Release 1.2
   * - 51
     - 478d00b from route repair on, on run 37's detailed route, ahead of
       run 50
     - GDS, whole sign-off (SIGNOFF PASS), every own check (PASS)
     - +19.6 (signoff, func)
     - 0.0
     - +5.2 (signoff)
     - 352.8
     - 314, 489 at global route and 85 at route repair, 888 in all
     - 0
     - 0 (router, signoff DRC)
     - 31,664
     - Hold and macro clock windows after the reroute, and Release 1.2
   * - 52
     - 6793938, clean clone
     - route repair, stopped when the work was landed
     - not read
     - not read
     - not read
     - 352.8
     - 314, 489 at global route and 85 at route repair
     - 0
     - not read
     - not read
     - Hold and macro clock windows after the reroute, and Release 1.2
   * - 53
     - 58010ff, release run on run 50's database
     - signoff ``--release`` (SIGNOFF PASS, lock and record compared)
     - +19.6 (signoff, func)
     - 0.0
     - +5.2 (signoff)
     - 352.8
     - 888, as run 50
     - 0
     - 0 (signoff DRC)
     - 31,664
     - Hold and macro clock windows after the reroute, and Release 1.2
   * - 54
     - 6793938's timing ECO on run 51's route repair database
     - GDS, whole sign-off (SIGNOFF PASS), every own check (PASS)
     - +18.7 (signoff, func)
     - 0.0
     - +8.2 (signoff)
     - 352.8
     - 314, 489 at global route and 85 at route repair, 888 in all
     - 0
     - 0 (signoff DRC)
     - 31,664
     - Hold and macro clock windows after the reroute, and Release 1.2
   * - 55
     - b361173, clean clone
     - GDS, whole sign-off (SIGNOFF PASS), every own check (PASS)
     - +19.6 (signoff, func)
     - 0.0
     - +5.2 (signoff)
     - 352.8
     - 314, 489 at global route and 85 at route repair, 888 in all
     - 0
     - 0 (signoff DRC)
     - 31,664
     - The metal-only change for Release 1.3
   * - 56
     - patch trials 56a to 56j on run 50's final database
     - patch stage and finish, signoff on 56f, 56i and 56j
     - -36.0 (56a) to +19.6 (56j), flow
     - 0.0 (56j)
     - +4.3 (56d) to +5.2 (56j), flow, func
     - 352.8, as run 50
     - 888, as run 50
     - not read
     - 7 M3 corners (56f), 1 (56i), 0 (56j), signoff routing
     - 31,664
     - The metal-only change for Release 1.3
   * - 57
     - fea7b1f in run 55's folder, not clean
     - patch on run 55's database, both sign-offs (SIGNOFF PASS), every own check (PASS)
     - +19.6 (signoff, func, patched)
     - 0.0
     - +5.1 (signoff, patched)
     - 352.8
     - 888, as run 55
     - 0
     - 0 (signoff DRC and routing)
     - 31,664
     - The metal-only change for Release 1.3
   * - 58
     - 1cfebc7, clean clone
     - GDS, patch, both sign-offs (SIGNOFF PASS), every own check (PASS), patched slew at SS 315.1 ps against the 5% margin
     - +19.6 (signoff, func, patched)
     - 0.0
     - +5.1 (signoff, patched)
     - 352.8
     - 888, as run 55
     - 0
     - 0 (signoff DRC and routing)
     - 31,664
     - The metal-only change for Release 1.3
   * - 59
     - f2930f0 in run 58's folder, not clean
     - patch on run 58's database, both sign-offs (SIGNOFF PASS), every own check (PASS)
     - +13.0 (signoff, func, patched)
     - 0.0
     - +5.1 (signoff, patched)
     - 352.8
     - 888, as run 58
     - 0
     - 0 (signoff DRC and routing)
     - 31,664
     - The metal-only change for Release 1.3
   * - 60
     - 86ea2df with bit 4's select from ``_22899_`` and ``_13251_``, uncommitted, in run 58's folder
     - patch stage and finish, stopped before sign-off
     - -16.8 (flow, patched)
     - not read
     - +5.2 (flow, patched)
     - 352.8
     - 888, as run 58
     - not read
     - 0 (router)
     - 31,664
     - The metal-only change for Release 1.3
   * - 61
     - 65d2dd4, clean clone
     - GDS, patch, both sign-offs (SIGNOFF PASS), every own check (PASS), views; Release 1.3 is made from it
     - +13.0 (signoff, func, patched)
     - 0.0
     - +5.1 (signoff, patched)
     - 352.8
     - 888, as run 58, whose final DEF it equals
     - 0
     - 0 (signoff DRC and routing)
     - 31,664
     - The metal-only change for Release 1.3
   * - 62
     - b347e10, release run on run 61's database
     - signoff ``--release`` on ``reedling_tma-eco`` (SIGNOFF PASS, lock and record compared)
     - +13.0 (signoff, func, patched)
     - 0.0
     - +5.1 (signoff, patched)
     - 352.8
     - 888, as run 61
     - 0
     - 0 (signoff DRC and routing)
     - 31,664
     - The metal-only change for Release 1.3
   * - 63
     - c430c60, clean clone
     - global route at 833 ps, the folded RTL without retiming
     - +20.1 (flow, fast grade)
     - 0.0
     - +14.8
     - 399.5
     - 1,065 at the tree stage, 293 at global route
     - 0
     - not run
     - 30,442
     - The fast grade on a new base
   * - 64
     - 9ef88fa, run 61's route repair database
     - timing ECO with the port hold pass and finish at 909 ps, read at 833 ps
     - -55.0 (study, fast grade)
     - not read
     - +8.1 at 909 ps
     - as run 61
     - as run 61
     - as run 61
     - not run
     - 31,664
     - The fast grade on a new base
   * - 65
     - 6b677c3, clean clone
     - GDS, both sign-offs (SIGNOFF PASS), own checks (reset check could not run), views
     - +16.4 fast, +90.1 standard (signoff, func)
     - 0.0
     - +9.8 (signoff)
     - 359.4
     - 913 at the tree stage, 571 at global route, 98 at route repair
     - 0
     - 0 (signoff DRC and routing)
     - 31,745
     - The fast grade on a new base
   * - 66
     - c430c60, run 63's placement
     - tree stage with ``CLOCK_CLUSTER_DIAMETER`` 40
     - +0.4 (flow), as run 63
     - 0.0
     - +4.4
     - 399.5, as run 63
     - 1,065
     - not run
     - not run
     - 30,442
     - The fast grade on a new base
   * - 67
     - b86391d, clean clone
     - route repair, stopped by the out-of-memory killer
     - as run 65 to global route
     - 0.0
     - as run 65
     - 359.4
     - as run 65
     - 0
     - not run
     - 31,745
     - The fast grade on a new base
   * - 68
     - 5cd5cea, clean clone
     - placement, stopped
     - not read
     - not read
     - not read
     - no tree
     - no tree
     - not run
     - not run
     - not read
     - The fast grade on a new base
   * - 69
     - 29b93ab, clean clone
     - GDS, both sign-offs (SIGNOFF PASS), own checks (clock report FAIL on one macro window), reports, views
     - +22.0 fast, +95.7 standard (signoff, func)
     - 0.0
     - +8.1 (signoff)
     - 396.3
     - 719 at the tree stage, 803 at global route, 114 at route repair
     - 0
     - 0 (signoff DRC and routing)
     - 31,872
     - The fast grade on a new base
   * - 70
     - 29b93ab, run 69's placement
     - tree stage with ``CLOCK_BUFFER_DISTANCE`` 60
     - +3.1 (flow)
     - 0.0
     - +3.7
     - 396.5
     - 738
     - not run
     - not run
     - 28,665 at placement, as run 69
     - The fast grade on a new base
   * - 71
     - 29b93ab with the macro gates off the root net, run 69's placement
     - tree stage
     - -0.4 (flow)
     - -1.6
     - +1.7
     - 347.4, seven macro clock pins late or outside their window
     - 865
     - not run
     - not run
     - 28,665 at placement, as run 69
     - The fast grade on a new base
   * - 72
     - 29b93ab with the macro gates off the root net, run 69's placement
     - tree stage with ``MACRO_CLOCK_TAP_RADIUS`` 160
     - +0.1 (flow)
     - 0.0
     - +2.7
     - 354.5, table way 1's macro clock 30.3 ps late
     - not read
     - not run
     - not run
     - 28,665 at placement, as run 69
     - The fast grade on a new base
   * - 73
     - 29b93ab with the first form of the ECO's spread pass, on run 69's route repair database
     - timing ECO, finish, clock report (two macro windows outside)
     - +17.5 (flow)
     - 0.0
     - +8.1 (flow)
     - as run 69; clock report 331.8 mean, 58.3 spread
     - as run 69
     - as run 69
     - not run
     - 31,872
     - The fast grade on a new base
   * - 74
     - f464bad's timing ECO on run 69's route repair database
     - timing ECO, finish, clock report (bank 1's write clock 42.4 ps ahead)
     - +17.7 (flow)
     - 0.0
     - +8.1 (flow)
     - as run 69; clock report 337.9 mean, 54.8 spread
     - as run 69
     - as run 69
     - not run
     - 31,872
     - The fast grade on a new base
   * - 75
     - f464bad, clean clone
     - detailed route, stopped
     - +23.1 (global route)
     - 0.0
     - +2.9
     - 396.3
     - 719 at the tree stage, 753 at global route
     - 0
     - not run
     - not read
     - The fast grade on a new base
   * - 76
     - f464bad without the tree stage's spread pass, run 69's placement
     - global route
     - -11.2
     - -20.6
     - +9.0
     - 396.3
     - 719 at the tree stage, 1,151 at global route
     - 0
     - not run
     - not read
     - The fast grade on a new base
   * - 77
     - 1067f4b, run 69's placement
     - finish, clock report (two macro windows outside)
     - +25.5 (flow)
     - 0.0
     - -6.0 (flow)
     - 369.5; clock report 328.6 mean, 38.8 spread
     - 690 at the tree stage, 836 at global route, 27 at route repair
     - 0
     - 0 (router)
     - 31,760
     - The fast grade on a new base
   * - 78
     - 1067f4b, clean clone
     - GDS, both sign-offs (SIGNOFF FAIL, hold), own checks (clock report FAIL on two macro windows), reports, views
     - +25.5 fast, +99.2 standard (signoff, func)
     - 0.0
     - -4.0 (signoff)
     - 369.5; clock report 328.6 mean, 38.8 spread
     - 690 at the tree stage, 836 at global route, 27 at route repair
     - 0
     - 0 (signoff DRC and routing)
     - 31,760
     - The fast grade on a new base
   * - 79
     - run 77's route repair database with chain cells past the sixth and a second chain pass in the timing ECO
     - timing ECO, finish, clock report (two macro windows outside)
     - +24.0 (flow)
     - 0.0
     - -6.9 (flow)
     - as run 77; clock report 329.9 mean, 37.4 spread
     - as run 77
     - as run 77
     - not run
     - 31,760
     - The fast grade on a new base
   * - 80
     - as run 79 with the tap buffer tried before the registers
     - timing ECO, finish, clock report (two macro windows outside)
     - +24.0 (flow)
     - 0.0
     - -6.9 (flow)
     - as run 79
     - as run 77
     - as run 77
     - not run
     - 31,760
     - The fast grade on a new base
   * - 81
     - 1067f4b with ``MACRO_CLOCK_REHANG_TOLERANCE`` 100, run 77's routed database
     - route repair, timing ECO, finish, clock report (four macro windows outside)
     - +15.7 (flow)
     - 0.0
     - +8.3 (flow)
     - as run 77; clock report 328.7 mean, 37.9 spread
     - 690 at the tree stage, 836 at global route, 22 at route repair
     - as run 77
     - 0 (router)
     - 31,747
     - The fast grade on a new base
   * - 82
     - e0150ea
     - stopped during placement, the RTL changed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Register reads behind a drain start, and the shift mode's clocks
   * - 83
     - cbf7a4f
     - stopped during placement, the RTL changed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Register reads behind a drain start, and the shift mode's clocks
   * - 84
     - ce72acc
     - stopped during detailed route, the RTL changed
     - +4.3 (global route)
     - 0.0
     - +14.8 (global route)
     - 375.6
     - 798 at the tree stage
     - 0
     - not run
     - 28,835
     - Register reads behind a drain start, and the shift mode's clocks
   * - 85
     - fe69fa7, clean clone
     - GDS, both sign-offs (SIGNOFF PASS), own checks (clock report FAIL on two macro windows at a037ae7), reports, views
     - +15.5 fast, +89.2 standard (signoff, func)
     - 0.0
     - +10.0 (signoff)
     - 334.1; clock report 300.2 mean, 46.7 spread
     - 454 at the tree stage, 368 at global route, 60 at route repair
     - 0
     - 0 (signoff DRC and routing)
     - 31,101
     - Register reads behind a drain start, and the shift mode's clocks
   * - 86
     - fe69fa7 with route repair as before 4ee8f22, on run 85's routed database
     - GDS, both sign-offs (SIGNOFF PASS), own checks (clock report FAIL on two macro windows), reports, views
     - +15.2 fast, +88.9 standard (signoff, func)
     - 0.0
     - +8.0 (signoff)
     - as run 85; clock report 298.9 mean, 47.0 spread
     - 454 at the tree stage, 368 at global route, 10 at route repair
     - as run 85
     - 0 (signoff DRC and routing)
     - 31,051
     - Register reads behind a drain start, and the shift mode's clocks
