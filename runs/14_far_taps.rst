Far macro clock taps, smaller leaf buffers and Release 1.2
==========================================================

Run 35, the clean run of the release 1.2 flow, passed signoff but gave up
three things that Release 1.1 holds or that the release asks for. Two macro
clock pins left their window of 20 to 40 ps, the worst register clock pin slew
at TT came within 3% of its 60 ps limit, and the clock network and the
standard cells drew more power at full load than the bars allow. This record
covers the causes, the changes to route repair, the tree stage and the timing
ECO, the trials that decided them (runs 38 to 40 and 42), the clean runs 36 and
37, and runs 41, 43 and 44, which took run 37 and run 41 on from a later stage.

Macro clock pins at the end of long trunk wires
-----------------------------------------------

On run 35's extracted route, before the timing ECO, the table's way 2 led its
registers by 33.5 ps at SS and 17.6 ps at FF, and way 0 by 44.8 and 33.0 ps.
Way 2's gate stood by ``clkbuf_leaf_10_clk_root``, which the trunk reaches over
about 122 um of wire, 77 ps at SS and 59 ps at FF. A wire's delay grows less
from FF to SS than a cell's, so such a leaf arrives early at SS against the
registers, whose clock delay is mostly in cells. The chain's flavours move the
SS lead about three times as far as the FF lead, so no flavour could bring way
2's FF lead up without taking its SS lead past 40 ps. The ECO's best was 39.4
and 19.6 ps. Way 0's chain was one ``BUFx12f`` already in RVT, which left the
ECO nothing to slow.

Route repair's chain model, fitted on the 16 extracted chains, listed every tap
of the ungated tree against way 2's targets. The best within the usual radius
of 60 um was predicted 20.0 ps off. From ``clknet_1_1__leaf_clk_root``, an
upper trunk level 118 um away, a gate and three buffers were predicted 1.3 ps
off. Route repair therefore now tries taps within ``MACRO_CLOCK_FAR_RADIUS``
(160 um) where no near tap comes within ``MACRO_CLOCK_REHANG_TOLERANCE`` (5 ps),
and takes a far chain when it is predicted nearer by more than that tolerance.
The gate moves with the chain to the tap, so its enable's setup slack must
cover the earlier clock and 0.6 ps for each micron of the move. The table's
way gates had 171 to 221 ps of enable slack at SS on run 35's layout.

Run 38 tried the other way first. A stage after route repair measured the
rerouted layout, hung chains again and redrew only the nets that changed, so
that the measured wires would stay. On run 35's route repair database the
router took 24 minutes and stopped in its second iteration with DRT-1231, a pin
without an access point on a net that the stage had not touched, as the route
repair stage's own comment records for single nets. The stage was dropped.

Run 39 ran route repair with the far taps on run 35's detailed route, then the
extraction and the timing ECO, outside make. Route repair hung seven chains
again, five of them from far taps, and predicted each within 1.7 ps. The
extracted leads came out far from those predictions: way 0 led by 74.6 ps at
SS and 49.9 ps at FF, way 3 by 67.9 and 46.0 ps. The model's delay per micron,
fitted on chains whose gate drives the whole distance to a ``BUFx12f`` beside
the pin, overstates a chain whose buffers split the distance. The far chains
have three or four buffers, though, and the ECO's flavours then had the range to
bring every pin inside.

