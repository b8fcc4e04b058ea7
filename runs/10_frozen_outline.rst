Closure at the frozen outline
=============================

Runs 18 and 19 were ``make signoff`` on fresh clones, from an empty
``build/``, with the gated macro clocks, the frozen outline and the tree of
"Clock tree built to a budget". Run 18 took commit 40795a2 and run 19 commit a71922c, whose flow
differs from run 18's only in the order in which the placement stage repairs
the stitched scan nets. Each took about two hours and twenty minutes to the end
of signoff's run, on 4 threads and 8 for routing. Runs 20 and 21 took run 19's
build forward to later commits, from the timing ECO and from the route repair
on, and are not clean runs.

Run 19 wrote the same placed database and tree stage database as the two
folders of "Clock tree built to a budget" (md5 78bda86c40818c3fce644be608bfc46c and
a751dca1a4570f80b3b499d3fe6949e9), a third repeat from synthesis.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 18
     - Run 19
   * - Tree, setup and hold
     - +4.9 and +1.3 ps, 2,413 hold buffers
     - +4.9 and +1.3 ps, 2,413 hold buffers
   * - Global route, setup and hold
     - +24.3 and +14.3 ps, no overflow
     - +25.4 and +14.3 ps, no overflow
   * - Detailed route
     - 0 violations, 46 min
     - 0 violations, 43 min
   * - Route repair, extracted before repair
     - +2.9 and +1.9 ps
     - +13.2 and +1.4 ps
   * - Timing ECO, before its passes
     - +11.9 and +2.6 ps
     - -1.5 and -4.3 ps
   * - Finish, fresh reading
     - +16.5 and +2.5 ps
     - +15.8 and -4.4 ps
   * - Signoff
     - SIGNOFF PASS, setup +16.5 ps, hold +2.5 ps
     - SIGNOFF FAIL on hold, -4.4 ps on 8 endpoints

Global route now ends with about +25 ps of setup, where runs 8, 10 and 14 ended
at -38.8 to -53.3 ps, and the route repair stage moved no register for useful
skew. Both runs ended with hold short on a register feeding a register. In
run 18 it was ``trie_token[99]`` into ``table_request[99]``, in run 19 the scan
input of ``table_request[24]``::

    fail hold/func/FF: -0.004371 ns (at least 0), u_table.request_data[25]$_DFF_P_/QN
         to table_request[24]$_DFF_P_/SI; 8 of 13398 endpoints miss, by 0.01569 ns in all

Route repair had reached +15.0 ps of hold on its own estimate, and its reroute
then lost 12 to 19 ps. Such a path has no cell whose flavour the ECO could
slow, so its hold pass changed nothing in run 18. Commit f2bcf85 gave the ECO
a pass on the two clocks of such a path (``settle_hold_by_clock_flavours`` in
``flow/clock_tuning.tcl``). On run 18's database it changed 14 buffers and
the finish stage read +6.5 ps.

Run 20 took run 19's routed database through that ECO. It changed 27 clock
buffers and 6 path cells for hold, and signoff passed:

.. list-table::
   :header-rows: 1

   * - Item
     - Aim
     - Run 19
     - Run 20
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL
     - SIGNOFF PASS
   * - Setup at SS, func
     - +10 ps or more
     - +15.8 ps
     - +15.8 ps
   * - Hold at FF, func and shift
     - +5 ps or more
     - -4.4 ps
     - +3.5 ps
   * - Port register skew on clk
     - 40 ps or less
     - 35.0 ps
     - 17.1 ps
   * - Worst slew at SS
     - 304 ps or less
     - 298.4 ps
     - 298.4 ps
   * - Die area
     - 43,400 to 43,600 um2
     - 43,502.9 um2
     - 43,502.9 um2
   * - Static IR drop, VDD and VSS
     - 2.4%
     - 0.97 and 1.01%
     - 0.97 and 1.01%

Run 20's hold of +3.5 ps sits on ``response[239]`` into the scan input of
``table_request[118]``, 1.5 ps short of the aim. Commit 7013af0 had route
repair keep 25 ps of hold instead of 15, since its reroute loses up to 19 ps,
and run 21 took run 19's build from the route repair on at that commit. Its
hold repair found 4,585 endpoints under the margin and inserted 4,769 hold
buffers, against 566 at 15 ps in run 19, and the reroute after it began with
10,212 violations::

    [INFO RSZ-0046] Found 4585 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4769 hold buffers.
    [INFO DRT-0199]   Number of violations = 10212.

