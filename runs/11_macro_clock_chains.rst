Macro clock chains on the extracted layout
==========================================

Run 20 passed signoff but failed ``make report-clocks``. Eight of the 16 macro
clock pins led their registers by less than 20 ps or more than 40 ps at SS or
FF, from 19.8 to 73.1 ps. The tree stage had hung every chain within about
10 ps of the 30 ps middle on estimated wires, and the leads moved by up to
40 ps by the time the route was extracted, differently for each pin. The timing
ECO could only make the RVT chains faster, which helps a pin with too little
lead and none with too much.

Runs 22 to 28 hang the chains again in route repair, where the extracted tree
is known and every net is routed anew anyway, and leave the last few
picoseconds to the ECO. Runs 22, 23 and 27 took run 20's folder forward and are
not clean runs. Run 26 is ``make signoff`` on a fresh clone of 55ef511, and run
28 took run 26's folder forward from the timing ECO.

Estimated chains against extracted taps (run 22)
------------------------------------------------

The first attempt, never committed, measured each new chain on estimated wires
(``estimate_parasitics -placement``), shifted by the difference between its
tap's extracted and estimated arrival, and then read the extracted parasitics
again. ``read_spef`` dropped the new chains' estimates, so hold repair would
have seen chains without wires. After the second reading bank 0's write clock
led by 86.6 ps at SS and 42.2 ps at FF, where the choice had predicted 35.0 and
13.9 ps, and trie level 1 by 113.0 and 60.3 ps against 61.4 and 25.1 ps. The
run was stopped in its reroute.

A chain model fitted to the extracted chains (run 23)
-----------------------------------------------------

Commit 12c33c0 chooses new chains on extracted figures alone. Route repair
fits the tree stage's chain model, a delay per stage and a delay per micron, to
the 16 extracted chains, and takes the tap and length predicted nearest the
middle of the window at both corners::

    chain model max: 6.1 ps rms over 16 chains
    chain model min: 2.7 ps rms over 16 chains
    macro clock u_export_queue.bank[0].u_regfile.u_macro/wclk hung again from clknet_1_0__leaf_clk_root through 4 buffers, from 48.5 to 2.1 ps off its lead
    macro clock u_trie_level[1].u_level.u_sram.u_macro/clk hung again from clknet_1_0__leaf_clk_root through 6 buffers, from 41.0 to 2.6 ps off its lead

Run 23 hung 10 chains again, inserted 534 hold buffers and routed to 0
violations in 44 minutes. The finish stage read +15.4 ps of setup and +5.1 ps
of hold. ``make report-clocks`` still failed, on 5 pins from 16.5 to 47.1 ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - Run 20, SS and FF
     - Run 23, SS and FF
   * - ``bank[0]`` write clock
     - 73.1 and 65.1 ps
     - 16.5 and 31.4 ps
   * - ``way[2]``
     - 25.8 and 32.0 ps
     - 41.6 and 47.1 ps
   * - ``trie_level[0]``
     - 23.7 and 41.8 ps
     - 21.6 and 41.1 ps
   * - ``trie_level[2]``
     - 22.3 and 38.0 ps
     - 33.4 and 46.4 ps
   * - ``trie_level[6]``
     - 24.4 and 39.7 ps
     - 32.9 and 42.6 ps
   * - Pins outside 20 to 40 ps
     - 8 of 16
     - 5 of 16

Two causes remained. The flow read a lead from the late arrival at the slow
corner and the early one at the fast corner, where the report takes the
midpoint of the early and late arrival at each corner. The flow therefore read
leads about 8 ps longer at SS and 6 ps shorter at FF than the report did, for
bank 0's write clock 24.1 ps against 16.5 ps. And the reroute still moved each
lead by up to about 10 ps, mostly towards too much lead at SS, which RVT
chains cannot lose in the ECO.

Per-corner leads and chains in LVT (runs 26 and 27)
---------------------------------------------------

Commits 6557374 and 55ef511 make three changes.

- The flow reads a lead as the report does (``corner_arrival``, from
  ``report_arrival`` at one corner), in its clock summaries, in route repair
  and in the ECO's chain pass.
- Route repair turns every chain buffer to LVT before it measures the chains,
  and builds new chains in LVT, so that the ECO can move each buffer towards
  RVT or SLVT. On run 20's routed database one buffer's step to RVT is
  8.8 ps at SS and 2.8 ps at FF, and to SLVT -4.7 and -1.3 ps. A flavour step
  is thus about 3.2 times slower at SS than at FF, where a stage is about 1.8
  times, and the two together can set a lead at both corners. A lead's error
  is the one left after the best number of buffers in RVT or in SLVT, and each
  chain takes those flavours at once.
