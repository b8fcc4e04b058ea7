A shorter clock tree, chains by clock gate and spare cells
==========================================================

Release 1.1 (run 30) signed off with two weak points in its hand-off. ``clk``'s
mean register arrival at SS was 421.6 ps with 64.8 ps of spread, through ten
stages on the deepest branch, and the final database held 5,214 hold buffers,
14.6% of its cells. This record covers the changes of release 1.2 and the runs
that decided them, runs 33 and 34 and the trials between them.

Where the hold buffers were
---------------------------

``make hold-report`` finds every hold buffer of a final database by the name
that ``repair_timing -hold`` gives it, takes the stage that added it from the
first stage database that holds the name, and classes it by the worst FF hold
path through it. It then joins the nets around every hold buffer, times the
same paths again without the buffers (those nets on placement estimates, every
other net on the extracted SPEF), and reports each class's slack and the clock
skew on its paths, as min, median and max. On run 30 it took 5 minutes.

.. list-table:: Hold buffers of release 1.1 by class (run 30, make hold-report)
   :header-rows: 1

   * - Path class
     - Buffers
     - Tree stage
     - Global route
     - Route repair
     - Paths
     - Paths under 0 ps without buffers
     - Slack without buffers, ps
     - Slack with buffers, ps
     - Clock skew, ps
   * - Scan shift
     - 3413
     - 1439
     - 1650
     - 324
     - 2058
     - 638
     - -42.6 / 6.1 / 24.8
     - 8.0 / 23.4 / 47.1
     - 15.1 / 42.8 / 79.9
   * - One leaf branch
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - none
     - none
     - none
   * - Ungated against gated
     - 3
     - 1
     - 2
     - 0
     - 3
     - 1
     - -1.5 / 21.5 / 30.5
     - 31.3 / 40.1 / 41.0
     - 41.2 / 50.1 / 58.0
   * - Gate against gate
     - 917
     - 433
     - 346
     - 138
     - 531
     - 154
     - -32.5 / 9.1 / 29.9
     - 8.4 / 24.7 / 59.1
     - 19.4 / 47.2 / 80.1
   * - Cluster against cluster
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - none
     - none
     - none
   * - Into a macro
     - 348
     - 131
     - 82
     - 135
     - 284
     - 3
     - -3.5 / 10.3 / 36.0
     - 10.7 / 21.7 / 41.8
     - -3.5 / 4.7 / 19.0
   * - From or to a port
     - 533
     - 409
     - 100
     - 24
     - 212
     - 165
     - -14.1 / -4.1 / 54.1
     - 30.5 / 41.9 / 64.9
     - 13.5 / 27.7 / 40.4
   * - All
     - 5214
     - 2413
     - 2180
     - 621
     - 3088
     - 961
     - -42.6 / 6.5 / 54.1
     - 8.0 / 23.8 / 64.9
     - -3.5 / 41.0 / 80.1

Two results set the work. Scan shift paths carried 3,413 of the 5,214 buffers,
and 2,948 buffers drove nothing but scan inputs, because the stitch followed
location and neighbours on a chain sat on different branches with a median of
42.8 ps of skew. And of the 3,088 paths through a hold buffer, only 961 failed
hold at FF without their buffers. The rest were padded to the repair margins,
5 ps at the tree stage and 15 ps at global route and route repair. Detailed
routing and the timing ECO added none, and no hold buffer changed its cell after
it was added. The run records had counted the tree stage and route repair but
not global route's 2,180, and now count all three. Run 26 had 5,202 hold buffers
in the same classes.

Chains by clock gate
--------------------

The stitch now groups the flops by the clock gate that clocks them, keeps each
gate's group whole on its chain, walks each group as a serpentine over its own
box, and takes groups nearest first. Chains pass from one gate to the next at 60
points where release 1.1's passed 2,778 times. On run 30's global placement
with run 30's flow otherwise, the tree stage added 1,072 hold buffers against
2,413, of which 7 against 1,260 drove only scan inputs, and global route added
948 against 2,180. The scan wire grew from 23,645 to 25,265 um. Shift setup has
about 9 ns to spare, so the longer wire costs nothing. ``make check-scan-shift``
and the floorplan rules pass on the new chains, and each fails on a damaged
copy of them.

