The fast grade on a new base
============================

Release 2.0 lays the block out again in every layer, with Release 1.3's
register change in the RTL, and signs the one layout off at 909 ps in the
standard grade and at 833 ps in the fast grade. The flow builds at 833 ps from
synthesis on, maps RVT and LVT only in synthesis, and brings back the timing
ECO's port hold pass. This record covers run 63, the flow at 833 ps on the
folded RTL; run 64, the timing study of Release 1.2's layout at 833 ps; run
65, the retimed RTL; run 66, a tree trial on run 63's placement; runs 67 to
69, clean runs of the commits that followed; runs 70 to 72, tree trials
on run 69's placement; runs 73, 74, 79 and 80, trials of the timing ECO on
routed databases; runs 76 and 77, tree trials on run 69's placement; and runs
75 and 78, clean runs of the new tree; and run 81, route repair without
chains hung again. No run has yet met every bar of Release 2.0.

The study of Release 1.2's layout
---------------------------------

Run 64 took run 61's route repair database (ae295508), ran the timing ECO with
the port hold pass and the finish stage on it at the standard grade, and read
the result at 833 ps with ``make timing-study``. The ECO changed 18 hold clock
buffers where run 61's changed 11, and at 909 ps the final database reads
setup +18.7 ps and hold +8.1 ps, against run 61's +19.6 and +5.1 ps. The
constraints there already held every ``set_max_delay`` at 830 ps. The new
database files are ``6_5_eco.odb`` b6cc6b7a and ``6_final.odb`` 51666f52.

At 833 ps and SS, 1,622 endpoints of ``clk`` lie under +10 ps. The worst path
of each class splits as below, in ps, where skew is the capture clock's
arrival less the launch clock's. Clock reconvergence gives back 21 to 31 ps on
each row, and class e also carries the 360 ps input budget and its driver.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack
     - Launch
     - Capture
     - Skew
     - Cell
     - Wire
     - Setup
   * - a, trie read stage to the next SRAM address
     - 19
     - -55.0
     - 354.7
     - 264.7
     - -89.9
     - 729.6
     - 14.6
     - 50.0
   * - b, ingress read pointer to the configuration write data
     - 63
     - -53.4
     - 346.6
     - 279.3
     - -67.3
     - 753.0
     - 37.6
     - 24.7
   * - c, table T2 bypass to entry
     - 124
     - -53.1
     - 342.1
     - 293.7
     - -48.4
     - 757.2
     - 42.9
     - 34.3
   * - d, drain walker state to the drain word
     - 84
     - -51.3
     - 344.4
     - 272.1
     - -72.3
     - 734.3
     - 56.3
     - 27.6
   * - e, descriptor inputs to the ingress entries
     - 185
     - -35.0
     - 333.0
     - 275.7
     - -57.3
     - 367.8
     - 30.0
     - 24.9
   * - Other
     - 1,147
     - -48.7
     - 344.9
     - 254.4
     - -90.4
     - 704.1
     - 33.9
     - 50.0

The largest group of the other endpoints is the walker's state into the ways'
SRAM write data and enables, 436 endpoints at worst -48.7 ps. The trie count
stage's partial counts stand at -33.2 ps, all five worst from an index bit of
``count_data`` to ``partial_q``, while its base registers have +513.0 ps. The
count stage therefore cannot take any part of the read stage's add, and only
work on the base side fits there. Without the port hold pass, on run 61's own
database, class e reads -31.4 ps, so the pass costs it 3.6 ps of setup, and it
raises class e's hold at FF from +5.2 to +8.5 ps.

Classes and fixes
-----------------

Each fix retimes logic within its stage or copies a register for fanout. The
copies are kept from merging by a ``keep`` attribute on their processes, which
Yosys honours where it does not on the register's signal.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Class
     - Cause in the worst path
     - Fix
   * - a
     - A five-operand add of the base and four partial counts, less one,
       after a launch clock 90 ps behind the next macro's
     - The base is stored less one, from the count stage's slack on the base
       side, which takes an operand off the add
   * - Count stage
     - One index copy fanned out to all 64 mask bits ahead of the count
     - Each 16-bit group takes its own copy of the index
   * - b
     - One pointer flop drove 116 multiplexers ahead of the packet decode and
       the token payload
     - Three copies of the pointer, for the header fields and the two halves
       of the data
   * - c
     - The bypass select drove 128 multiplexers in each way ahead of the key
       compare
     - The bypassed write data is compared once beside the ways, each way
       picks its own result or the bypass's, and the bypass data joins the
       entry after the select
   * - d
     - The marker select waited on the walker's full state fanout and a set
       compare
     - A copy of the state selects the word, since the marker is made only in
       ``WALK_NEXT``
   * - Walker to the ways
     - The clear's zero data waited on the walker's grant in every one of 128
       bits
     - The write data passes only for T4's writes, and a second state copy
       serves the way access
   * - e
     - The load enable reached 116 multiplexers in each entry behind a gate
       that already opens only on a load
     - The entries load from the port under their gate alone

