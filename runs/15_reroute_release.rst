Hold and macro clock windows after the reroute, and Release 1.2
================================================================

Runs 43 and 44 left one margin of Release 1.1 each. On run 37's route, with
route repair's 10 ps hold margin, every macro clock pin came inside its window
of 20 to 40 ps, but hold at FF was +3.5 ps against +5 ps. On run 41's route,
with an 18 ps margin, hold was +6.7 ps, but the table's way 1 led its registers
by only 18.6 ps at FF. This record covers two attempts to keep route repair's
reroute nearer the extraction it chooses by (runs 45 and 46), the timing ECO's
flavour search on way 1 (run 47), the ECO's wider hold pass on run 37's route
(run 48), the port budgets that the flow read before the parasitics, and run
50, the clean run from which Release 1.2 is made.

Redrawing only the changed nets
-------------------------------

Route repair chooses macro clock chains and hold buffers on the extracted
route, then removes every signal wire and routes the block again from a fresh
global route. In run 41 that reroute moved way 1's lead from 29.6 ps at SS and
21.4 ps at FF, as route repair read it, to 20.0 and 13.3 ps, before the timing
ECO, and in run 36 it moved a scan link's hold from +10.0 to -1.9 ps. Both
trials below ran on run 37's detailed route (the input of runs 41 and 44), with
route repair's margin at 18 ps.

Run 45 followed the usual ECO order. Route repair started an incremental global
route before its edits, locked every cell that it had not added or resized
while it legalized the new ones, and removed the wires of the 602 nets whose
pins had changed or moved. The router's first iteration ended with 1,095,189
violations, and the router then stopped::

  Completing 100% with 1095189 violations.
  Error: checkConnectivity break, net desc_data[32]

This is the failure that route repair's own comment already recorded for kept
wires beside new guides. The trial was dropped.

Run 46 kept the incremental global route and the locked legalization, so that
every net that repair left alone kept its guide, and removed every signal wire
before the router, as before. The router finished clean in about the same time
(route repair 2,817 s against 2,580 s in run 41). The leads did not stay:

.. list-table::
   :header-rows: 1

   * - Pin
     - Route repair's reading (SS / FF, ps)
     - After the reroute, before the ECO
     - After the ECO, error from 30 ps
   * - ``u_table.way[1]``
     - 29.6 / 21.4
     - 36.8 / 28.7
     - 6.8
   * - ``u_table.way[2]`` (hung again)
     - 30.0 / 31.9
     - 17.5 / 12.2
     - 11.4
   * - ``u_table.way[0]``
     - 38.2 / 26.2
     - 40.8 / 31.2
     - 10.8
   * - ``u_trie_level[5]`` (hung again)
     - 44.2 / 38.8
     - 66.9 / 46.5
     - 4.8

Way 1 moved by 7 ps the other way this time, and two pins ended outside the
window against one in run 44. Keeping the guides does not keep the leads, so
the change was not kept.

Way 1's chain in run 44
-----------------------

The timing ECO set the flavour of each cell that serves one macro clock pin in
two sweeps, one cell at a time. It now tries every combination of up to six
such cells. Run 47 ran the new ECO on run 41's route repair database, the input
of run 44. Way 1 stayed 11.4 ps from its lead. Its exclusive cells are one
``BUFx12f`` and the way's own gate, and none of their nine combinations fits
the window at both corners (leads against the way's 434 registers, whose mean
arrival is 313.1 ps at SS and 195.4 ps at FF):

.. list-table::
   :header-rows: 1

   * - Buffer
     - Gate
     - Lead at SS (ps)
     - Lead at FF (ps)
   * - R
     - R
     - 20.0
     - 13.3
   * - L
     - R
     - 29.8
     - 16.6
   * - SL
     - R
     - 35.8
     - 18.6
   * - R
     - L
     - 31.5
     - 16.7
   * - L
     - L
     - 40.6
     - 20.0
   * - SL
     - L
     - 46.2
     - 21.9
   * - R
     - SL
     - 38.4
     - 18.9
   * - L
     - SL
     - 47.1
     - 22.0
   * - SL
     - SL
     - 52.5
     - 23.9