A tree built from the floorplan
-------------------------------

The deepest branch of run 30 passed the port and root buffer (28.9 ps at SS),
three levels of the root tree (132.4 ps), the table's cluster gate (48.1 ps),
two buffers (50.3 ps), a leaf gate (34.5 ps), and two buffers and the wire
(67.5 ps). The tree builder put a buffer of its own at the head of every net,
which below a gate only repeats the gate, and built three levels over the
root's twenty or so loads.

A first trial removed those head buffers after the tree builder and made the
gates stronger. Balancing then saw each leaf buffer under a cluster gate as a
branch of its own, added 889 balance buffers against 121, and the tree-stage
insertion rose to 504.8 ps. It was not taken.

Commit c2b5827 then had the flow build the tree itself. Each gate drove one
level of leaf buffers, one for each cluster of at most 30 registers within 40 um, and each
root buffer drove a centre buffer and SLVT trunk leaves. With trunk leaves of
70 um, the centre drove 14 of them over 131 fF, and the trunk stage alone took
about 100 ps at SS. At 110 um it drove 5, and on run 30's placement the
balanced tree reached 451.7 ps with 42.5 ps of spread among the register
groups, against run 30's 478.3 ps. The latest branch then passed a trie cluster
gate that drove 8 leaf gates and 2 leaf buffers over a 68 um column, with a
slew of 144 ps and 108 ps for the stage, and the leaf gate below it took 98 ps.
Two gate stages in series set the insertion.

One gate stage on every branch
------------------------------

A trial on the same placement moved every leaf gate's clock input from its
cluster gate's output to the cluster gate's own clock net, which the RTL can do
without changing the function by ANDing the cluster's enable into each leaf
enable. The balanced tree then reached 326.7 ps with 41.6 ps of spread, and
needed 280 balance buffers against 428.

The change was proposed with that figure, and one reading of it against the
specification before it entered the RTL found two serious points, both on
timing. The leaf enables' timing had not been measured, and eight leaf gates
already had under 100 ps of gating slack in run 30, most on the reset's fanout.
And the export arbiter's cluster enable is a wide OR of the very terms that its
leaf enables use, so there the AND only adds delay. The arbiter's four leaf
gates therefore take ``clk`` with their enables unchanged, and every other leaf
gate takes ``clk`` with the cluster enable ANDed in. Each unit asserts that its
leaf enables lie within its cluster enable. The bench (16 items), coverage,
mutants and the design checks of signoff passed on the changed RTL, as did
``make check-sram-enables`` and ``make check-reset-x``. The design review table
has the change as its own row.

On its own placement, the tree stage of the changed RTL reached 334.2 ps and
added 583 hold buffers, against 437.6 ps and 948 for the unchanged RTL with the
same flow (run 33). The cost is clock power at low load. With every leaf gate on
the root clock, the gates' clock pins toggle in every cycle. On tree-stage
estimates, with that tree's strong gates in ``ICGx8DC_ASAP7_75t_R``, idle power
rose from 8.1% to 10.8% of full load and quarter-load power from 37.3% to
37.9%. That cell's clock pin loads 5.6 fF where ``ICGx5_ASAP7_75t_R``'s loads
2.1 fF, so run 34 took ``ICGx5`` for them. The tree builder's gates are all
``ICGx3_ASAP7_75t_R``, whose clock pin also loads 2.1 fF.

A fanout tree for the way select
--------------------------------

Run 30's worst setup path ran from ``u_table.u_walker.way[0]`` to
``drain_word[40]`` through ten buffers and 536 ps. Timing-driven placement
built the first level, global route's design repair split each branch into
chains of fanout buffers at a fanout of 24, and route repair put a hold buffer
in front of all 351 loads to fix a scan path. The way register's two outputs
and their inverters load 351, 171, 176 and 98 pins. At placement each now gets
a tree made for its loads, leaves of at most 24 pins at their centroids,
branch buffers over the far leaves and a root beside the register, sized until
every pin is under 55 ps on placement estimates, and marked so that repair
keeps its shape. On run 30's placement the worst drain-word path through the
select kept 294.3 ps of slack at global route against 27.6 ps. Hold repair put
nothing at the tree roots.