.. list-table:: Macro clock leads on run 35's detailed route, ps at SS / FF (make report-clocks in run 35, the flow's reading in run 39)
   :header-rows: 1

   * - Pin
     - Run 35, final
     - Run 39, before the ECO
     - Run 39, after the ECO
   * - ``u_export_queue.bank[0].u_regfile.u_macro/wclk``
     - 32.8 / 24.2
     - 38.4 / 26.1
     - 33.1 / 24.3
   * - ``u_export_queue.bank[0].u_regfile.u_macro/rclk``
     - 29.6 / 21.6
     - 45.7 / 27.7
     - 31.3 / 22.4
   * - ``u_export_queue.bank[1].u_regfile.u_macro/wclk``
     - 32.3 / 21.4
     - 32.8 / 21.7
     - 32.8 / 21.7
   * - ``u_export_queue.bank[1].u_regfile.u_macro/rclk``
     - 31.9 / 27.9
     - 35.2 / 29.2
     - 25.0 / 25.8
   * - ``u_table.way[0].u_sram.u_macro/clk``
     - 44.8 / 33.0
     - 74.6 / 49.9
     - 27.5 / 34.3
   * - ``u_table.way[1].u_sram.u_macro/clk``
     - 36.0 / 28.2
     - 27.1 / 20.1
     - 36.6 / 23.3
   * - ``u_table.way[2].u_sram.u_macro/clk``
     - 39.4 / 19.6
     - 44.7 / 34.8
     - 27.5 / 28.2
   * - ``u_table.way[3].u_sram.u_macro/clk``
     - 34.0 / 27.3
     - 67.9 / 46.0
     - 28.8 / 32.9
   * - ``u_trie_level[0].u_level.u_sram.u_macro/clk``
     - 33.5 / 25.7
     - 32.1 / 25.1
     - 32.1 / 25.1
   * - ``u_trie_level[1].u_level.u_sram.u_macro/clk``
     - 26.4 / 23.6
     - 47.8 / 31.1
     - 26.3 / 24.0
   * - ``u_trie_level[2].u_level.u_sram.u_macro/clk``
     - 28.6 / 28.9
     - 36.6 / 32.0
     - 28.7 / 29.5
   * - ``u_trie_level[3].u_level.u_sram.u_macro/clk``
     - 33.5 / 21.7
     - 67.4 / 43.1
     - 32.3 / 31.1
   * - ``u_trie_level[4].u_level.u_sram.u_macro/clk``
     - 29.3 / 30.4
     - 26.3 / 31.5
     - 29.3 / 32.8
   * - ``u_trie_level[5].u_level.u_sram.u_macro/clk``
     - 26.4 / 22.5
     - 17.4 / 13.3
     - 37.7 / 20.5
   * - ``u_trie_level[6].u_level.u_sram.u_macro/clk``
     - 31.6 / 31.9
     - 31.9 / 33.5
     - 31.9 / 33.5
   * - ``u_trie_level[7].u_level.u_sram.u_macro/clk``
     - 35.2 / 25.1
     - 46.2 / 35.8
     - 30.8 / 30.0

Clock pin slew after the reroute
--------------------------------

Run 35's worst register clock pin slew at TT was 58.2 ps, at
``table_request[125]``, one of 19 registers on ``clknet_4_7__leaf_u_hash.config_clk``,
whose ``BUFx16f`` stands about 25 um from them. On the extracted detailed route
the pin read 53.6 ps at SS, under the tree stage's bound of 55 ps. Route
repair's reroute made it 60.8 ps at SS. Route repair now splits leaf nets above
48 ps (``ROUTE_CLOCK_PIN_SLEW``) before it reroutes, which covers a rise of 14%.
In run 39 it split that net, and the worst pin read 45.9 ps at SS after the
ECO.

Smaller leaf buffers
--------------------

By ``make power-report`` on run 35, the 565 ``BUFx16f`` buffers that drive
register clock pins under the gates drew 3.476 mW of the clock network's
5.046 mW at full load, 2.289 mW of it internal power, and the 60 root buffers
of the gated nets, also ``BUFx16f``, drew 0.629 mW. All 664 buffers that the
tree builder placed in run 35 were ``BUFx16f``, the largest of ``CTS_BUFFERS``.
Run 40
tried three ways to make those buffers smaller on run 35's placement. Each took
the tree stage with 2 to 4 threads, and each was judged by the tree stage's
report and by an estimate of the clock cells' power, ``report_power`` at SS on
placement parasitics with the default activity, which read 5.260 mW for run
35's own tree stage against 4.996 mW from ``make power-report`` on its final
database.

.. list-table:: Tree stage on run 35's placement (run 40)
   :header-rows: 1

   * - Tree
     - Insertion, max, ps
     - Spread, max, ps
     - Hold buffers
     - BUFx16f in the tree
     - Clock cells' power estimate, mW
   * - Run 35
     - 358.1
     - 61.5
     - 360
     - 664
     - 5.260
   * - ``-sink_clustering_buffer BUFx8``
     - 370.3
     - 61.5
     - 465
     - 638
     - 5.165
   * - ``-tree_buf BUFx8``
     - 361.1
     - 65.6
     - 319
     - 664
     - 5.276
   * - Leaf buffers sized after the tree builder
     - 352.8
     - 57.6
     - 314
     - 99
     - 3.707