That is far more change than 1.5 ps asks for, with unmeasured costs in power
and routing, so commit 7250e8a set the margin back to 15 ps and run 21 was not
taken further into the record. A margin between the two, or hold repair with
the larger margin on the scan inputs alone, was not tried.

Power by group
--------------

The quarter-load check failed at 41.3% on run 9's layout. The table gives the
standard-cell power of the three workloads at SS on run 9's layout and on run
20's, from ``make power-report``, in mW. The macros' estimate is left out of
the ratios.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 9 full
     - Run 9 quarter
     - Run 9 idle
     - Run 20 full
     - Run 20 quarter
     - Run 20 idle
   * - Clock trunk
     - 0.460
     - 0.460
     - 0.460
     - 0.335
     - 0.335
     - 0.335
   * - Gate branches
     - 4.452
     - 1.667
     - 0.125
     - 4.592
     - 1.626
     - 0.126
   * - Macro clock branches
     - 0.517
     - 0.517
     - 0.517
     - 0.353
     - 0.122
     - 0.027
   * - Registers
     - 4.796
     - 1.504
     - 0.143
     - 4.819
     - 1.509
     - 0.143
   * - Combinational logic
     - 2.664
     - 0.943
     - 0.156
     - 2.559
     - 0.914
     - 0.115
   * - Leakage of R cells
     - 0.053
     - 0.054
     - 0.060
     - 0.060
     - 0.062
     - 0.070
   * - Leakage of L cells
     - 0.083
     - 0.097
     - 0.115
     - 0.058
     - 0.072
     - 0.084
   * - Leakage of SL cells
     - 0.228
     - 0.233
     - 0.250
     - 0.086
     - 0.090
     - 0.097
   * - Standard cells
     - 13.253
     - 5.476
     - 1.826
     - 12.861
     - 4.729
     - 0.997
   * - Share of full load
     - 100%
     - 41.3%
     - 13.8%
     - 100%
     - 36.8%
     - 7.8%

The macro clock gates took the macro clock branches from 0.517 mW in every
workload to 0.122 mW at quarter load and 0.027 mW idle. The leakage pass of the
ECO gave 3,472 logic cells the R flavour, and SL leakage fell from 0.228 to
0.086 mW. The SLVT share is now 3.0% of cells. ``make check-power`` reads
36.8% and 7.8%, inside the aims of 38% and 13%.

Macro clock window
------------------

``make report-clocks`` holds every macro clock to a lead of 20 to 40 ps at SS
and FF, and fails run 20 on 8 of the 16 pins::

    func SS clk: macro clock u_export_queue.bank[0].u_regfile.u_macro/wclk leads its registers by 73.1 ps
    func SS clk: macro clock u_trie_level[5].u_level.u_sram.u_macro/clk leads its registers by 69.4 ps
    func SS clk: macro clock u_trie_level[1].u_level.u_sram.u_macro/clk leads its registers by 63.8 ps
    func SS clk: macro clock u_trie_level[4].u_level.u_sram.u_macro/clk leads its registers by 19.8 ps

At the tree stage the leads lay between 15.9 and 46.1 ps. By the end of the
route repair ``trie_level[1]`` had grown from 46.1 to 72.7 ps at SS in run 18,
once the tree's long wires were extracted while the short chains changed
little. The ECO can only swap flavours, and the chains are built of R
buffers, so it can shorten a lead but not lengthen the chain's delay. A lead
that grows past 40 ps after the tree stays there. The fix is a chain of L
buffers, which the ECO can slow as well as speed up, or a chain hung again at
the route repair on extracted wires. Neither has been run.

Not run or not checked
----------------------

Runs 20 and 21 are not clean runs. The flow, RTL and checks of the last commit
are those of e161c18, which run 20 used from the timing ECO on. Later commits
change records and documents, and regenerate the bump sources for the frozen
outline, which run 20 used. No clean run covers e161c18 from an empty build.
The tree's insertion at SS is 427 ps by ``make report-clocks`` on run 20, with
a spread of 62 ps among ``clk``'s registers, against aims near 300 and 50 ps.