Spare cells
-----------

Twenty-five groups of spare cells stand in the three channels, the middle band
and the east gap, as the specification's "Spare cells" gives them. They go in
after global placement and before the stitch, so the placed database that CI
checks holds them. Their flops stand off the chains with their clocks tied
low. The floorplan rules, the scan shift check and the gated-flop check count
them and fail on a database with group 13 removed. Signoff's structure and
equivalence checks passed on a tree-stage database that held them. Their
leakage at SS is 231 nW.

Route database checksums
------------------------

Runs 26 and 30 wrote global and detailed route databases of different
checksums, whose DEFs and guides are byte for byte equal. A parse of the two
binary databases found every byte equal but for the router's table of pin
access points. For each access point it keeps a list of the instance pins that
point to it, and the incremental pin access of each reroute appends a pin to
that list every time it updates the pin and never removes the old entry. In
the two global route databases, 19 of 18,954 lists hold one entry more or less
(186,128 against 186,123 entries), and each pair of lists holds the same set of
pins. Every one of 117,274 pins takes the same access point. Two more global
routes of run 30's tree database, in two folders, wrote two more checksums and
the same DEF and guides. Written one step at a time, two runs of one thread
were equal up to the first incremental reroute and parted there. The lists are
read only when an access point is deleted, to unhook its pins, which does not
depend on their order or repeats. The difference is therefore harmless, and
the flow compares these stages by their DEF and guides, not by the database's
checksum. Nothing in the flow removes it.

Faults met on the way
---------------------

Run 33, a clean ``make signoff`` of commit 66eb23e (the tree, the chains, the
spare cells and the select trees, without the gate change), stopped in the
timing ECO::

    [ERROR ODB-0368] Attempt to change master of dont_touch instance fanout_tree_2_leaf_0

The ECO's leakage pass may change a cell's flavour, and the select trees'
buffers were dont_touch. The same database showed that those 48 buffers had no
supply connections, since ``global_connect`` skips dont_touch cells. The trees
now connect their supplies before they become dont_touch, and the ECO releases
them. Two faults of the checks' netlist simulation came out of tree-stage
trials. The select trees named each net as its buffer, which Verilator refuses,
and with some 60 gates on the root clock, Verilator 5.046 stopped with an
internal error in its V3Localize pass at the bench's clock. The nets now take
a suffix, and the checks' clock gate model assigns its latch without blocking.
The model also covers every ICG drive strength, where it had matched only
single-digit names and stopped at ``ICGx8DC``.

Runs 33 and 34, the tree from the floorplan
-------------------------------------------

Run 33 ran ``make signoff`` on a clean clone of commit 66eb23e, with the tree
from the floorplan and the RTL of Release 1.1. After the ECO's fault above it
was taken forward from the ECO in its own folder with the fixed ECO script, so
its later figures are not a clean run's. Its tree stage added 948 hold buffers
and global route 1,372. ``make report-clocks`` read a mean arrival of 399.3 ps
at SS with 69.3 ps of spread, and five macro clock pins outside their window.

Run 34 ran ``make signoff`` on a clean clone of commit 675d990, with the tree
from the floorplan, the gate change and the fixes above, from 14:23, with 68 minutes of
flow stage time. Detailed routing took 11 minutes and route repair 12, against
40 and 45 in run 30, since the tree stage and global route added 433 and 844 hold
buffers and route repair 20. Signoff passed::

    SIGNOFF PASS reedling_tma: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +15.2 ps at SS and hold +6.1 ps at FF. Every own check passed but
``make report-clocks``. The mean arrival of ``clk`` at SS was 338.1 ps, with
59.6 ps of spread, and standard cells drew 11.272 mW at full load, 3.875 mW of
it in the clock network, against 12.867 and 5.289 mW in run 30. Idle power was
10.3% and quarter-load power 37.6% of full load. But ten macro clock pins left
their window at SS or FF::

    func SS clk: macro clock u_trie_level[3].u_level.u_sram.u_macro/clk leads its registers by 49.1 ps, outside the window of 20 to 40 ps
    func FF clk: macro clock u_table.way[3].u_sram.u_macro/clk leads its registers by 13.0 ps, outside the window of 20 to 40 ps