- A new chain's nets carry the platform's clock wire capacitance over their
  pins' half-perimeter until the reroute. Without it bank 0's new write clock
  chain read 128.0 ps of lead at SS, and with it 24.4 ps.

On run 20's routed database route repair then hangs 8 chains again, and the
leads that its hold repair sees lie between 24.4 and 43.7 ps.

Run 26, the clean run
---------------------

Run 26 was ``make signoff`` on a fresh clone of 55ef511, on 4 threads and 8
for routing. It wrote the same placed and tree stage databases as runs 19 and
20 (md5 78bda86c40818c3fce644be608bfc46c and
a751dca1a4570f80b3b499d3fe6949e9), a fourth repeat from synthesis, and its
route repair made the same choices as the check on run 20's database. Route
repair hung 8 chains again, inserted 609 hold buffers and routed to 0
violations in 41 minutes. The flow took 2 hours to the GDS.

After the reroute 15 of the 16 leads lay inside the window before the ECO. The
sixteenth, bank 0's write clock, had been hung again from a tap far from the
macro through 3 buffers, and its routed chain came out far slower than the
model. Its net between the second and the last buffer carried 24.9 fF, about
150 um of wire, and the pin trailed its registers::

    before_macro_lead_ps u_export_queue.bank\[0\].u_regfile.u_macro/wclk -35.5 -15.7 registers 74
    before_hold_wns_ps -33.7

The ECO's chain pass moved three buffers to SLVT and left that pin at 44.9 ps
at SS and 11.6 ps at FF in run 26, and at 46.7 and 12.3 ps in run 28. Signoff failed hold on four paths into that macro::

    fail hold/func/FF: -0.001751 ns (at least 0), queue_write_data[9]$_DFF_P_/QN
         to u_export_queue.bank[0].u_regfile.u_macro/wdata_in[9]; 4 of 13398 endpoints miss, by 0.003921 ns in all

The clock-flavour hold pass had skipped these paths, because a register file
has two clock pins. Commit 420b640 lets it take a path into a macro by its
launching register's clock alone, and run 28 took run 26's routed database
through the ECO at that commit. It changed 30 clock buffers for hold, against
27, and signoff passed.

.. list-table::
   :header-rows: 1

   * - Item
     - Aim
     - Run 20
     - Run 26
     - Run 28
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF FAIL
     - SIGNOFF PASS
   * - Setup at SS, func
     - +10 ps or more
     - +15.8 ps
     - +17.4 ps
     - +17.4 ps
   * - Hold at FF, func and shift
     - +5 ps or more
     - +3.5 ps
     - -1.8 ps
     - +2.3 ps
   * - Port register skew on clk
     - 40 ps or less
     - 17.1 ps
     - 27.9 ps
     - 28.0 ps
   * - Macro clock pins outside 20 to 40 ps
     - none
     - 8 of 16
     - 1 of 16
     - 1 of 16
   * - Macro clock leads, least and most
     - 20 and 40 ps
     - 19.8 and 73.1 ps
     - 11.6 and 44.9 ps
     - 12.3 and 46.7 ps
   * - Insertion at SS, mean and spread (report-clocks)
     - near 300 and 50 ps
     - 427.1 and 62.0 ps
     - 419.7 and 58.3 ps
     - 419.7 and 58.3 ps
   * - Power at SS, full load
     - no limit
     - 36.34 mW
     - 36.34 mW
     - 36.34 mW
   * - Die area
     - 43,400 to 43,600 um2
     - 43,502.9 um2
     - 43,502.9 um2
     - 43,502.9 um2

Release 1.0
-----------

Release 1.0 is made from run 28's database. ``signoff run
signoff/reedling_tma.toml --release``, run from the repository at the release
commit with ``build/`` pointing at run 28's folder and its output in a folder of
its own, passed every check that it runs, the lock and the record included::

    PASS  slack        42 of 42 items passed, 164 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS reedling_tma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make timing-report`` and ``make power-report`` ran in run 28's folder. Their
summaries, in ps and at SS, 0.63 V and 100 C for the drop::

    mode  corner  setup wns      tns  hold wns      tns  slew  cap fanout
    func  SS           17.4      0.0      15.6      0.0     0    0     15
    func  TT          159.3      0.0      18.4      0.0     0    0     15
    func  FF          231.1      0.0       2.3      0.0     0    0     15
    shift SS          872.9      0.0      52.0      0.0     0    0     15
    shift TT          882.7      0.0      29.0      0.0     0    0     15
    shift FF          886.1      0.0      14.5      0.0     0    0     15

    rail    load  worst mV  % supply  where
    VDD        1      6.31      1.00  clkbuf_0_u_trie_level\[3\].u_level.count_clk (63.3, 121.2)
    VSS        1      6.54      1.04  clkbuf_0_u_trie_level\[7\].u_level.read_clk (124.0, 119.9)
    VDD     1.25      7.89      1.25  clkbuf_0_u_trie_level\[3\].u_level.count_clk (63.3, 121.2)
    VSS     1.25      8.18      1.30  clkbuf_0_u_trie_level\[7\].u_level.read_clk (124.0, 119.9)