Each faster step moves the SS lead about three times as far as the FF lead, so
a lead of 20 ps at FF comes only with about 40 ps or more at SS. On this route
the pin cannot meet its window without another chain, and route repair's
reroute decides which route a run gets. The search stays in the ECO. With it
and the wider hold pass below, run 48's ECO left bank 0's write clock 7.2 ps
from its lead against 8.5 ps in run 43, and trie level 6's 0.4 ps against
2.7 ps.

Hold on run 37's route
----------------------

Run 37's route repair database, with the 10 ps margin, is the one on which
run 43 put every macro clock pin inside. Its worst hold path at FF before the
ECO was the scan link from ``trie_token[330]`` to
``u_trie_level[6].u_level.descend_q``, whose capture clock on trie gate 1's
branch follows the launch by 45 ps at FF. The ECO's hold pass had tried a
slower leaf buffer above the launching register and rejected it. A probe on the
ECO's database read the change at +7.6 ps on the path, with the worst setup
slack unchanged at +17.6 ps. The pass rejects a change that moves any macro
clock pin further from its lead, and at that point, before the chain pass that
follows, trie level 5's pin was 36.5 ps from its lead at SS (run 43's ECO
report), so a change to many registers' clock could not pass. The other paths
left near +4 ps ran from input ports, which the pass skipped.

The hold pass now lets a pin that is already outside its window move by up to
0.5 ps and tries three buffers above each register instead of two. It was also
to give paths from input ports an earlier capture clock, a branch that, as
found later, never ran. ``REPAIR_HOLD_MARGIN`` goes
back to 10 ps. Run 48 ran the new ECO on run 37's route repair database, from
a copy of run 43's folder:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 43 (ECO of 94d0755)
     - Run 48 (ECO of aa6f53e)
   * - Signoff
     - PASS, 27 passed
     - PASS, 27 passed
   * - Setup at SS, func (ps)
     - +18.7
     - +17.6
   * - Hold at FF, func and shift (ps)
     - +3.5
     - +3.1
   * - Hold at FF, the flow's finish report (ps)
     - +4.3
     - +8.2
   * - ``make report-clocks``
     - PASS
     - PASS
   * - Worst macro clock pin, ECO's error from a 30 ps lead (ps)
     - 9.8
     - 9.8

The scan link was mended, but signoff's worst hold path moved to a descriptor
input, ``desc_data[1]`` to ``u_desc_ingress.entry[1]``, at +3.1 ps, which the
flow had read at +6.0 ps in the ECO and +8.2 ps in its finish report.

Port budgets read before the parasitics
---------------------------------------

The SDC sets each port's delay against the mean clock arrival of the
registers, which it measures when it is read. Signoff reads the SDC after the
parasitics, and the hand-off views did so too. Route repair, the timing ECO,
the finish report and the timing, worst-path and hold-class reports read it
before, on the clock without parasitics, so that their port budgets hung on
another arrival. In run 48 signoff's input delay for ``desc_data[1]`` was
178.3 ps at FF, with the clock arriving at ``entry[1]`` at 210.9 ps::

  0.1783 v input external delay
  0.2235   data arrival time
  0.2203   data required time
  0.0031   slack (MET)

Route repair's hold repair had therefore worked to the wrong budget on every
descriptor input, and the ECO's reading agreed with signoff's only once it
read the SDC after the parasitics (the middle column below, the ECO of run 48
run again with that order). Route repair, the ECO, the finish report and the
report scripts now read the constraints after the parasitics (478d00b).

.. list-table::
   :header-rows: 1

   * - Hold path at FF after the ECO (ps)
     - SDC before the parasitics
     - SDC after the parasitics
     - Signoff, run 48
   * - ``desc_data[1]`` to ``entry[1]/D``
     - +6.0
     - +2.7
     - +3.1
   * - ``desc_data[0]`` to ``entry[0]/D``
     - +6.7
     - +3.4
     - not read
   * - ``scan_in[0]`` to ``entry[135]/SI``
     - +7.2
     - +4.0
     - not read

The ECO's hold pass did not lift the descriptor inputs (the section after next
gives the cause), so they were left to route repair's hold repair, which now
sees the right budgets. That changes route repair's buffers and so its reroute,
and only a new run shows the macro clock leads that result.

Route repair on the right port budgets
--------------------------------------