Before the ECO, every pin's lead at SS exceeded its lead at FF, by up to 32.4 ps
(``u_table.way[1]``, 57.5 and 25.1 ps), where run 30's differed by -6.6 to
+6.9 ps. A chain can shift that difference only by its flavours, about 6 ps for
each buffer moved from LVT to RVT, so no chain fitted the window of 20 ps. The
register branches explain it. With every gate one stage below the trunk, all
branches but the latest waited in chains of RVT balance buffers, 415 in all
against 121 in run 30, up to five on one branch, whose delay grows about 2.2
times from FF to SS. The macro chains reach their pins over long wires from a
few trunk leaves, and wire delay does not change with the corner. Run 34 keeps
the margin of Release 1.1 on every item but this window, which decides against
the tree from the floorplan.

Run 35, the tree builder with one gate stage
--------------------------------------------

Run 35 ran ``make signoff`` on a clean clone of commit 7ca545f, with an empty
``build/`` and an empty home folder, from 15:39, with 121 minutes of flow
stage time. It builds the tree with the tree builder and its LVT buffers, as
Release 1.1 did, on the changed RTL, with the chains by clock gate, the spare
cells, the select trees and the fixes above. Its placed database has the same
checksum as run 34's (bb7ca6169910ccc3cffaf2804774902d). With no gate behind
another, the tree stage balanced its branches with 83 buffers against 121 in
run 30 and 415 in run 34, and reached 358.1 ps, the figure of run 34's tree.
A macro's lead at SS differed from its lead at FF by -14.4 to +7.9 ps at global
route.

Route repair added 13 hold buffers and hung 3 macro clock chains again, and
rerouted the whole block, which took 44 minutes where run 34's took 12.
Detailed routing took 43 minutes, and the GDS was written at 17:39. The
finish stage read::

    setup_wns_ps 24.4
    hold_wns_ps 8.4
    utilization_pct 53.5
    cells 31963

Signoff's whole run passed, the die area goal included::

    SIGNOFF PASS reedling_tma: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +24.4 ps in func (TT +173.9, FF +251.5) and hold at FF +8.4 ps
in func and shift. The port register skew on ``clk`` is 22.7 ps, the worst
slew at SS 283.1 ps, 11.5% under 320 ps, and the worst clock pin slew at TT
58.2 ps, 3.0% under 60 ps. IR drop at full load is 1.09% on VDD and 1.12% on
VSS. Every own check passed but ``make report-clocks``, which read::

    func SS clk: macro clock u_table.way[0].u_sram.u_macro/clk leads its registers by 44.8 ps, outside the window of 20 to 40 ps
    func FF clk: macro clock u_table.way[2].u_sram.u_macro/clk leads its registers by 19.6 ps, outside the window of 20 to 40 ps

Way 0's chain is its gate and one ``BUFx12f`` in RVT, the slowest flavour, and
way 2's its gate and one ``BUFx12f`` in SLVT, the fastest, so the ECO's flavour
pass could move neither into the window. Route repair had predicted them 8.1
and 9.0 ps from the middle of the window and kept their chains. The other 14
pins lie inside, and a macro's lead at SS differed from its lead at FF by -9.6
to +20.0 ps before the ECO.

``make report-clocks`` gave ``clk`` a mean register arrival of 310.2 ps at SS
with 49.4 ps of spread, 236.5 ps at TT and 195.5 ps at FF, and ``host_clk``
200.7, 151.2 and 123.7 ps.

The hold buffers by class, release 1.1 beside run 35, from ``make
hold-report``. Each class gives the buffers, the paths that fail hold at FF
without their buffers, and the clock skew on the paths (min, median, max).