The bench passes on the changed RTL, and all sixteen hand-drawn mutants of the
changed lines are caught (``make mutants-changed``). Signoff's design, bench,
coverage and mutant checks pass, with the same three survivors as before.

Runs 63 and 65, the flow at 833 ps
----------------------------------

Run 63 built commit c430c60, the folded RTL without the retiming, on a clean
clone to global route. Its first attempt stopped in placement repair, where
the way select's fanout tree read 59.8 ps at its leaves' inputs, over the
55 ps bound, with five leaves on the root and the root already at BUFx24. The
far leaves now always hang from a branch level, which gave 50.0 ps. Run 65
built 6b677c3, with the retiming, on a clean clone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 61 (909 ps)
     - Run 63 (833 ps)
     - Run 65 (833 ps)
   * - Synthesized cells
     - 28,612
     - 29,040
     - 27,180
   * - Placed cells, SLVT share
     - 29,327, 7.5%
     - 30,442, 1.0%
     - 28,545, 0.4%
   * - Setup at placement
     - +40.8
     - -2.8
     - -2.8
   * - Setup and hold at the tree stage
     - +21.7, +3.7
     - +0.4, +4.4
     - -0.3, +3.6
   * - Hold buffers of the tree stage
     - 314
     - 1,065
     - 913
   * - Largest and spread of the tree stage's insertion at SS
     - 352.8, 57.6
     - 399.5, 66.9
     - 359.4, 64.8
   * - Setup and hold at global route
     - +23.0, +10.8
     - +20.1, +14.8
     - +21.7, +11.6
   * - Flavour swaps of global route's repair
     - 243
     - 1,030
     - 462

The retiming took 1,860 cells out of synthesis, mostly the bypass
multiplexers, and halved the flavour swaps that global route's repair needed.
Run 63's tree came out 47 ps deeper than run 61's. Its latest branch was the
table's cluster gate, which the tree builder joined to a leaf buffer among
three macro gates 65 um away, so that the leaf net alone took 157 ps. Run 66
built the tree again on run 63's placement with ``CLOCK_CLUSTER_DIAMETER`` at
40 um in place of 80, and every figure of the tree stage came out the same,
so the setting does not reach the level of the tree that clocks the gates.
Run 65's placement put the gate elsewhere and its tree is within 7 ps of run
61's.

Run 65 to the sign-off
----------------------

Run 65 went on from global route to the GDS and ``make signoff`` in the same
folder. Route repair lost setup in its reroute, from +17.5 ps before it to
-20.6 ps on the rerouted layout, and the timing ECO, which moved 19 macro
clock links and 21 cells by flavour, brought the flow's reading back to
+16.4 ps. Both configurations gave SIGNOFF PASS with 27 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure (signoff, func)
     - Standard grade, 909 ps
     - Fast grade, 833 ps
   * - Setup at SS, TT, FF
     - +90.1, +245.4, +315.8 ps
     - +16.4, +171.7, +242.1 ps
   * - Hold at FF, func and shift
     - +9.8 ps
     - +9.8 ps
   * - Port register skew on ``clk``
     - 19.6 ps of 45.45
     - 19.6 ps of 41.65
   * - Worst slew at SS
     - 279.5 ps
     - 279.5 ps
   * - IR drop on VDD
     - 0.96%
     - 1.06%

``make report-clocks`` read 315.2 ps of mean insertion and 35.4 ps of spread
on ``clk`` at SS, and every macro clock pin 21.2 to 37.4 ps ahead of its
registers at SS and FF. The own checks read 1.45% SLVT, 98.49% of flops gated
(5,818 of 5,907) and 11.302 mW of standard cells at full load at 909 ps, with
idle at 9.7% and quarter load at 37.0%. At 833 ps the same workloads drew
12.314 mW, with 9.6% and 36.9%. ``make timing-study`` on the final layout
found no endpoint under +10 ps at 833 ps. The classes' worst paths read +28.4
ps (a), +38.8 ps (b) and +57.0 ps (d), with no path of class c or e under
+60 ps, and the block's worst path is the count stage at +16.4 ps. The ingress
entries hold +13.0 ps at FF after the port hold pass.