The fanout column counts nets over the flow's repair setting of 24, which the
SDC does not limit. The report's own timing sessions read TT setup 18 ps below
signoff's 177.5 ps. Standard-cell power is 12.869, 4.728 and 0.995 mW at full
load, quarter load and idle, with the macros' estimate 21.797, 6.038 and 0 mW
(integration notes, "Power").

The project's own checks on run 28 pass except ``make report-clocks``, on bank
0's write clock. ``make views`` wrote and read back every hand-off view. The
abstract leaves 81.4%, 80.8% and 92.3% of the keep-out free on M5, M6 and M7,
and 68.3% and 86.3% of the block on M8 and M9.

A bound on chain segments (run 29)
----------------------------------

Commit 2bbf987 bounds the wire that one chain buffer drives in route repair to
40 um (``MACRO_CLOCK_SEGMENT``), so that a far tap needs more buffers. Run 29
took run 26's folder forward from its route repair at that commit, with the
tree stage held as it was, since its inputs changed only by a bound that the
tree stage does not set. Bank 0's write clock was hung again through 7 buffers
in place of 3, and the ECO began with every lead inside the window and hold at
+3.6 ps, where run 26's ECO began at -33.7 ps::

    before_macro_lead_ps u_export_queue.bank\[0\].u_regfile.u_macro/wclk 36.7 31.7 registers 74
    before_hold_wns_ps 3.6

``make report-clocks`` passed, with every macro clock pin from 25.1 to 34.5 ps
ahead of its registers at every corner, and the finish stage read +15.9 ps of
setup and +8.0 ps of hold. Signoff's whole run on run 29's database, after
its GDS was written, passed with setup +15.9 ps at SS, hold +8.0 ps at FF and
port register skew 29.8 ps::

    SIGNOFF PASS reedling_tma: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's other own checks, the reports and the views were not run on
run 29. A first signoff run read run 26's GDS, because the preview had stopped
at the final database, and failed lvs on it. It was stopped, and the GDS was
written before the run above.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 28
     - Run 29
   * - Macro clock pins outside 20 to 40 ps
     - 1 of 16
     - none
   * - Macro clock leads, least and most
     - 12.3 and 46.7 ps
     - 25.1 and 34.5 ps
   * - Setup and hold, finish stage
     - +17.4 and +2.3 ps
     - +15.9 and +8.0 ps
   * - Hold buffers at route repair
     - 609
     - 621
   * - Insertion at SS, mean and spread (report-clocks)
     - 419.7 and 58.3 ps
     - 421.6 and 64.8 ps
   * - Port register skew on clk at SS
     - 28.0 ps
     - 29.8 ps

Run 29 is not a clean run and is not the release. Its commit comes after the
release, and a clean run of it is the next step.

What failed or went unchecked
-----------------------------

- Release 1.0 does not meet the release bar of a clean ``make signoff`` at the
  release commit with every own check passing.

- Run 28 is not a clean run. Its flow up to route repair is 55ef511's, which
  run 26 ran from an empty folder, and 420b640 changes only the ECO's hold
  pass. No clean run of 420b640 or later was made.
- In run 28 bank 0's write clock stays outside the window. Route repair chose
  its tap from all of the tree when none lay within
  ``MACRO_CLOCK_TAP_RADIUS``, and spread 3 buffers over the distance, where the
  model, fitted to chains of shorter segments, does not hold. Run 29 shows the
  segment bound closing it, but no clean run has it yet.
- Hold at FF is +2.3 ps against the 5 ps aim. The worst paths are the four
  into bank 0's write data, which follow that pin's late clock at FF.
- Runs 22 to 25 and 27 were stopped. Run 24 (clean, 12c33c0) was stopped in
  its detailed route once 55ef511 superseded it, and run 25 (clean, 6557374)
  eight minutes in. Run 27 took 55ef511 forward in run 20's folder for an
  early look, and its global route ran again, because the clock summaries in
  its inputs had changed, so it would have ended no sooner than run 26 and
  was stopped in its detailed route. Run 26's global route read the same
  slack as run 19's, though its database's md5 differs.
- The ECO at 55ef511 was also run once by hand on run 23's routed database,
  to see that its chain pass ran; it took 5 minutes and is not a flow run.