.. list-table:: Hold buffers by class, Release 1.1 (run 30) and Release 1.2 (run 35)
   :header-rows: 1

   * - Path class
     - Buffers, 1.1
     - Buffers, 1.2
     - Paths under 0 ps without buffers, 1.1
     - Paths under 0 ps without buffers, 1.2
     - Clock skew, 1.1, ps
     - Clock skew, 1.2, ps
   * - Scan shift
     - 3413
     - 225
     - 638
     - 0
     - 15.1 / 42.8 / 79.9
     - 28.3 / 35.8 / 53.4
   * - One leaf branch
     - 0
     - 0
     - 0
     - 0
     - none
     - none
   * - Ungated against gated
     - 3
     - 1
     - 1
     - 0
     - 41.2 / 50.1 / 58.0
     - 47.1 / 47.1 / 47.1
   * - Gate against gate
     - 917
     - 467
     - 154
     - 76
     - 19.4 / 47.2 / 80.1
     - 25.3 / 41.2 / 57.5
   * - Cluster against cluster
     - 0
     - 0
     - 0
     - 0
     - none
     - none
   * - Into a macro
     - 348
     - 161
     - 3
     - 0
     - -3.5 / 4.7 / 19.0
     - -8.8 / 6.6 / 14.6
   * - From or to a port
     - 533
     - 364
     - 165
     - 110
     - 13.5 / 27.7 / 40.4
     - 18.9 / 28.3 / 31.7
   * - All
     - 5214
     - 1218
     - 961
     - 186
     - -3.5 / 41.0 / 80.1
     - -8.8 / 33.9 / 57.5


The three workloads' standard-cell power by group, from ``make power-report``
at SS. The clock network is the trunk, the gate branches and the macro clock
branches.

.. list-table:: Standard-cell power by group at SS, mW, full, quarter and idle load
   :header-rows: 1

   * - Group
     - Release 1.1 (run 30)
     - Release 1.2 (run 35)
   * - Clock network
     - 5.288 / 2.088 / 0.489
     - 4.996 / 1.975 / 0.660
   * - Clock trunk
     - 0.335 / 0.335 / 0.335
     - 0.571 / 0.571 / 0.571
   * - Gate branches
     - 4.582 / 1.626 / 0.127
     - 4.176 / 1.326 / 0.083
   * - Macro clock branches
     - 0.372 / 0.127 / 0.027
     - 0.249 / 0.077 / 0.005
   * - Registers
     - 4.821 / 1.509 / 0.143
     - 4.836 / 1.515 / 0.143
   * - Combinational logic
     - 2.560 / 0.913 / 0.115
     - 2.386 / 0.849 / 0.107
   * - Leakage
     - 0.199 / 0.218 / 0.245
     - 0.186 / 0.204 / 0.226
   * - Standard cells
     - 12.867 / 4.728 / 0.992
     - 12.404 / 4.543 / 1.135


The five worst setup paths at SS and hold paths at FF in func, of the ``clk``
group, with the launch clock's arrival (late for setup, early for hold) and the
capture clock's (``make worst-paths``)::

    worst_paths func SS max on /var/cache/reedling_tma/run35/main/build/flow/6_final.odb with /var/cache/reedling_tma/run35/main/build/flow/6_final.spef
    slack    launch_clock     capture_clock    startpoint -> endpoint
    24.4     340.6            277.8            phase_b$_SDFF_PN0_/QN -> drain_word[16]$_DFF_P_/D
    24.6     340.6            278.7            phase_b$_SDFF_PN0_/QN -> drain_word[21]$_DFF_P_/D
    26.0     339.2            294.5            u_table.t2_bypass[3]$_SDFF_PN0_/QN -> u_table.entry[14]$_DFF_P_/D
    26.1     339.2            292.5            u_table.t2_bypass[3]$_SDFF_PN0_/QN -> u_table.entry[72]$_DFF_P_/D
    26.6     341.1            294.6            u_table.t2_bypass[2]$_SDFF_PN0_/QN -> u_table.entry[69]$_DFF_P_/D

    worst_paths func FF min on /var/cache/reedling_tma/run35/main/build/flow/6_final.odb with /var/cache/reedling_tma/run35/main/build/flow/6_final.spef
    slack    launch_clock     capture_clock    startpoint -> endpoint
    8.4      162.1            213.2            trie_token[831]$_DFF_P_/QN -> u_trie_level[4].u_level.count_data[151]$_DFF_P_/D
    9.0      178.7            235.2            trie_token[104]$_DFF_P_/QN -> table_request[104]$_DFF_P_/D
    9.2      178.9            235.5            trie_token[109]$_DFF_P_/QN -> table_request[109]$_DFF_P_/D
    9.4      171.5            212.1            trie_token[1171]$_DFF_P_/QN -> u_trie_level[2].u_level.count_data[151]$_DFF_P_/D
    9.5      178.8            235.1            trie_token[105]$_DFF_P_/QN -> table_request[105]$_DFF_P_/D