Run 49, a clean run of 0ed7882, was stopped during global route once run 48
showed what it would give, since the flow repeats run 37 exactly up to route
repair. Run 51 ran route repair, the ECO and the whole sign-off of 478d00b on
run 37's detailed route, whose database run 50, the clean run of 478d00b, later
wrote again with the same checksum. With the port budgets on the extracted
tree, route repair found 75 endpoints under its 10 ps margin against 41 before,
and added 85 hold buffers against 60. Before the ECO the macro clock leads came
within 3.6 ps of run 43's (way 2), and after it every pin was inside its
window:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 48
     - Run 51
   * - Hold buffers added by route repair
     - 60
     - 85
   * - Setup at SS, func (ps)
     - +17.6
     - +19.6
   * - Hold at FF, func and shift (ps)
     - +3.1
     - +5.2
   * - Worst hold path at FF
     - ``desc_data[1]`` to ``entry[1]/D``
     - ``desc_data[46]`` to ``entry[162]/D``
   * - Macro clock leads, least and most (ps)
     - 20.7 to 39.8
     - 20.0 to 38.6

Run 51's worst hold path sits on the +5 ps margin with 0.2 ps to spare, and
the table's way 0 leads by 20.0 ps at FF, on the window's edge. Both are met
and neither has room.

The ECO's hold pass for port paths never ran
--------------------------------------------

Run 51's ECO left its five worst hold paths, all from descriptor inputs, at
+5.0 to +6.0 ps without a change. A probe of the pass on run 51's ECO database
listed no path at all. The timer gives a top-level port's pin the top instance
as its cell, so the pass never took the branch for a path from a port that
aa6f53e added, and took a register test that failed instead. With the port
recognised by its pin (6793938), the same probe took six capture leaf buffers
of the descriptor entries to SLVT and raised the worst hold path at FF from
+5.1 to +8.0 ps, with setup unchanged at +19.6 ps. That commit comes after the
release commit, and run 52, its clean run, is recorded below.

Run 50 and Release 1.2
----------------------

Run 50 ran ``make signoff`` on a clean clone of commit 478d00b with an empty
``build/`` and an empty home folder. Its placed, tree, detailed route, route
repair, ECO and final databases and its final DEF and netlist equal run 51's
by checksum. The global route database differs in checksum, as in earlier
pairs of runs, with the next stage's database equal again, and the SPEF and
GDS differ only in their dates. Every figure of run 51 above is therefore run
50's too. Signoff gave::

  SIGNOFF PASS reedling_tma: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed on the final database, ``make report-clocks`` among
them. Release 1.2 is made from run 50's final database, and the release commit
adds only records, documents and ``signoff/pending`` to 478d00b. The release
run, ``signoff run signoff/reedling_tma.toml --release`` at the release commit
on run 50's database, is recorded after that commit.

.. list-table:: Bars and margins of Release 1.2, run 50
   :header-rows: 1

   * - Item
     - Bar or Release 1.1's margin
     - Release 1.1 (run 30)
     - Release 1.2 (run 50)
   * - Mean register arrival of ``clk`` at SS
     - at most 340 ps
     - 421.6 ps
     - 308.4 ps
   * - Spread among ``clk``'s registers at SS
     - at most 50 ps
     - 64.8 ps
     - 47.6 ps
   * - Hold buffers in the final database
     - at most 2,000, aim 1,500
     - 5,214
     - 888 (314 tree stage, 489 global route, 85 route repair)
   * - Clock groups at full load
     - at most 4.76 mW
     - 5.288 mW
     - 3.686 mW
   * - Standard cells at full load
     - at most 12.2 mW
     - 12.867 mW
     - 11.044 mW
   * - Setup at SS, func
     - at least +10 ps
     - +15.9 ps
     - +19.6 ps
   * - Hold at FF, func and shift
     - at least +5 ps
     - +8.0 ps
     - +5.2 ps
   * - Port register skew on ``clk``
     - at most 40 ps
     - 29.8 ps
     - 20.1 ps
   * - Worst slew at SS
     - at least 5% under 320 ps
     - 292.4 ps, 8.6% under
     - 298.9 ps, 6.6% under
   * - Macro clock pins ahead of their registers at SS and FF
     - 20 to 40 ps
     - 25.1 to 34.5 ps
     - 20.0 to 38.6 ps
   * - Idle power to full load
     - at most 13%
     - 7.7%
     - 9.7%
   * - Quarter-load power to full load
     - at most 38%
     - 36.7%
     - 37.1%
   * - Die area goal
     - 43,400 to 43,600 um2
     - 43,502.9 um2
     - 43,502.9 um2

