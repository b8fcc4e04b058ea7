Design review
=============

The architecture plan was reviewed against the requirements before design work,
in three independent readings: ordinary operation, limits and mode changes, and
budgets. A second reading of the plan added cases 18 to 20, the reading of the
macro clock gates added cases 21 to 26, the reading of the layout plan for
Release 1.2 added cases 27 to 31, the reading of the gate merge added case
32 and the export write side's part of its fix, and the reading of the plan for
Release 1.3, a metal-only register change, added cases E1 to E5, and the
reading of the plan for Release 2.0, a new base with a fast grade, added cases
G1 to G5. Rows F1 to F7 are the RTL changes that the fast grade's timing study
asked for, and rows R1 to R3 the register read, timer and shift constraint
faults found in Release 2.0's RTL and constraints. Each row gives
the failing case, its severity, the fix now in the specification or, for cases
27 to 31, in the layout plan, and the bench run or flow run that covers it.
Bench runs are named by their plusargs. Where a row names the release run, it
is run 50, the clean run from which Release 1.2 was made, whose database the
release run 53 signed off. Rows E1 to E5 name run 61, the clean run from
which Release 1.3 is made. Rows G1 to G5 and F1 to F7 name run 65, the
first layout of the retimed RTL at 833 ps, and run 69, the clean run of the
retimed RTL, which missed the clock tree's spread. Run 78, the clean run of
main's RTL and flow with the later tree, met the tree's budget and missed hold
at one scan input by 4.0 ps. Run 85, the clean run of main's layout inputs
with rows R1 to R3, passed sign-off in both grades. No row is yet covered by
a release run. The
timing study of Release 1.2's layout at 833 ps is run 64.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One key hits the same set and way in every slot during a drain. That way
       is written in every phase B, so the walker never reads it and no marker
       is sent.
     - serious
     - Back-to-back writes of one key are skipped but the last, and new keys
       take the free way that a rotating pointer picks.
     - ``test=drain_race``
   * - 2
     - A drain starts on a full table. Counting old entries as occupied makes
       nearly every descriptor spill at 0.5 records a cycle against the host's
       0.36, and packets are lost.
     - serious
     - Old entries above the walker still hit and count. Only the walker's set
       is frozen.
     - ``test=full_table``
   * - 3
     - Back-to-back configuration reads make two export words a slot, 2.75
       times the host rate, and a response overruns the queue.
     - serious
     - One return point after the table. A read is accepted only with two
       words reserved, which spills and drain records never use.
     - ``test=read_stall``
   * - 4
     - The kit's model of ``fakeram_256x128`` ORs each write into the word, so
       a count rewritten with fewer ones reads wrong and clears do nothing.
     - serious
     - The project's own models of both macros, used in every simulation.
     - ``test=memory``
   * - 5
     - One key at full rate wraps its packet count in 0.49 s and its byte count
       in 0.22 s at 9000-byte packets, with no sign in the record.
     - serious
     - An update that would overflow exports the entry and restarts it, or
       saturates with a flag when the queue is full. The interface document
       gives 0.2 s as the longest safe drain interval.
     - ``test=overflow``
   * - 6
     - The interval timer starts a drain during a drain. The epoch flips back
       and entries are counted twice or lost.
     - serious
     - A written start during a drain is held until the marker and counted
       as an overrun. The timer counts only while no drain runs and restarts
       at each marker, so it never starts a drain during one.
     - ``test=drain_race``
   * - 7
     - ``rst_n`` falls just after an edge and ``desc_ready`` stays high for two
       more edges, so logic in reset accepts a descriptor. A forwarded reset
       jumps a Gray pointer that the far side still samples.
     - serious
     - Resets assert asynchronously and clear ``desc_ready`` and
       ``export_valid`` at once. The queue's reset handshake clears a pointer
       only after the far side has stopped.
     - ``test=reset_core``, ``test=reset_host``, ``test=reset_both``
   * - 8
     - A gated register's enable is low in reset, so it never sees its
       synchronous reset.
     - minor
     - The synchronized reset is ORed into every gate enable.
     - Four-state reset simulation
   * - 9
     - Base 250 plus a count of 10 wraps to address 3 at the next level and
       gives a wrong ID without error.
     - minor
     - A sum above 255 resolves to the unresolved ID and is counted.
     - ``test=trie``
   * - 10
     - The walker's set moves on before its clears are written, a descriptor
       takes an old way as free, and the late clear erases the new entry.
     - minor
     - The set moves on only after its last clear, and the walker waits two
       slots before reading the next set.
     - Assertion in ``agg_table``, and ``test=drain_race``
   * - 11
     - A full masked 64-bit count after the SRAM's 240 ps takes about 900 ps
       in RVT against about 600 ps left.
     - serious
     - The count cycle registers four 16-bit partial counts, and the read
       cycle adds them to the base.
     - Placed timing at SS
   * - 12
     - The outline sized from synthesized area misses 54% at sign-off, since
       cells grow 8 to 24% to routing and macro hold needs buffers.
     - serious
     - The outline is fixed from the first full pass's routed area. Macro
       clocks arrive early to meet their hold without buffers.
     - First full pass
   * - 13
     - With leaf gates only, the idle clock and SS leakage give 17 to 25% of
       full-load power against 15%.
     - serious
     - A cluster gate below the trunk for each cluster, enabled one cycle
       ahead. SLVT is kept near 10%.
     - Power of the three workloads
   * - 14
     - The kit's macro Liberty charges about 3 mW a macro to the clock pin, so
       IR analysis saw 71 mW of macros against the specified 25.6 mW.
     - serious
     - Power and IR use run-time macro views without power groups, with the
       specified 2.0 and 0.8 mW added.
     - ``signoff run`` power and ir
   * - 15
     - East of the keep-out, two clusters and the queue left about 9 um.
     - minor
     - The larger outline of case 12 and the queue macros stacked at the east
       edge.
     - Floorplan check in CI
   * - 16
     - Spills above 73% of descriptors exceed the export's 400 M words/s.
     - minor
     - Spill records of 64 bits, two to a word.
     - ``test=full_table``
   * - 17
     - Skipping a write for a same-key successor is wrong when the walker
       reaches the set, or the epoch flips, between the two. The later one
       misses and the earlier update is lost.
     - serious
     - The skip also needs the epoch and the walker's set unchanged between
       the two.
     - ``test=drain_race``
   * - 18
     - During a drain on a full table with the host ready three cycles in
       four, waiting drain records take every freed queue word, so spills are
       dropped although the host could carry them all.
     - serious
     - Drain records and markers enter the queue only while 16 unreserved
       words stay free.
     - ``test=full_table``
   * - 19
     - Two flows on way 0 of two different sets, back to back, write way 0 in
       every phase B. The walker never reads it and the drain never ends.
     - serious
     - After eight blocked slots, the next eligible write to that way becomes a
       spill of its own packet, and the walker takes the cycle.
     - ``test=drain_race``
   * - 20
     - A forwarded reset asserted asynchronously into running logic of the
       other clock leaves some flops updated and others not, and corrupts read
       credits and counters.
     - serious
     - Each forwarded reset passes two plain flops on the receiving clock, and
       a side clears its pointer only after the far side has stopped.
     - ``test=reset_host``, ``test=reset_core``
   * - 21
     - A macro clock gate beside its macro stops only the 25 fF pin load,
       while most of the 0.52 mW that run 7 gives the macro clocks is in the
       buffer chains from the ungated tree, so quarter-load power stays near
       40% by estimate.
     - serious
     - Each gate stands at the head of its macro's clock branch, by a tap of
       the ungated tree near the macro, with a short chain below it to the
       macro pin.
     - Run 20: the macro clock branches draw 0.122 mW at quarter load and
       0.027 mW idle, against 0.517 mW in every workload on run 9's layout,
       and ``make check-power`` reads 36.8% and 7.8%.
   * - 22
     - A gate at the head of its chain leads the registers that launch its
       enable by about 100 to 250 ps, so an enable that settles late in the
       cycle, such as the queue's exact write enable after ``host_down``,
       misses the gate's setup.
     - serious
     - Each gate enable is a flop or a few gates after flops. The queue write
       gates take the arbiter's write flop alone.
     - Runs 19 and 20: signoff's setup at SS, which includes the clock
       gating checks on the gate enables, passes with +15.8 ps.
   * - 23
     - The exact enables of the trie and the table come too late for a gate
       ahead of the macro pin, and the queue's read enable has an
       asynchronous reset term.
     - minor
     - Each gate takes a superset of its macro's enable from flops, except
       trie level 0, whose enable is a flop. The read gates leave out the
       host reset, so a read withdrawn by a reset costs one clock edge and no
       read.
     - Gate assertions in ``trie_level``, ``agg_table`` and
       ``export_queue`` in every bench run, and ``test=trie``,
       ``test=reset_host``, ``test=reset_both``
   * - 24
     - The clock tree stage takes every macro clock pin off its net and hangs
       it on the ungated tree, which with the gates either stops the stage or
       bypasses the gate without a functional symptom.
     - serious
     - The tree stage moves the gate's clock pin to the tap and builds the
       chain between the gate and the macro.
     - Runs 17 to 19 build every chain. Signoff's equivalence checks pass on
       run 20's netlist.
   * - 25
     - An ``ICGx1_ASAP7_75t_R`` driving a 25 fF macro clock pin rises in
       more than 300 ps in the SS Liberty.
     - serious
     - The flow gives every clock gate the x3 cell, and a strong buffer beside
       each macro pin ends the chain below its gate.
     - Run 20: no pin over the slew limit at any corner, worst 298.4 ps at
       SS against 320 ps.
   * - 26
     - A gated macro keeps its read data, so the memory models no longer turn
       a late use of read data into X and the bench cannot see it.
     - minor
     - No unit uses read data later than the cycle after its read, which the
       specification now states. In the Verilator bench each memory model
       replaces its read data with a poison word at the fall of the domain
       clock after every rise without a read. The domain clock is ``clk`` for
       the SRAMs and ``host_clk`` for the read side of the register files. The
       word is drawn from the run's seed and the instance, so a run repeats.
       The power workloads ``test=full``, ``test=quarter`` and ``test=idle``
       keep the held data, as the macros do, so that their activity is the
       silicon's. The poison is compiled only into the project's bench
       (``READ_POISON``), since sign-off and the Icarus checks elaborate the
       models with no bench above them.
     - Every bench run passes with the poison. A trie configuration read that
       takes its word from the macro in the read stage passes every run on
       the models without the poison, and with it fails ``test=reset_core``,
       ``test=reset_both``, ``test=read_stall``, ``test=trie`` and
       ``test=memory`` with it. An export spare word taken again from the
       queue banks passes every run without the poison, and with it fails
       ``test=reset_both``, ``test=drain_race``, ``test=full_table``,
       ``test=read_stall`` and ``test=overflow`` with it. A late base in the
       lookup path fails every run on either model, because the two tokens of
       a traffic packet read each level in consecutive cycles.
   * - 27
     - Spare flops inserted before the tree with their inputs tied stand on
       no chain and no clock. The scan coverage rule, 5,763 of 5,763 flops on
       a chain, and the gated flop check then fail, and CI, which stops at
       placement, has no spares for the rule that counts them.
     - serious
     - The spares are placed after global placement and before the stitch.
       The specification ("Spare cells") keeps the spare flop off the chains
       with its clock tied low, and the scan, gated flop and floorplan checks
       name the spares.
     - The floorplan rules ``spares.groups`` and ``scan.spares`` on CI's
       placed database, and each of these checks failing on a database without
       spare group 13 (``make check-floorplan-faults``, ``make
       check-own-faults``).
   * - 28
     - A stitch ordered by leaf branch cannot run at placement, where only the
       76 clock gates exist. A reorder after the tree would leave the scan
       checks reading the placement's chain listing.
     - serious
     - The chains are stitched in clock gate order at placement and not
       reordered after the tree, so the placement's chain listing stays the
       last one written.
     - Scan shift simulation on the final netlist (``make
       check-scan-shift``), and the hold buffer class table in the release
       run's record.
   * - 29
     - Faster clock cells throughout the tree. ``BUFx16f`` in SLVT leaks about
       0.6 uW at SS and 100 C against 0.1 uW in LVT, so the tree's 674
       buffers would add about 0.35 mW in every workload, and quarter-load
       power would reach about 38.7% of a 12.2 mW full load.
     - serious
     - No SLVT in the tree. The tree of the release is the tree builder's,
       in LVT, with each leaf buffer sized down to ``BUFx8`` or ``BUFx12``
       where its pins' slew allows. Every tree trial reports the power of the
       clock cells, and each clean run the power of all three workloads.
     - Power of the three workloads in the release run (``make
       power-report``, ``make check-power``).
   * - 30
     - One delay cell cannot stand in for the seven balance buffers, about
       300 ps at SS, of the ungated registers on a root. Those registers, port
       registers among them, would arrive about 90 ps early, past the 45.45 ps
       bound on port skew, and drift further at FF.
     - serious
     - No delay cell stands in for the balance buffers. The ungated
       registers stay on the tree builder's leaves of the root net, and
       ``balance_branches`` pads each branch at its head against the latest
       one. Port registers are moved up their branch to within 25 ps of their
       clock's mean arrival, and the timing ECO hastens any that still lag.
     - ``make report-clocks`` at SS and FF and signoff's port skew, in the
       release run.
   * - 31
     - Way-select flops duplicated in the RTL are merged again by synthesis's
       register merging, and the chain of repair buffers on the select comes
       back.
     - serious
     - A fanout tree built for the select's loads is preferred over duplicated
       flops, and the RTL is unchanged.
     - The worst setup paths at SS in the release run's record, and the
       synthesis cell listing.
   * - 32
     - The deepest branches of the Release 1.2 tree pass two clock gates in
       series, a cluster gate whose output clocks leaf gates and then the leaf
       gate. At the tree stage on placement parasitics the latest branch
       spends 206 ps at SS in its two gates, and the insertion of ``clk`` is
       432.9 ps, over the budget of about 400 ps and the plan's 340 ps.
     - serious
     - Each leaf gate takes the ungated clock, and its enable is the cluster
       gate's enable ANDed with its own, which passes the same edges as the
       two gates in series. The export write side takes no AND, since its
       leaf enables lie term by term within its cluster enable. The cluster
       gates keep the registers they clock directly. A trial on the same
       placement gave an insertion of 326.7 ps and a spread of 41.6 ps.
     - Every bench run passes with its log unchanged, and each unit asserts that
       a leaf's own enable is high only when its cluster enable is. Each unit's
       assertions stop the bench on a damaged copy that narrows its cluster
       enable. Signoff's mutants catch 29 of 30, and 18 of 20 control mutants,
       as before. ``make check-sram-enables`` gives the same enable counts and
       no violation. ``make check-gated`` on the synthesized netlist counts
       5,678 of 5,767 flops behind a gate, 98.46% as before, and none behind two
       gates. It fails there only on the spare cells, which placement adds. The
       flow's tree stage gives an insertion of 334.2 ps against 437.6 ps before,
       and a spread of 83.2 ps against 76.2 ps. After route repair, on extracted
       parasitics at SS, the worst of the 48 leaf enables has 45.7 ps of slack,
       against 64.8 ps at the same stage of run 30. In run 35 signoff passed
       with +24.4 ps of setup at SS, and idle power was 9.2% of full load.
   * - E1
     - The plan put the new ``spill_lost`` bit on either the csr cluster
       gate's clock or an ungated leaf, and tied its set to no registered
       event. Set from ``spill_drop_event`` on the cluster clock, the bit
       misses an isolated loss, because the cluster enable is registered from
       that event and opens a cycle late. On an ungated leaf the bit moves a
       cycle before the counter, and an RTL on the cluster clock fails
       equivalence against a patch on an ungated leaf.
     - serious
     - The RTL and the patch take one form: a register on the csr cluster
       gate's clock, set from ``count_event[3]``, cleared from
       ``control_load`` with ``register_write_data[2]``, reset by ``reset``,
       with the set over the clear.
     - Bench checks inside the existing runs of the patched copy that one
       isolated lost spill sets the bit and that the bit and
       ``spill_drop_count`` change on the same read (``test=read_stall``,
       seed 9), and signoff's ``equiv`` and ``rtl`` on the patched netlist
       (run 61).
   * - E2
     - The bench already has twelve runs, the most that signoff's design
       check allows, and may not reach inside the design. A new run, or a
       deposit of a counter value to kill the survivor at bit 26, fails the
       design check, and a deposit does not build on the gate-level netlists.
     - serious
     - The new checks go inside the existing runs. The bit 26 survivor stays
       listed, as a long counter that no short test reaches.
     - Signoff's ``design``, ``bench``, ``gatesim``, ``coverage`` and
       ``mutants`` on the patched copy (run 61, and every CI run).
   * - E3
     - A full reroute after the patch moves clock wires. Reroutes have moved
       macro clock leads by up to 21 ps and a shift link's hold from +10.0 to
       -1.9 ps, Release 1.2 has +5.2 ps of hold and way 0's lead of 20.0 ps at
       FF with no room left, and a metal-only change can add no buffer and
       change no flavour to recover. Routing only the changed nets stopped the
       router twice before, on DRT-1231 and with 1,095,189 violations.
     - serious
     - Every net that the patch does not touch keeps its wiring exactly. The
       other nets are held as special wiring while the patch's nets route,
       and their wiring is spliced back. The stage fails when another net's
       wiring differs, and reads the macro clock leads and the hold at FF
       before sign-off.
     - The patch stage's wiring comparison, and ``make report-clocks`` and
       signoff's hold on the patched layout (run 61).
   * - E4
     - With the change made on main, and main's flow changed after Release
       1.2, a clean ``make signoff`` builds an all-layer layout of the new
       RTL instead of Release 1.2's base. A work tree of the release commit
       needs history that a shallow checkout lacks.
     - serious
     - Main's RTL, bench and scripts stay as Release 1.2's, and the flow
       change made after it leaves main until the next all-layer release. The
       change is a patch in ``eco/`` applied to a copy, with its own sign-off
       configuration, ``reedling_tma-eco``, on the patched copy.
     - A clean ``make signoff`` that rebuilds Release 1.2's final database
       and then applies the change. Run 61, a clean ``make signoff`` of
       65d2dd4 from which Release 1.3 is made, rebuilt run 50's DEF, netlist
       and reports exactly and run 58's database files bit for bit, applied
       the change and signed off both configurations. Its database files
       differ from run 50's in the router's pin access tables.
   * - E5
     - The plan put the new flop on the chain nearest it, which can be the
       host chain in the east gap. There ``host_clk`` arrives at 129.0 ps at
       FF against 192.6 ps for ``clk``, so a short shift link into the new
       flop misses hold by tens of picoseconds. A link into another gate's
       group has the same risk, with only a ``BUFx2`` to delay it.
     - serious
     - The new flop joins a ``clk`` chain inside the csr cluster gate's
       group, and both new links are timed at FF from their placed positions
       before the patch file is written.
     - Scan shift simulation on the patched netlist, and signoff's hold in
       ``shift`` at FF (run 61).
   * - G1
     - The fast grade caps every ``set_max_delay`` at 0.83 ns, and signoff reads
       the longest one in each mode. Changing only the crossing bound leaves
       three bounds of 900 ps in ``shift`` and the reset assertion bound of
       900 ps in ``func``, so the fast configuration fails its constraint
       check in both modes.
     - serious
     - Every ``set_max_delay`` is 830 ps in both grades and every mode, the
       reset assertion bound included.
     - Signoff's ``sdc`` check in ``reedling_tma-fast``, func and shift, in the
       early run of every CI run, and in runs 65 and 69, both passing with
       every bound at 0.83 ns.
   * - G2
     - The port hold pass, which returns, makes the ingress entries capture
       earlier. Run 54 read setup +18.7 ps at 909 ps there, about -55 ps at
       833 ps, and no class of the timing plan covered it. The entries' capture
       clock cannot move later, since they are port registers and hold the
       worst hold path.
     - serious
     - The class joins the timing plan. The entries' D path is shortened and
       the port hold pass restores hold.
     - Signoff's setup at SS in ``reedling_tma-fast`` and hold at FF in both
       configurations, with the five worst paths of each class in the timing
       study (``make timing-study``). Run 65: no class e endpoint under +60 ps
       and +13.0 ps of hold into the entries. Run 69: setup +22.0 ps and hold
       +8.1 ps in the fast grade.
   * - G3
     - Synthesis and signoff's bench runs read one period from
       ``design.json``, and signoff's power check fails when the workload's
       clock is more than 1% from the mode's period. One common workload
       fails in one of the two configurations.
     - serious
     - ``design.json`` keeps 0.909 ns, the flow reads the fast period from its
       own setting, and each configuration names its own workload at its own
       period, so ``[power]`` and the modes leave the common file.
     - Signoff's power check in both configurations, passing in runs 65 and
       69 with the workload at 0.909 and 0.833 ns.
   * - G4
     - The lock holds the fast limits and Release 1.3's bench from the start,
       so main's lock check fails. The bench alone fails on Release 1.2's RTL,
       and folding the change in while the source patch stays breaks ``make
       ci``, since the patch no longer applies.
     - serious
     - One landing copies the locked files, folds the change into RTL, model
       and bench, adds the fast configuration, and takes Release 1.3's patch
       files, configuration and steps out of ``make ci``, ``make signoff``
       and ``make views``.
     - CI on that landing: lock, design, bench, coverage and mutants on main,
       with ``make mutants-changed`` catching all nine mutants of the changed
       lines.
   * - G5
     - The flow gave all three flavours to synthesis at the design period. A
       design pushed to 800 ps has come out near 16% SLVT, while quarter-load
       power, at 37.1% of full load, reaches the 38% bar with about 0.16 mW
       more leakage, about 2,100 SLVT cells.
     - serious
     - Synthesis maps RVT and LVT only. SLVT comes from repair and the timing
       ECO on named paths, within about 8% of cells, and each trial reads the
       share with the three workloads' power.
     - ``make check-slvt`` and ``make check-power`` on runs 65 and 69: 1.45%
       and 1.30% SLVT, and quarter load at 37.0% and 37.2% of full load.
   * - F1
     - Trie read stage at 833 ps. The next level's SRAM address waits on a
       five-operand add of the base and four partial counts, less one, after a
       launch clock 90 ps behind the macro's (-55.0 ps, run 64).
     - serious
     - The count stage stores the base less one, from its +513 ps of slack on
       the base side, so the read stage adds four operands. The count stage
       takes no part of the count, since its partial counts stand at -33.2 ps.
     - ``make timing-study`` on run 65: class a at +28.4 ps. Mutant
       ``base_not_less_one`` caught by 12 of 12 runs.
   * - F2
     - Trie count stage at 833 ps. One copy of the index bits fans out to all
       64 mask bits ahead of the count (-33.2 ps, run 64).
     - serious
     - Each 16-bit group takes its own copy of the index, loaded beside
       ``count_data``.
     - ``make timing-study`` on run 65: the partial counts at +16.4 ps, the
       block's worst setup path in the fast grade.
   * - F3
     - Ingress read pointer at 833 ps. One flop drives 116 multiplexers ahead
       of the packet decode and the token payload (-53.4 ps, run 64).
     - serious
     - Three copies of the pointer serve the header fields and the two halves
       of the data, kept from merging by a ``keep`` attribute on their
       processes.
     - ``make timing-study`` on run 65: class b at +38.8 ps. Mutant
       ``pointer_copy_stale`` caught by 12 of 12 runs.
   * - F4
     - Table T2 at 833 ps. The bypass select drives 128 multiplexers in each
       way ahead of the key compare (-53.1 ps, run 64). The two-cycle loop is
       fixed by the specification.
     - serious
     - The bypassed write data is compared once beside the ways, each way
       picks its own compare result or the bypass's, and the bypass data joins
       the entry after the select, within the same cycle.
     - ``make timing-study`` on run 65: no class c endpoint under +60 ps.
       Mutants ``bypass_match_inverted``, ``bypass_data_dropped`` and
       ``bypassed_way_kept`` caught.
   * - F5
     - Drain walker at 833 ps. The drain word's marker select waits on the
       walker's full state fanout and the set compare (-51.3 ps, run 64).
     - serious
     - A copy of the state selects the word, since the marker is made only in
       ``WALK_NEXT``.
     - ``make timing-study`` on run 65: class d at +57.0 ps. Mutant
       ``word_select_wrong`` caught by 11 of 12 runs.
   * - F6
     - Walker to the ways at 833 ps. A clear's zero data waits on the walker's
       grant in each of 128 bits, and the grant on the state's fanout
       (436 endpoints at worst -48.7 ps, run 64).
     - serious
     - The write data passes only for T4's writes, so a clear writes zeros
       without the grant, and a second state copy serves the way access.
     - ``make timing-study`` on run 65. Mutant ``clear_data_kept`` caught by
       12 of 12 runs.
   * - F7
     - Ingress entries at 833 ps (G2). The load enable reaches 116 multiplexers
       in each entry behind a gate that already opens only on a load
       (-35.0 ps, run 64).
     - serious
     - The entries load from the port under their gate alone. An entry that
       the gate opens in reset loads the port, which no one reads.
     - ``make timing-study`` on run 65: no class e endpoint under +60 ps, and
       hold +13.0 ps at FF into the entries after the port hold pass.
   * - R1
     - A ``status`` read in the two slots behind the write that starts a
       drain shows no drain and then the old epoch, since the start reaches
       the walker two edges after the write and the epoch flips later still.
       A loop that starts a drain and polls bit 0 leaves at once.
     - serious
     - ``status`` bits 0 and 1 count a start in ``drain_start`` or
       ``start_seen`` as a running drain with its flip, unless the walker will
       hold it behind a running drain, and the ``drain_overrun_count`` read
       adds the overruns on their way.
     - ``test=drain_race`` (``status_behind_start``), ``make
       check-register-reads`` and ``make check-register-units``. Mutants
       ``status_busy_late`` to ``overrun_next_at_marker`` caught.
   * - R2
     - The interval timer starts a drain in the cycle that a written start
       spends in ``drain_start``, which is then held and counted as an
       overrun, or right behind a marker from the count of before the drain.
     - serious
     - The timer stops while ``drain_start`` is high and in the cycle that
       clears its count at a marker.
     - ``make check-register-reads`` and ``make check-register-units``.
       Mutants ``timer_behind_start`` and ``timer_at_marker`` caught.
   * - R3
     - The shift constraints hold ``scan_en`` at 1 on the port, which holds
       every clock gate's test enable at 1. The timer then passes no clock
       edge through the gates, and only the ungated registers and the ports
       are timed in shift.
     - serious
     - The shift constraints hold the scan enable of each scan flop at 1 and
       both reset synchronizers released, and leave the port free.
     - signoff's shift mode in both grades, and ``make report-clocks``, which
       fails where a mode leaves a register or macro without a clock. Run 85
       clocks 5,921 of 5,921 registers and macros in shift.

The reading of the layout plan also asked, as minor points, that spare groups
stand only where the rows can hold them, that the macro clock window be held at
SS and FF, that the select's hold be repaired at its load pins, and that the
integration notes give the new clock latency.

The reading of the Release 1.3 plan also asked, as minor points, that the
interface document say that the write clearing ``spill_lost`` carries the
current root bank, that spare groups be chosen by slack read on Release 1.2's
layout, since the read data of ``status`` bit 18 and ``identity`` bit 4 joins
the ingress read path with +20.3 ps of slack, and that the used spares lose
their ``dont_touch`` mark before they are rewired.