The four-state reset check could not run on run 65. Icarus rejected the
walker's state copies, written with a conditional operator on an enum, for
want of a cast. The copies' reset is now an ``if``, and the check passes on
the RTL of 29b93ab with no unknown sample in 2,380. Run 65's make signoff
therefore failed on that check alone.

Runs 67 to 69
-------------

Run 67, a clean ``make signoff`` of b86391d started while run 65 was still
routing, reproduced every stage database of run 65 up to the tree stage. Its
global route database differs from run 65's in content while its report is
the same line for line. Its route repair was stopped by the kernel's
out-of-memory killer at 18.8 GB while run 65's two sign-offs ran beside it. The
machine's 47 GB do not hold a detailed route beside two sign-off runs. Run 68,
a clean run of 5cd5cea, was stopped in placement once the reset check's
failure on run 65 was found, and run 69 is the clean ``make signoff`` of
29b93ab.

A scratch session on run 65's tree database ran pin access and global route
alone twice at four threads, and both wrote the same database (b9c7227a).
Pin access therefore stays on four threads, and the global route stage's
differences, which runs 65 and 67 show again, come from a later step of the
stage. Stages from global route on are compared by their reports, DEF and
netlist.

Run 69
------

Run 69 is the clean ``make signoff`` of 29b93ab, on a fresh clone with an
empty ``build/`` and an empty home folder, with runs 70 and 71 beside its
detailed route. It took 1 h 37 min to the GDS. Both configurations gave
SIGNOFF PASS with 27 checks passed, and every own check passed but the clock
report, whose ``make report-clocks`` line reads::

  func SS clk: macro clock u_export_queue.bank[1].u_regfile.u_macro/wclk leads its registers by 46.5 ps, outside the window of 20 to 40 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 65
     - Run 69
     - Bar
   * - Setup at SS, fast grade
     - +16.4 ps
     - +22.0 ps
     - +10 ps
   * - Setup at SS, standard grade
     - +90.1 ps
     - +95.7 ps
     - +10 ps
   * - Hold at FF, func and shift
     - +9.8 ps
     - +8.1 ps
     - +5 ps
   * - Port register skew on ``clk``
     - 19.6 ps
     - 26.0 ps
     - 40 ps
   * - Worst slew at SS
     - 279.5 ps
     - 299.9 ps
     - 304 ps
   * - Mean insertion at SS
     - 315.2 ps
     - 338.2 ps
     - 340 ps
   * - Spread at SS
     - 35.4 ps
     - 62.7 ps, missed
     - 50 ps
   * - Macro clock leads at SS and FF
     - 21.2 to 37.4 ps
     - 21.1 to 46.5 ps, one missed
     - 20 to 40 ps
   * - SLVT share
     - 1.45%
     - 1.30%
     - 28%, about 8% planned
   * - Standard cells at full load, 909 ps
     - 11.302 mW
     - 11.379 mW
     - 12.2 mW
   * - Clock network at full load, 909 ps
     - 3.698 mW
     - 3.810 mW
     - 4.76 mW
   * - Idle and quarter load, 909 ps
     - 9.7%, 37.0%
     - 10.0%, 37.2%
     - 13%, 38%
   * - Standard cells at full load, 833 ps
     - 12.314 mW
     - 12.399 mW
     - given beside
   * - Idle and quarter load, 833 ps
     - 9.6%, 36.9%
     - 9.8%, 37.1%
     - given beside
   * - Placed cells
     - 31,745
     - 31,872
     - 57,000

``make timing-study`` on run 69's final layout, which ``make signoff`` now
runs, read no endpoint under +10 ps at 833 ps and 781 under +60 ps::

  class  under 10  under 60   worst  launch capture    skew    cell    wire   setup
  a             0        25    22.1   378.0   295.0   -83.0   663.3     7.5    50.0
  b             0        34    32.3   366.9   324.0   -42.9   701.2    29.5    25.8
  c             0         0       -       -       -       -       -       -       -
  d             0        35    26.9   355.3   311.3   -43.9   691.9    40.4    23.1
  e             0         0       -       -       -       -       -       -       -
  other         0       687    22.0   353.2   306.4   -46.8   651.4    41.4    64.7