The other figures of run 50 are setup +179.6 ps at TT and +258.6 ps at FF,
shift setup +704.8 ps at SS, port register skew on ``host_clk`` 5.1 ps, worst
register clock pin slew 38.9 ps at TT, IR drop 1.11% on VDD and on VSS at full
load, 31,664 placed cells, 53.2% routed utilization, and no router or DRC
marker. The clock's mean register arrival is 234.2 ps at TT and 192.6 ps at FF,
and ``host_clk``'s 211.1, 158.5 and 129.0 ps. The own checks read 3.08% SLVT cells,
98.46% of flops behind a clock gate (5,678 of 5,767), no SRAM enable without an
access in any workload, no unknown sample after reset (2,380 samples), and all
16 scan chains shifting on the final netlist.

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

``make hold-report`` on run 50's final database, beside run 30's. Slack and skew
are minimum, median and maximum over each class's worst paths at FF.

.. list-table:: Hold buffers by class, Release 1.1 (run 30) and Release 1.2 (run 50)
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
     - 99
     - 638
     - 0
     - 15.1 / 42.8 / 79.9
     - 16.9 / 35.5 / 40.1
   * - One leaf branch
     - 0
     - 0
     - 0
     - 0
     - none
     - none
   * - Ungated against gated
     - 3
     - 0
     - 1
     - 0
     - 41.2 / 50.1 / 58.0
     - none
   * - Gate against gate
     - 917
     - 292
     - 154
     - 21
     - 19.4 / 47.2 / 80.1
     - 26.2 / 38.2 / 48.2
   * - Cluster against cluster
     - 0
     - 0
     - 0
     - 0
     - none
     - none
   * - Into a macro
     - 348
     - 238
     - 3
     - 0
     - -3.5 / 4.7 / 19.0
     - -14.7 / 5.6 / 9.6
   * - From or to a port
     - 533
     - 259
     - 165
     - 130
     - 13.5 / 27.7 / 40.4
     - 18.5 / 32.5 / 35.7
   * - All
     - 5214
     - 888
     - 961
     - 151
     - -3.5 / 41.0 / 80.1
     - -14.7 / 32.3 / 48.2

Most of the fall is in scan shift, 3,413 buffers to 99, since the chains are
stitched by clock gate, then in gate against gate, 917 to 292, and in port
paths, 533 to 259.

Power by group
~~~~~~~~~~~~~~

``make power-report`` on run 50's layout at SS, 0.63 V and 100 C, full, quarter
and idle load.

.. list-table:: Standard-cell power by group at SS, mW, full, quarter and idle load
   :header-rows: 1

   * - Group
     - Release 1.1 (run 30)
     - Release 1.2 (run 50)
   * - Clock network
     - 5.288 / 2.088 / 0.489
     - 3.686 / 1.563 / 0.623
   * - Clock trunk
     - 0.335 / 0.335 / 0.335
     - 0.544 / 0.544 / 0.544
   * - Gate branches
     - 4.582 / 1.626 / 0.127
     - 2.850 / 0.927 / 0.070
   * - Macro clock branches
     - 0.372 / 0.127 / 0.027
     - 0.293 / 0.092 / 0.009
   * - Registers
     - 4.821 / 1.509 / 0.143
     - 4.839 / 1.516 / 0.143
   * - Combinational logic
     - 2.560 / 0.913 / 0.115
     - 2.351 / 0.840 / 0.106
   * - Leakage
     - 0.199 / 0.218 / 0.245
     - 0.168 / 0.180 / 0.198
   * - Standard cells
     - 12.867 / 4.728 / 0.992
     - 11.044 / 4.099 / 1.070

At full load the gate branches draw 1.73 mW less and the trunk 0.21 mW more
than in Release 1.1, and leakage falls from 0.199 to 0.168 mW.

Worst paths
~~~~~~~~~~~