The tree builder's own options changed only the buffers of the sink clusters
(27 of them) or none. The flow now sizes the leaves itself. After the tree
builder, each ``clkbuf_*`` buffer whose loads are all register clock pins takes
the smallest of ``BUFx8`` and ``BUFx12`` (``CLOCK_LEAF_BUFFERS``) that keeps
every one of its pins within 45 ps at SS (``CLOCK_LEAF_SLEW``) on placement
parasitics, before the branches are balanced. 566 leaves changed, 562 of them
to ``BUFx8``. The smaller leaves are slower, but balancing then needed fewer
buffers, and insertion, spread and the tree stage's hold buffers all fell.

Run 36, far taps on the old tree
--------------------------------

Run 36 ran ``make signoff`` on a clean clone of commit f550d1a, with an empty
``build/`` and an empty home folder, from 18:58. Route repair of that commit
crashed in run 39 when it read a path end's slack after another timing query
had freed it, so the clone was moved to a45ef0a, which reads the slack first,
while run 36 was still placing. No stage before route repair reads the file
that changed. Its tree is run 35's, and route repair took the same seven
chains and 58 hold buffers as run 39.

Every macro clock pin came out inside its window, 20.5 to 37.7 ps ahead at SS
and FF, and the worst register clock pin slew at TT was 43.0 ps against run
35's 58.2 ps. Signoff failed on hold by 0.8 ps in both modes::

    fail hold/func/FF: -0.000822 ns (at least 0), trie_token[330]$_DFF_P_/QN to u_trie_level[6].u_level.descend_q$_SDFF_PN0_/SI

The path is a scan shift link. Route repair's hold repair left it at +10.0 ps
on the extracted layout before the reroute, and the reroute took it to -1.9
ps. The link has no cell of its own whose flavour the timing ECO could slow.
The clock's spread at SS was 52.6 ps, over the 50 ps bar, against 49.4 ps in
run 35. Route repair now keeps 18 ps of hold margin (``REPAIR_HOLD_MARGIN``),
which covers such a loss.

Run 37, the sized leaves, and run 41 with more hold margin
----------------------------------------------------------

Run 37 ran ``make signoff`` on a clean clone of commit 3e11991, with an empty
``build/`` and an empty home folder, from 20:00. Its placed database has run
35's checksum, and its tree stage database has that of run 40's third tree
(4d923070166499a63db50874b82c553c). At global route it read a mean insertion
of 369.3 ps at SS on the max side against run 35's 375.7 ps, and a spread of
62.4 against 71.8 ps. Route repair hung seven chains again, five of them from
far taps, and added 60 hold buffers.

While run 37 was routing, run 36 failed on hold, and route repair's hold margin
was raised to 18 ps (db72d03). The running ``make`` had read the old margin, so
run 41 copied run 37's folder as it stood after detailed routing into a clone of
db72d03 and ran ``make signoff`` there. ``make`` took every stage up to the
detailed route as done, since their inputs and settings had not changed, and
ran route repair and everything after it. Run 41 is therefore not a clean run.
Its route repair made the same chain choices as run 37's and added 642 hold
buffers.

Both passed signoff with the die area goal::

    SIGNOFF PASS reedling_tma: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Runs 37 and 41 against the bars and the margins of Release 1.1
   :header-rows: 1

   * - Figure
     - Bar or margin
     - Run 35
     - Run 37
     - Run 41
   * - Setup at SS, func
     - +10 ps
     - +24.4 ps
     - +18.7 ps
     - +20.1 ps
   * - Hold at FF, func and shift
     - +5 ps
     - +8.4 ps
     - +3.1 ps
     - +6.7 ps
   * - Port register skew on ``clk``
     - 40 ps
     - 22.7 ps
     - 22.2 ps
     - 22.1 ps
   * - Worst slew at SS
     - 5% under 320 ps
     - 283.1 ps
     - 297.4 ps
     - 287.7 ps
   * - Worst clock pin slew at TT
     - 5% under 60 ps
     - 58.2 ps
     - 38.8 ps
     - 43.4 ps
   * - ``clk`` mean arrival and spread at SS
     - 340 ps and 50 ps
     - 310.2 and 49.4 ps
     - 308.9 and 48.1 ps
     - 307.8 and 47.7 ps
   * - Macro clock pins inside 20 to 40 ps at SS and FF
     - 16 of 16
     - 14
     - 14
     - 14
   * - Clock network at full load
     - 4.76 mW
     - 4.996 mW
     - 3.688 mW
     - 3.694 mW
   * - Standard cells at full load
     - 12.2 mW
     - 12.404 mW
     - 11.045 mW
     - 11.086 mW
   * - Idle and quarter load against full load
     - 13% and 38%
     - 9.2% and 36.6%
     - 9.7% and 37.1%
     - 9.7% and 37.1%
   * - IR drop on VDD and VSS
     - 3%
     - 1.09% and 1.12%
     - 1.11% and 1.11%
     - 1.07% and 1.11%
   * - Hold buffers, all stages
     - 2,000, aim 1,500
     - 1,218
     - 863
     - 1,445