The ingress entries hold +21.7 ps at FF. Timing met in both grades with room,
and the misses are the clock tree's. The
retimed RTL thus carries the fast grade, while the tree's depth and spread
depend on how the tree builder lays its root over the clock gates, which
changed with a small change to synthesis. Release 2.0 is therefore not made
from run 69.

The tree of run 69 and runs 70 to 72
------------------------------------

Run 69's synthesis differs from run 65's, since the reset of the state copies
is now written as an ``if`` (27,506 cells against 27,180), and its tree came
out like run 63's: 396.3 ps at most at the tree stage and 75.6 ps of spread,
against run 65's 359.4 and 64.8 ps. The root tree over the clock gates put its
first branch buffer 49 um south of the middle, at (115.3, 41.6), on trie level
5's macro gate, while nine of its leaf buffers stand west of x = 67 um. A
buffer that the tree builder's wire repair added at (91.5, 90.7) then carries
them back, so that trie level 0's read stage, the latest branch, passes about
330 um of clock wire.

Run 70 built the tree again on run 69's placement with
``CLOCK_BUFFER_DISTANCE`` at 60 um in place of 100, and it came out the same
(396.5 ps, 76.0 ps). Run 71 took the macro clock gates off the root net before
the tree was built, in place of after it, so that they no longer steer its
branch points. The tree stage then read 347.4 ps at most and 68.4 ps of spread,
49 ps less insertion than run 69, but with no tap near the macros seven of the
sixteen macro clock pins came out late or outside their window, the export
queue's bank 0 write clock 39.1 ps late at SS. The change therefore needs taps
for the macro chains of their own before it can serve, and it is not in the
flow. Run 72 repeated run 71 with ``MACRO_CLOCK_TAP_RADIUS`` at 160 um in
place of 60, so that each chain may start from a farther tap. The tree stage
read 354.5 ps at most and 70.5 ps of spread, and twelve of the sixteen macro
clock pins came within or near their window, while table way 1 stayed 30.3 ps
late at SS and the export queue's bank 0 clocks arrived 0.6 and 7.5 ps ahead.
Neither run was taken past the tree stage.

The spread after routing, runs 73 to 77
---------------------------------------

Run 69's groups of registers under each clock gate stood 56 ps apart on its
final database, from trie level 6's read stage at 331.6 ps to the export
queue's counters at 387.8 ps, read on late arrivals at SS. Two causes add up.
The tree stage balances branches in whole buffers of about 35 ps and leaves
each within its 15 ps tolerance of the latest, so groups start up to 30 ps
apart. Then setup repair in the global route stage gave the SL flavour to the
root buffer, the first branch buffer and the eastern second-level buffer, and
left the southern one in L. The eastern groups arrived 22 to 31 ps earlier and
the western ones 11 ps, and the spread on placement parasitics grew from 50.6
ps at the tree stage to 59.3 ps at global route.

Run 73 added a pass to the timing ECO on run 69's route repair database that
narrows each clock's register spread by other flavours on the clock cells
above its extreme registers. Its first form took the flavours in the wrong
order of speed, ran before the hold passes and had no guard on the macro
clock leads. It read 58.3 ps of spread, but trie level 2's macro clock fell to
10.9 ps ahead at SS. Run 74 corrected the order, moved the pass after the hold
passes, kept each macro clock pin that was inside its window there, and added
a pass that brings a pin left outside its window in from its registers' side.
Bank 1's write clock had both chain buffers and its gate in RVT already, so no
flavour of its own chain could delay it. Run 74 read 54.8 ps of spread and bank 1's
write clock 42.4 ps ahead at SS, still outside. The macro guard stopped most
of the narrowing at 57.9 ps on late arrivals.

The flow now reads each tree cell's flavour before every timing repair after
the tree stage and puts it back after the repair. Run 76 built the tree and
the global route again on run 69's placement with that change alone. Setup
repair swapped four tree cells, which went back, and the spread at global
route was 49.3 ps, but the mean insertion rose to 398.1 ps, since the SL root
buffers of run 69 had taken some 18 ps off every register. Its global route
stage also read setup -11.2 ps, where run 75's, on the same tree with one
leaf buffer in another flavour, read +23.1 ps. Run 77 therefore
gives every buffer of each clock's trunk, from the port down to the gates and
the ungated registers, the SL flavour at the tree stage, before the branches
are balanced, and narrows the spread again at the end of the tree stage. Its
43 trunk buffers are 0.1% of the cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Change on run 69's placement
     - Tree stage mean (ps)
     - Tree stage spread (ps)
     - Global route mean (ps)
     - Global route spread (ps)
   * - 69
     - none
     - 396.3
     - 50.6
     - 380.4
     - 59.3
   * - 76
     - tree flavours put back after repair
     - 396.3
     - 50.6
     - 398.1
     - 49.3
   * - 77
     - as run 76, trunk in SL, spread narrowed at the tree stage
     - 369.6
     - 45.8
     - 371.2
     - 46.3

