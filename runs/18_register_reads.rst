Register reads behind a drain start, and the shift mode's clocks
================================================================

Two faults needed a change to the RTL and to the constraints, and both go into
one layout. A ``status`` read that left the input buffer in the two slots after
the write that started a drain showed no drain and then the old epoch, and the
shift constraints left every register behind a clock gate without a clock.
This record covers the RTL changes and their tests, the shift constraints,
route repair's second hold pass, and runs 82 to 86. Runs 82 and 83 were clean
runs of earlier commits of this work, stopped during placement when the RTL
changed again, and run 84, a clean run of ce72acc, was stopped during detailed
routing for the same reason.

Register reads
--------------

A written start reaches ``drain_start`` one edge after its write leaves the
buffer, the walker's ``start_seen`` one edge later, and the epoch flips at
``start_apply`` in the following phase-B cycle. The read multiplexer took
``drain_busy`` and the walker's epoch as they stood, so a read in the next one
or two slots saw neither change. The bench's ``status_behind_start`` task, in
``test=drain_race``, reads ``status`` with 0 to 7 idle cycles behind the
starting write, and on main before the change it failed at 0 idle cycles::

  ERROR at 79316.158 ns: status reads 000000 with 0 idle cycles behind the
  write that starts a drain, 000000 before it

The walker now gives csr ``status_busy`` and ``status_epoch``. They count a
start in ``drain_start`` or ``start_seen`` as a running drain and give the
epoch after its flip, except for a start that the walker will hold behind a
running drain. The same fault stood in the ``drain_overrun_count`` read, since
an overrun reaches its counter up to three edges after its start, so the read
adds the overruns in ``count_event[6]``, in ``overrun_event`` and in
``drain_start`` (``overrun_next``). No other register read follows a write
through more than the one cycle of ``control_load``.

A proof of the read promises on csr and the walker (``make
check-register-reads``) found one case that the first change missed: a
written start in ``drain_start`` in the cycle that takes a marker, with no
start held, is not held, yet the read showed the old epoch. Commit fe69fa7
names the condition once (``start_will_hold``) for the epoch and for
``overrun_next``. The proof with the marker cycle left out only where a start
is held behind that drain fails on the commit before and passes on fe69fa7.

Checking the interface's description of the interval timer against the RTL
found two one-cycle windows. A tick while a written start sat in
``drain_start`` let the timer start a drain of its own, which the walker held
and counted as an overrun, and a tick in the cycle after a marker, before the
count was cleared, let the timer start a drain right behind the marker. With
``time_prescale`` 0 and ``drain_interval`` 400, a write at offset 396 gave two
drains and one overrun. The timer now also stops while ``drain_start`` is high
and in the cycle that clears its count (ce72acc), and every offset from 390 to
397 gives one drain.

.. list-table::
   :header-rows: 1

   * - Test
     - Before the changes
     - After them
   * - Bench, 12 runs
     - ``drain_race`` fails (6 errors, 0 to 5 idle cycles)
     - all pass
   * - ``make check-register-reads``, WAYS 4 and 2
     - no proof
     - PASS, about 10 s
   * - ``make check-register-units``
     - no bench
     - PASS, 44,000 cycles
   * - ``make mutants-changed``
     - 16 mutants, all caught
     - 27 mutants, all caught

The proof cannot reach a marker from reset within its depth, since a drain
walks 256 sets, and an induction that does not close catches nothing in
``mutants-changed``. The unit bench therefore drives starts and timer ticks
into and around a marker's cycle, holding the marker until the cycle it
wants. It catches ``overrun_next_at_marker`` and ``timer_at_marker``, on which
the proof ends in a time-out or an open induction.

The shift mode's clocks
-----------------------

``constraints/shift.sdc`` held ``scan_en`` at 1 on the port. ``scan_en`` drives
the SE pin of every ``clock_gate``, and with SE constant at 1 the timer disables
both CLK to GCLK arcs of ``ICGx1_ASAP7_75t_R``, so nothing behind a gate was
clocked in shift. On run 84's placed database, ``check_setup`` read 12,630
unconstrained endpoints with the old shift constraints and none with the new.

