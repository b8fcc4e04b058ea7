Register reads behind a drain start, and the shift mode's clocks
================================================================

Two faults needed a change to the RTL and to the constraints, and both go into
one layout. A ``status`` read that left the input buffer in the two slots after
the write that started a drain showed no drain and then the old epoch, and the
shift constraints left every register behind a clock gate without a clock.
This record covers the RTL changes and their tests, the shift constraints,
route repair's second hold pass, and runs 82 to 85. Runs 82 and 83 were clean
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
stamps were unchanged.

The stages that have finished read as below, on the flow constraints at SS for
setup and FF for hold, against run 78's same stages. Synthesis gave 27,277
cells (run 78: 27,506) and placement 28,697 standard cells before the tree.
The stage databases are ``5_place.odb`` 6d5a61ee, ``6_1_cts.odb`` c5f411dd
and ``6_2_groute.odb`` 94b6871d.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Insertion of ``clk``, late, mean (ps)
     - Spread of ``clk``, late (ps)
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

Detailed routing took over an hour on eight threads and was still in its
optimization iterations when this record was written (851 violations after
the second). Route repair,
the timing ECO, the GDS and the sign-off of both grades have not run, so run
85 gives no sign-off figure yet, and the shift mode's new constraints have
been read only on run 84's placed database.

Run 86 was set up as a trial on run 85's routed database with route repair as
it stood before 4ee8f22, to show whether the second hold pass is needed. It
waits on run 85's detailed route.

What failed or went unchecked
-----------------------------

- The tree stage leaves four to six registers of the ungated register tree
  about 40 ps after the rest. ``repair_clock_pin_slew`` moves pins at the far
  end of a long leaf wire onto a copy of their leaf buffer, placed among them
  and fed over that long wire, and every cell above them is already SLVT, so
  the spread narrowing cannot move them. The spread of ``clk`` at the end of
  the tree stage read 109.6 ps in run 85 and 90.2 ps in run 84, against
  the 50 ps bound. This was found from the stage reports and one measurement
  of run 85's tree database and is not fixed.
- The proof leaves out reads in a marker's own cycle where a start is held
  behind that drain, a reset asserted again after start-up, and scan mode.
- Runs 82 to 84 were stopped before sign-off and give no layout figures.