The figures are late arrivals of ``clk``'s registers at SS on placement
parasitics, read by a scratch script outside the repository. The spread
reads about 9% over the clock report's midway arrivals, 63.3 against 58.3 ps
on run 73's final database. Run 77's tree stage read its own spread as
40.9 ps at its end, under the bound of 42 ps, so it changed no cell, while a
fresh reading of the database it wrote gives 45.8 ps. The cause of the
difference was not found. Run 77's global route stage put back no flavours,
and its setup at global route was +24.2 ps against run 69's +13.6.

Run 75, a clean run of the commit with the ECO pass and the flavours put back
but no SL trunk, was stopped in detailed routing once run 76 had shown its
insertion.

Run 78, the clean run of the new tree
-------------------------------------

Run 78 is ``make signoff`` of 1067f4b on a clean clone with empty ``build/``
and ``HOME``. Its tree stage database equals run 77's (8920ca7d), and its
final DEF equals run 77's (e2aec9f9), though the databases from global route
on differ in their checksums, as before. The tree now meets its budget, and
hold at one input port and two macro clock windows miss.

Signoff gave SIGNOFF FAIL for both ``reedling_tma`` and ``reedling_tma-fast``
with 26 checks passed and one failed, slack, on a single endpoint: hold at FF
-4.0 ps in func and in shift, from ``scan_in[10]`` to the scan input of
``trie_sram_write_data[793]``. Every other figure read as below. The own
checks gave gated flops, power ratios, four-state reset, scan shift, SLVT
share and SRAM enables PASS, and ``make report-clocks`` FAIL on two macro
clock windows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 69
     - Run 78
   * - Setup at SS, fast grade (833 ps)
     - +22.0 ps
     - +25.5 ps
   * - Setup at SS, standard grade (909 ps)
     - +95.7 ps
     - +99.2 ps
   * - Hold at FF, func and shift
     - +8.1 ps
     - -4.0 ps
   * - Insertion of ``clk`` at SS, mean and spread
     - 338.2 and 62.7 ps
     - 328.6 and 38.8 ps
   * - Macro clock pins outside 20 to 40 ps
     - bank 1's write clock, 46.5 ps at SS
     - table way 1, 50.5 ps at SS, and trie level 2, 14.5 ps at SS
   * - Port register skew on ``clk``
     - 26.0 ps
     - 24.0 ps
   * - Worst slew at SS
     - 299.9 ps
     - 282.5 ps
   * - Static IR drop on VDD, standard and fast
     - 0.99% and 1.08%
     - 0.98% and 1.07%
   * - Standard cell power at full load, standard and fast
     - 11.379 and 12.399 mW
     - 11.503 and 12.532 mW
   * - Clock network at full load, standard grade
     - 3.810 mW
     - 3.918 mW
   * - Idle and quarter load of full load, standard grade
     - 10.0% and 37.2%
     - 10.8% and 37.8%
   * - SLVT share
     - 1.30%
     - 1.55%
   * - Hold buffers by stage log
     - 719, 803 and 114
     - 690, 836 and 27
   * - Placed cells
     - 31,872
     - 31,760

The timing study at 833 ps found no endpoint under +10 ps, with class a at
+29.5 ps, b at +25.5 ps, d at +38.9 ps, c and e with none under +60 ps, the
partial counts at +29.0 ps and the ingress entries' hold at +24.3 ps. The
stage databases are 5_place 9e600f3d, 6_1_cts 8920ca7d, 6_2_groute facea9b6,
6_3_route e5b7d7a3, 6_4_repair 951119a9, 6_5_eco 16911dac and 6_final
6a32d371, with the final DEF e2aec9f9 and netlist b2ee3251. ``make views``
wrote every view and read each back, the func and func_fast netlists at FF
with the same -4.0 ps of hold.