The way select's paths no longer lead. The worst setup path now launches from
``phase_b`` and ends on the drain word, 24.4 ps short of the period.

Bars and margins
----------------

.. list-table:: Release 1.2's bars and Release 1.1's margins
   :header-rows: 1

   * - Item
     - Bar or margin
     - Release 1.1 (run 30)
     - Run 34
     - Run 35
   * - Mean arrival of ``clk`` at SS
     - at most 340 ps
     - 421.6 ps
     - 338.1 ps
     - 310.2 ps
   * - Spread among ``clk``'s registers at SS
     - at most 50 ps
     - 64.8 ps
     - 59.6 ps
     - 49.4 ps
   * - Hold buffers
     - at most 2,000, aim 1,500
     - 5,214
     - 1,297
     - 1,218
   * - Clock network at full load
     - at most 4.76 mW
     - 5.288 mW
     - 3.875 mW
     - 4.996 mW
   * - Standard cells at full load
     - at most 12.2 mW
     - 12.867 mW
     - 11.272 mW
     - 12.404 mW
   * - Setup at SS, func
     - +10 ps or more
     - +15.9 ps
     - +15.2 ps
     - +24.4 ps
   * - Hold at FF, func and shift
     - +5 ps or more
     - +8.0 ps
     - +6.1 ps
     - +8.4 ps
   * - Port register skew on ``clk``
     - at most 40 ps
     - 29.8 ps
     - 26.1 ps
     - 22.7 ps
   * - Macro clock pins inside 20 to 40 ps at SS and FF
     - all 16
     - 16
     - 6
     - 14
   * - Worst slew at SS
     - 5% under 320 ps
     - 8.6% under
     - 11.2% under
     - 11.5% under
   * - Worst clock pin slew at TT
     - 5% under 60 ps
     - 23.5% under
     - 34.3% under
     - 3.0% under
   * - Idle and quarter-load power
     - at most 13% and 38% of full load
     - 7.7%, 36.7%
     - 10.3%, 37.6%
     - 9.2%, 36.6%
   * - Die area goal and signoff
     - 43,400 to 43,600 um2, SIGNOFF PASS
     - met
     - met
     - met

No release 1.2 is made. Run 35 meets the insertion, spread and hold buffer
bars, but two macro clock pins leave the window that Release 1.1 holds, its
worst clock pin slew at TT comes within 3% of the limit, and its clock network
and standard cells draw 4.996 and 12.404 mW at full load, over the bars of 4.76
and 12.2 mW. The tree builder's gate branches, with two LVT buffer levels under
each gate, draw 4.176 mW where run 34's one leaf level drew 2.929 mW. Run 34
meets the power bars and the insertion bar, but not the spread bar, and ten
macro clock pins leave their window. Release 1.1 (commit 44c4802, run 30)
remains the block's release, and ``signoff/pending`` lists the macro clock
window of run 35 with its cause.

What failed or was not run
--------------------------

- ``make report-clocks`` failed on runs 33, 34 and 35, on 5, 10 and 2 macro
  clock pins.
- Run 33 stopped in the timing ECO and was taken on in its own folder, so its
  later figures are not a clean run's. Its signoff failed on the select trees'
  net names and missing supplies, which runs 34 and 35 fix.
- No release run was made, and the integration notes keep Release 1.1's
  figures from run 30.
- The chain model of route repair predicted way 0's and way 2's chains 8 to 9 ps
  from the middle of the window, and the extracted leads came out 14.8 and 10.4
  ps from it. A chain hung again after the reroute, or one more stage of delay,
  was not tried.
- The spare cells' hookup in an actual metal-only fix was not tried.
- The macro views are typical-only, so every figure through a macro and every
  macro power figure is an estimate.