Every other own check passed on both: SLVT share 3.10% and 3.04%, gated flops
98.46% (5,678 of 5,767), no SRAM enable violation, no unknown reset sample of
2,380, and 16 of 16 chains shifting. Run 37 missed the hold margin and two
macro clock pins, the export queue's bank 1 write clock at 18.7 ps at FF and
bank 0's read clock at 40.3 ps at SS. Run 41 held the hold margin and missed
two pins, bank 1's write clock at 18.7 ps at FF and the table's way 1 at 18.6
ps at FF. Run 41's route repair had reached +18.0 ps of hold before its reroute
and +1.2 ps after it. Run 37's worst hold path was run 36's, the scan link from
``trie_token[330]`` to ``u_trie_level[6].u_level.descend_q``, whose capture clock
follows the launch by 45 ps at FF.

The two trees drew 3.69 mW in the clock network at full load, 26% under run 35
and 30% under Release 1.1 (5.288 mW), and the gate branches 2.851 mW against
4.176 mW.

Run 42, the timing ECO on every cell that serves one macro pin
--------------------------------------------------------------

Each outlying pin's chain was already at the end of its flavour range, but the
cells above it were not. Bank 1's write clock comes from its own gate, which
clocks nothing else, and bank 0's read clock gate from a tree buffer that
drives only that gate. The timing ECO now tunes every clock cell that serves
one macro pin alone, from the pin up to the first cell whose output has another
load (94d0755). Run 42 ran this ECO, outside make, on the route repair
databases of runs 37 and 41 with their own extracted parasitics, and read the
leads as the flow reads them.

.. list-table:: Outlying macro clock pins after the ECO, ps ahead at SS / FF (run 42)
   :header-rows: 1

   * - Pin
     - Run 37's ECO
     - Run 42 on run 37
     - Run 41's ECO
     - Run 42 on run 41
   * - ``u_export_queue.bank[1].u_regfile.u_macro/wclk``
     - 27.9 / 18.7
     - 37.1 / 21.9
     - 29.3 / 18.7
     - 37.9 / 21.7
   * - ``u_export_queue.bank[0].u_regfile.u_macro/rclk``
     - 40.3 / 29.1
     - 34.2 / 26.9
     - 37.9 / 27.6
     - 31.7 / 25.3
   * - ``u_table.way[1].u_sram.u_macro/clk``
     - 38.5 / 20.7
     - 38.5 / 20.7
     - 35.8 / 18.6
     - 35.8 / 18.6

On run 37's database every pin came inside, 20.7 to 39.8 ps, with hold
unchanged at +4.3 ps in the flow's reading. On run 41's, way 1 stayed at 18.6
ps at FF. Its gate and buffer can move its SS lead about three times as far as
its FF lead, and the lead at SS exceeds the one at FF by 17.2 ps, so the best
pair of flavours reads 40.0 and 19.9 ps, still outside. Neither database was
taken through signoff after run 42's ECO.

Hold buffers and power against Release 1.1
------------------------------------------

``make hold-report`` on run 41's final database counts 1,445 hold buffers, 314
from the tree stage, 489 from global route and 642 from route repair. Run 37's
holds 863, with 60 from route repair. Route repair's 18 ps margin added most of
run 41's scan shift buffers.