The hold miss is a scan input. ``scan_in[10]`` reaches the scan input of
``trie_sram_write_data[793]``, the first flop of chain 10, through one input
buffer. That flop sits in trie level 1's read group, the latest branch, whose
clock passes ``wire5214`` and ``clkbuf_leaf_4``, 51.3 ps for one stage at FF.
Route repair's hold repair read +10.2 ps of hold on its estimate of the wires
of the chains that it had hung again, and the extracted reroute read -11.8 ps,
against run 69's +10.1 and +5.6 ps. Route repair hung trie levels 1 and 2's
chains again from the net under ``wire5214``, through four and six buffers,
and the cause of the 22 ps is most likely their load on that net once routed,
which the hold repair does not see. This was not tested. The timing ECO took
the path to -5.5 ps on its own reading and could take it no further, since the
capture flop also feeds trie level 2's SRAM, whose clock was already outside
its window on the short side, and an earlier capture clock moves it further
out.

The two windows are table way 1, 50.5 ps ahead at SS, and trie level 2, 14.5
ps ahead at SS. Way 1's chain of two buffers and its gate are all RVT, and its
tap buffer also feeds way 0's chain. Trie level 2's six chain buffers are all
SLVT, and its gate, the seventh cell of the chain, lies beyond the six that
the ECO's search tries.

Runs 79 and 80 tried three ECO changes on run 77's route repair database,
which gives the same layout as run 78's: the chain cells past the sixth set
first, the chain pass run once more before the hold passes, and the tap buffer
moved the other way before the registers. Neither brought a window in or
the hold path up. Trie level 2's gate kept RVT and way 1's tap kept SLVT, since each trial
brought the design's worst hold slack, -6.9 ps at the time, lower by a few
hundredths of a picosecond, or took way 0 out of its window. The final reading
was hold -6.9 ps, way 1 50.5 ps and trie level 2 15.7 ps, so the changes are
not in the flow.

Run 81 tested the cause of the hold miss. It ran route repair and the later
stages of 1067f4b again on run 77's routed database with
``MACRO_CLOCK_REHANG_TOLERANCE`` at 100 ps, so that no chain was hung again.
Route repair's estimate read +10.2 ps of hold as before, and the extracted
reroute +5.2 ps in place of -11.8 ps. After the timing ECO the flow read hold
+8.3 ps and setup +15.7 ps at 833 ps, and the clock report 328.7 ps of mean
insertion and 37.9 ps of spread at SS. Four macro clock pins then lay outside
their window, table ways 1 and 2 at 43.8 and 52.7 ps at SS and trie levels 1
and 2 at 19.5 and 41.6 ps at FF. Hanging chains again in route repair thus
brings pins into their windows at the cost of hold on the branch whose
trunk net takes them, which route repair's hold repair does not see before
the reroute. Run 81 was not signed off.

What failed or went unchecked
-----------------------------

- No run has met every bar, so Release 2.0 is not made. Run 65 met every bar
  measured but its four-state reset check could not run. Run 69, with the
  check's fix, missed the tree's spread and one macro clock window. Run 78
  met the tree's budget and missed hold at ``scan_in[10]`` and two macro
  clock windows.
- Run 81 ties run 78's hold miss to route repair's chains hung again, and
  the load on the trunk net named as its cause is inferred from the stage
  figures, not measured.
- The tree stage's own reading of the spread at its end (40.9 ps in run 77)
  differs from a fresh reading of the database that it wrote (45.8 ps). The
  cause was not found.
- The timing ECO's search of a chain's flavours stops at six cells, and a
  pin whose chain is already at the end of its flavour range can be moved
  only through registers or a tap shared with other pins, which the guards
  refuse where any other pin or the worst hold slack would suffer.
- The root tree over the clock gates is laid out by the tree builder from the
  gates' positions, and it varies with them. Run 71's removal of the macro
  gates from it is not usable until the macro chains get taps of their own.
- The global route stage does not repeat its database at four threads (runs
  65 and 67), though pin access and global route alone do. The step that
  varies was not found.
- ``make hold-report`` was not run on run 65, whose hold buffer counts are
  those of the stage logs. On run 69 it counted 1,636 hold buffers, 719 from
  the tree stage, 803 from global route and 114 from route repair, against
  the bar of 2,000.
- Run 67 stopped before its sign-off, so run 65's layout has no second clean
  reading.
- Run 61's folder lost its synthesis outputs and first floorplan database,
  which a ``make views`` of this session rebuilt over them before it was
  stopped. Run 61's committed records are unaffected.
