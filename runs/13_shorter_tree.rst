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

RUN35_SECTIONS