.. list-table:: Hold buffers by class, Release 1.1 (run 30) and run 41
   :header-rows: 1

   * - Path class
     - Buffers, 1.1
     - Buffers, run 41
     - Paths under 0 ps without buffers, 1.1
     - Paths under 0 ps without buffers, run 41
     - Clock skew, 1.1, ps
     - Clock skew, run 41, ps
   * - Scan shift
     - 3413
     - 373
     - 638
     - 1
     - 15.1 / 42.8 / 79.9
     - 17.1 / 32.1 / 51.2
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
     - 36.3 / 36.3 / 36.3
   * - Gate against gate
     - 917
     - 429
     - 154
     - 22
     - 19.4 / 47.2 / 80.1
     - 21.8 / 37.0 / 48.2
   * - Cluster against cluster
     - 0
     - 0
     - 0
     - 0
     - none
     - none
   * - Into a macro
     - 348
     - 334
     - 3
     - 2
     - -3.5 / 4.7 / 19.0
     - -11.3 / 4.4 / 11.5
   * - From or to a port
     - 533
     - 308
     - 165
     - 130
     - 13.5 / 27.7 / 40.4
     - 18.2 / 34.9 / 38.4
   * - All
     - 5214
     - 1445
     - 961
     - 155
     - -3.5 / 41.0 / 80.1
     - -11.3 / 31.9 / 51.2

``make power-report`` gives the three workloads at SS. The clock trunk draws
more than in Release 1.1, as it did in run 35 (0.571 mW), since every leaf gate
now takes the ungated clock from it, and idle load rises with it, to 9.7% of
full load.

.. list-table:: Standard-cell power by group at SS, mW, full, quarter and idle load
   :header-rows: 1

   * - Group
     - Release 1.1 (run 30)
     - Run 41
   * - Clock network
     - 5.288 / 2.088 / 0.489
     - 3.694 / 1.567 / 0.622
   * - Clock trunk
     - 0.335 / 0.335 / 0.335
     - 0.544 / 0.544 / 0.544
   * - Gate branches
     - 4.582 / 1.626 / 0.127
     - 2.851 / 0.930 / 0.070
   * - Macro clock branches
     - 0.372 / 0.127 / 0.027
     - 0.298 / 0.093 / 0.008
   * - Registers
     - 4.821 / 1.509 / 0.143
     - 4.835 / 1.515 / 0.143
   * - Combinational logic
     - 2.560 / 0.913 / 0.115
     - 2.386 / 0.848 / 0.105
   * - Leakage
     - 0.199 / 0.218 / 0.245
     - 0.170 / 0.183 / 0.202
   * - Standard cells
     - 12.867 / 4.728 / 0.992
     - 11.086 / 4.113 / 1.072

Runs 43 and 44, the final ECO through signoff
---------------------------------------------

Runs 43 and 44 took the route repair databases of runs 37 and 41 through
94d0755's timing ECO and every later stage with ``make signoff`` at c60bb1d.
Run 43 set ``REPAIR_HOLD_MARGIN=10`` on make's command line, so that make took
run 37's route repair as done. Neither is a clean run. Both passed signoff::

    SIGNOFF PASS reedling_tma: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Run 43 held every macro clock pin inside its window, 20.7 to 39.8 ps ahead at
SS and FF, and ``make report-clocks`` passed, but hold at FF was +3.5 ps in
func and shift, on run 36's scan link from ``trie_token[330]``. Run 44 held
+6.7 ps of hold and +20.1 ps of setup, and ``make report-clocks`` failed on way
1 alone, 18.6 ps ahead at FF. Between them the flow meets every bar and every
margin of Release 1.1, but no one run does.

What failed or went unchecked
-----------------------------

- No release 1.2. Runs 37 and 41 each leave two macro clock pins outside the
  window, and run 37 holds only 3.1 ps of hold at FF. The ECO of run 42, now
  on main, brings every pin of run 37 inside but leaves way 1 of run 41 at
  18.6 ps at FF. No clean run of the final commit has been made.
- Run 41 is not a clean run. It took run 37's folder after detailed routing,
  and ``make`` reran route repair and the later stages at db72d03.
- Run 36's clone was moved from f550d1a to a45ef0a before route repair, which
  alone reads the changed file.
- Run 42's ECO databases went through no finish stage, signoff or own check
  outside runs 43 and 44, which are not clean runs either.
- Runs 39 and 40 ran outside make, on run 35's databases, and their figures
  are the flow's readings, not signoff's.
- Route repair's reroute moves hold and macro leads by up to 17 ps against its
  own extracted readings (run 41's hold from +18.0 to +1.2 ps). The chain model
  overstates the delay per micron of a chain whose buffers split the distance
  (run 39's way 0, predicted 1.7 ps from its lead and read 44.6 ps off at SS
  before the ECO).
- ``make worst-paths`` and ``make integration-figures`` were not run on runs
  37 and 41, and the integration notes keep Release 1.1's figures.