``make worst-paths`` on run 50, the five worst setup paths at SS and hold paths
at FF in the func mode, with their clocks' arrivals in ps (``port`` where the
path starts at an input)::

  worst_paths func SS max
  slack    launch_clock     capture_clock    startpoint -> endpoint
  19.6     354.6            265.5            u_trie_level[0].u_level.g_next.partial_q[7]$_DFF_P_/QN -> u_trie_level[1].u_level.u_sram.u_macro/addr_in[7]
  20.3     346.6            279.3            u_desc_ingress.read_pointer$_SDFF_PN0_/QN -> trie_sram_write_data[1051]$_DFF_P_/D
  20.6     342.1            293.7            u_table.t2_bypass[0]$_SDFF_PN0_/QN -> u_table.entry[10]$_DFF_P_/D
  22.4     344.4            272.1            u_table.u_walker.state[2]$_SDFFE_PN0P_/QN -> drain_word[110]$_SDFF_PP0_/D
  22.4     346.6            277.3            u_desc_ingress.read_pointer$_SDFF_PN0_/QN -> trie_sram_write_data[1025]$_SDFF_PP0_/D
  worst_paths func FF min
  slack    launch_clock     capture_clock    startpoint -> endpoint
  5.2      port             210.6            desc_data[46] -> u_desc_ingress.entry[162]$_DFFE_PP_/D
  5.6      port             210.6            desc_data[42] -> u_desc_ingress.entry[158]$_DFFE_PP_/D
  5.8      port             210.4            desc_data[54] -> u_desc_ingress.entry[170]$_DFFE_PP_/D
  6.1      port             210.4            desc_data[51] -> u_desc_ingress.entry[167]$_DFFE_PP_/D
  6.2      port             210.2            desc_data[57] -> u_desc_ingress.entry[57]$_DFFE_PP_/D

The worst setup path runs from trie level 0's partial key register into trie
level 1's SRAM address. The worst hold paths run from descriptor inputs into
the ingress entries.

What failed or was left unchecked
---------------------------------

- Run 45's redraw of changed nets and run 46's kept guides were dropped, and
  route repair still redraws every wire. Between route repair's reading and
  the rerouted layout the leads moved by up to 21.0 ps in run 51 (trie level
  5, hung again from a far tap) and 18.5 ps in run 41, which the ECO's
  flavours then took up.
- The table's way 1 has only two cells of its own, and on run 41's route no
  flavour brings it inside. A chain of one more stage or a later tap would
  give the ECO more room, and route repair does not choose chains for that.
- Run 50 meets the hold margin with 0.2 ps and way 0's window with 0.0 ps to
  spare at FF, both in signoff's and the clock report's reading.
- The ECO's hold pass for paths from ports took no path in runs 48 to 51. The
  fix (6793938) comes after the release commit and is not in Release 1.2.
- ``checks/clock_report.tcl`` still reads the SDC before the parasitics. It
  reads only clock arrivals and the port registers' skew from the tree, which
  the port budgets do not change, so its figures stand.
- The macro views are typical-only, so every timing figure through a macro and
  every macro power figure is an estimate.

Release run
-----------

Run 53 ran ``signoff run signoff/reedling_tma.toml --release`` from the
repository at the release commit 58010ff, with ``build/`` on run 50's folder
and an output folder of its own. It compared the lock and the record and
passed::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS reedling_tma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO after the release
-------------------------

Main after Release 1.2 differs from it in the ECO's recognition of paths from
ports (6793938). Run 54 ran that ECO and the whole sign-off on run 51's route
repair database, which equals run 50's. The pass changed 18 clock buffers
against 11, and no hold path was left under the ECO's 8 ps margin:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 50 (Release 1.2)
     - Run 54 (6793938)
   * - Signoff
     - PASS, 27 passed
     - PASS, 27 passed
   * - Own checks, ``make report-clocks`` among them
     - PASS
     - PASS
   * - Setup at SS, func (ps)
     - +19.6
     - +18.7
   * - Hold at FF, func and shift (ps)
     - +5.2
     - +8.2
   * - Worst macro clock pin, ECO's error from a 30 ps lead (ps)
     - 10.0
     - 10.0

Setup fell by 0.9 ps, since the descriptor entries now capture earlier. The
macro clock pins came out as in run 50, so way 0 still sits on its window's edge
at FF. Run 52, the clean run of 6793938, had reached route repair, whose
database is the same as run 50's, when the session's work was landed, and it
was stopped there. Run 54's own checks all passed, and ``make report-clocks``
read every macro clock pin 20.0 to 38.6 ps ahead at SS and FF, as in run 50.