The shift constraints now hold SE at 1 on the 5,903 scan flops and hold the
two reset synchronizers' second stages released (QN at 0), which is what
``scan_en`` at 1 does to the synchronized resets. The port stays free with the
scan inputs' budget on ``clk``, so it is timed into the gates' test enables.
The clock report no longer frees ``scan_en`` in its shift sessions, prints how
many registers and macros each mode clocks, and fails where one is left
without a clock. Its fault target holds the port at 1 again and must see that
failure.

Route repair's second hold pass
-------------------------------

Run 78 missed hold by 4.0 ps at a scan link that route repair's hold repair
had read at +10.2 ps before its reroute and that the extracted reroute read at
-11.8 ps. The chains that route repair hangs again are seen by an estimate of
their own nets only, and not by what their routed wires add to the tap nets
above them. Route repair now extracts the rerouted block, and where hold is
left under ``REPAIR_HOLD_MARGIN`` it repairs hold again and routes the block
once more (4ee8f22).

Run 85
------

Run 85 is a clean ``make signoff`` of fe69fa7, which holds every change above.
Its first make was stopped by mistake during global route, and a second make
in the same folder went on from the tree stage's database, whose content
stamps were unchanged. That make was ended by the kernel's out-of-memory
killer during route repair's second detailed route, while run 86's detailed
route ran beside it (each took about 19 GB of the machine's 47 GB). A third
make went on from the routed database.

The stages read as below, on the flow constraints at SS for setup and FF for
hold. The stage reports' spread counts the macro clock pins, which lead their
registers by design, so it is not the budget's figure. The clock report,
which leaves the macros out, is the budget's reading. Synthesis gave 27,263
standard cells and placement 28,697 before the tree. The stage databases are ``5_place.odb`` 6d5a61ee, ``6_1_cts.odb`` c5f411dd, ``6_2_groute.odb``
94b6871d and ``6_3_route.odb`` e9b077f1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Insertion of ``clk``, late, mean (ps)
     - Spread of ``clk`` with the macro pins, late (ps)
   * - Placement
     - -2.5
     - -6.2 (no tree)
     - no tree
     - no tree
   * - Tree stage
     - +0.7
     - +4.4
     - 334.1
     - 109.6
   * - Global route
     - +22.2
     - +13.7
     - 348.3
     - 110.7

Detailed routing took 1 h 36 min on eight threads and left no violation.
Route repair hung ten macro clock chains again, added 10 hold buffers and
routed the block anew, and the extracted reroute read::

  hold after the reroute 0.2 ps

which is under ``REPAIR_HOLD_MARGIN``, so the second hold pass added 50 hold
buffers and routed the block once more, again without violations. Route repair
took 3 h 22 min in the third make, about half of it in each routing. Sign-off passed in both
grades::

  SIGNOFF PASS reedling_tma: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS reedling_tma-fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Hold at FF is +10.0 ps in func and in shift, at
``trie_sram_write_data[135]`` into trie level 7's write data. Every own check
passed but the clock report. At fe69fa7 it counted the 25 spare flops, whose
clock pin is on a tie cell, as registers without a clock and stopped, and
a037ae7 counts them apart. Run at a037ae7 on run 85's final database, it reads
5,921 of 5,921 registers and macros clocked in func and in shift at every
corner, and fails on two macro clock windows::

  func FF clk: macro clock u_table.way[1].u_sram.u_macro/clk leads its registers by 19.5 ps, outside the window of 20 to 40 ps
  func FF clk: macro clock u_table.way[2].u_sram.u_macro/clk leads its registers by 18.8 ps, outside the window of 20 to 40 ps

With ``scan_en`` held at the port, as the old shift constraints held it,
5,832 of the 5,921 have no clock in shift at FF (``make report-clocks-fault``
on run 86's database), so the old constraints timed 89 registers in shift.
The final database is ``6_final.odb`` dc4461f3, route repair's
``6_4_repair.odb`` 3e88c874 and the final DEF db510cf9.

Run 86
------

Run 86 is route repair as it stood before 4ee8f22, without the second hold
pass, on run 85's routed database, followed by the rest of ``make signoff``.
It ran beside run 85 to show what the second pass is for. Its first hold
repair is the same as run 85's, and it passed sign-off in both grades with
hold at +8.0 ps at FF, at ``scan_in[1]`` into ``trie_sram_write_data[1076]``'s
scan input. Run 86's timing ECO, which reads the constraints after the
parasitics as sign-off does, began at +3.1 ps on the reroute that run 85 read
at +0.2 ps, and its hold passes by flavour brought it to +8.0 ps. Run 78's
reroute had left -11.8 ps, which the same passes brought only to -4.0 ps. The
second pass stays in the flow, since what the ECO can recover depends on how
far the reroute falls, and in run 85 it gave 2.0 ps more hold for 50 buffers
and 1 h 40 min of routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 78
     - Run 86
     - Run 85
   * - Setup at SS, standard and fast grade (ps)
     - +99.2, +25.5
     - +88.9, +15.2
     - +89.2, +15.5
   * - Hold at FF, func and shift (ps)
     - -4.0
     - +8.0
     - +10.0
   * - Shift setup at SS (ps), registers clocked in shift
     - +636.1, the ungated registers only
     - +631.4, 5,921 of 5,921
     - +631.2, 5,921 of 5,921
   * - Clock insertion and spread at SS (ps)
     - 328.6, 38.8
     - 298.9, 47.0
     - 300.2, 46.7
   * - Macro clock pins inside the window
     - 12 of 14
     - 12 of 14
     - 12 of 14
   * - Worst slew at SS (ps)
     - 282.5
     - 301.6
     - 295.2
   * - Quarter load, standard and fast grade
     - 37.8%, 37.6%
     - 38.3%, 38.1%
     - 38.3%, 38.1%
   * - Hold buffers
     - 1,553
     - 832
     - 882
   * - Standard cells, final
     - 31,760
     - 31,051
     - 31,101

The spread of ``clk`` was 65.3 ps on run 85's detailed route database (flow
extraction), with four registers on the slew copy ``clock_slew_buffer_1`` 17
to 20 ps after the rest. They lie 67 um apart, and the copy at their centroid
is fed over the long leaf wire that it was made to relieve. The ECO's spread
narrowing changed 15 clock cells in run 85 and 28 in run 86 and left 47.0 and
47.1 ps on its own reading.

In run 86, table ways 1 and 2 led their registers by 18.7 ps at FF, 1.3 ps
short of the window, and by 38.2 and 35.9 ps at SS (run 85: 19.5 and 18.8 ps
at FF, 39.1 and 36.2 ps at SS). All four ways share the same 436 registers,
and way 0 stands at 39.7 ps at SS and 20.1 ps at FF, so a move of the
registers takes one pin or the other out. Every flavour of way 2's chain (a
BUFx12f and its ICGx3, both RVT) was read on run 86's ECO database: each step
moves the pin about 10 ps at SS and 3.3 ps at FF, and the nearest other
combination reads 45.6 ps at SS and 22.0 ps at FF. The window holds such a
chain only where its SS and FF leads differ by less than 20 ps and fall
between the steps, so the miss stands.

What failed or went unchecked
-----------------------------

- Table ways 1 and 2 lead their registers by 19.5 and 18.8 ps at FF in run
  85, against the window of 20 to 40 ps.
- Quarter-load power is 38.3% of full load in the standard grade and 38.1% in
  the fast grade in run 85, over the plan's 38% and within the requirements'
  40%.
- ``make signoff`` of run 85 at fe69fa7 failed at the clock report, which
  counted the spare flops as unclocked. Every other part of the make ran, and
  the report was run again at a037ae7 on the same database.
- The spread of 109.6 ps that this record first gave for run 85's tree stage
  counted the macro pins and was read as a miss of the 50 ps budget. The
  budget's reading of run 85's final layout is 46.7 ps.
- The slew copy above four ungated registers stays in the flow. The ECO
  brings the spread within the budget, with 3.3 ps to spare.
- The proof leaves out reads in a marker's own cycle where a start is held
  behind that drain, a reset asserted again after start-up, and scan mode.
- Runs 82 to 84 were stopped before sign-off and give no layout figures.
