Clean sign-off at the frozen outline
====================================

Run 29 had shown the chain segment bound of commit 2bbf987 closing the macro
clock window, but on run 26's routed database and with the tree stage held.
Run 30 is the clean run of that flow, and runs 31 and 32 are trials aimed at
the clock tree's insertion delay.

Run 30: make signoff on a clean clone
-------------------------------------

Run 30 ran ``make signoff`` on a clean clone of commit 982c4f1, with an empty
``build/`` and an empty home folder, from 06:16 to 08:38 on one machine of 15
cores (2 h 22 min). The flow to GDS took 118 minutes of stage time, of which
detailed routing took 40 and route repair 45. Signoff's whole run, the own
checks, the reports and the views took the rest.

The placed database and the tree stage's database have the same checksums as
those of runs 19, 26 and 29 (md5 78bda86c40818c3fce644be608bfc46c and
a751dca1a4570f80b3b499d3fe6949e9). The global route database's checksum
differs from run 26's (6654c8c58ff9c6f977dfae5f28121fb3 against
1214c1e51fd040d3c83c35335320005f), although the two logs differ only in their
run times and the stage reports are identical. The detailed route databases
differ the same way, and both routes ended with 0 violations. The DEF and the
route guides written from the two global route databases, and the DEF written
from the two detailed route databases, are byte for byte the same, so the
layouts agree and the difference lies in data that the DEF does not carry. From route repair on,
every figure of the stage reports equals run 29's. The finish stage read::

    setup_wns_ps 15.9
    hold_wns_ps 8.0
    utilization_pct 54.1
    cells 35729

The tree stage added 2,413 hold buffers, global route 2,180 and route repair
621, 5,214 in all (``make hold-report``). Route repair also hung 8 macro clock chains again. The
timing ECO began with every macro clock lead inside the window, changed 11
chain buffers, 8 cells on setup paths and 12 clock buffers for hold, and moved
3,514 logic cells to a slower flavour in its leakage pass.

Signoff's whole run passed, the die area goal included::

    SIGNOFF PASS reedling_tma: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its slack, clock, electrical and drop items read as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Signoff on run 30
     - Aim
   * - Setup at SS, func
     - +15.9 ps (TT +180.4, FF +255.2)
     - +10 ps or more
   * - Hold at FF, func and shift
     - +8.0 ps
     - +5 ps or more
   * - Port register skew on clk at SS
     - 29.8 ps
     - 40 ps or less, bound 45.45 ps
   * - Worst slew at SS
     - 292.4 ps, 8.6% under 320 ps
     - 5% under the limit
   * - Clock pin slew at TT
     - 45.9 ps
     - at most 60 ps
   * - Static IR drop at full load
     - 0.97% on VDD, 1.00% on VSS
     - at most 2.4%
   * - Die area
     - 43,503 um2
     - 43,400 to 43,600 um2

The release run, ``signoff run signoff/reedling_tma.toml --release`` from the
repository at commit 44c4802 with ``build/`` on run 30's folder and an output
folder of its own, passed with the lock and the record compared::

    SIGNOFF PASS reedling_tma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every one of the project's own checks passed on the final database: the
floorplan rules, SLVT share, gated flops, SRAM enables, four-state reset, scan
shift, power ratios and the clock report. ``make report-clocks`` put every
macro clock pin 25.1 to 34.5 ps ahead of its registers, at SS, TT and FF in
both modes::

    clock_report worst port register +29.8 ps of 45.45 (clk, func SS), macro clock offsets from 25.1 ps (host_clk, func FF) to 34.5 ps (clk, func FF), window 20 to 40 ps, 6 sessions, 72 s
    PASS clock_report

``make power-report`` gave 12.867, 4.728 and 0.992 mW of standard-cell power
at full load, quarter load and idle, and 21.797, 6.038 and 0 mW for the macros'
estimate, so quarter load is 36.7% and idle 7.7% of full load. ``make
timing-report`` read::

    mode  corner  setup wns      tns  hold wns      tns  slew  cap fanout
    func  SS           15.9      0.0      22.3      0.0     0    0     15
    func  TT          160.7      0.0      19.8      0.0     0    0     15
    func  FF          233.4      0.0       8.0      0.0     0    0     15
    shift SS          873.6      0.0      51.9      0.0     0    0     15
    shift TT          883.0      0.0      29.0      0.0     0    0     15
    shift FF          886.2      0.0      14.5      0.0     0    0     15

``make views`` wrote every hand-off view and read each back. The abstract leaves
81.8%, 81.0% and 92.3% of the keep-out free on M5, M6 and M7, and 68.3% and
86.3% of the block on M8 and M9.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 28 (Release 1.0)
     - Run 30
   * - Kind of run
     - run 26's routed database through the ECO of a later commit
     - clean, ``make signoff`` from an empty folder
   * - Signoff
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup at SS and hold at FF
     - +17.4 and +2.3 ps
     - +15.9 and +8.0 ps
   * - Port register skew on clk
     - 28.0 ps
     - 29.8 ps
   * - Worst slew at SS
     - 293.3 ps
     - 292.4 ps
   * - Macro clock pins outside 20 to 40 ps
     - 1 of 16 (bank 0's write clock, 46.7 ps at SS, 12.3 ps at FF)
     - none
   * - Own checks
     - all but the clock report
     - all
   * - Insertion at SS, mean and spread
     - 419.7 and 58.3 ps
     - 421.6 and 64.8 ps

Where the insertion delay goes
------------------------------

The clock report puts ``clk``'s mean register arrival at 421.6 ps at SS, with
a spread of 64.8 ps, against the aims of about 300 ps and 50 ps. The balancing
brings every branch to the latest one, so the deepest branch sets the
insertion. One register under two gate levels, ``u_table.request_address[0]``,
was traced on run 29's extracted database, whose tree is run 30's. Its early
clock arrival at SS, with the 0.95 derate, is 361.8 ps.

.. list-table::
   :header-rows: 1

   * - Stages
     - Delay at SS (ps)
   * - Clock port and root buffer
     - 28.9
   * - Three levels of the root net's tree
     - 132.4
   * - Cluster gate (``u_table.u_cluster_gate``)
     - 48.1
   * - Two buffer levels below it
     - 50.3
   * - Leaf gate (``u_table.u_config_gate``)
     - 34.5
   * - Two buffer levels and the wire to the register
     - 67.5

Each of the ten stages costs 22 to 52 ps. Reaching 300 ps needs about three
stages fewer on the deepest branches. The cluster gates clock only 7 to 24
sinks each, apart from the table's, so run 31 let them drive their sinks
without buffers.

Run 31: cluster gates without buffers
-------------------------------------

Run 31 ran the tree stage alone, from the placed database of runs 29 and 30,
in a folder of its own. Each gate that clocks other gates and at most 32 registers took
``ICGx8DC_ASAP7_75t_R`` and was left out of the tree builder's nets, which
affected the cluster gates of ``csr``, ``desc_ingress``, ``export_arbiter`` and
``agg_hash`` and both trie group gates, with 7 to 24 sinks each.
``BUFx24_ASAP7_75t_L`` was added to the tree builder's buffers for the root
tree.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Run 30
     - Run 31
   * - Insertion and spread of clk at SS, estimated wires
     - 478.3 and 75.9 ps
     - 488.2 and 83.4 ps
   * - Tree and balance buffers
     - 883 and 121
     - 1,121 and 398
   * - Hold buffers
     - 2,413
     - 3,319
   * - Setup and hold after repair
     - +4.9 and +1.3 ps
     - +1.1 and -1.6 ps

The insertion rose. A register hung straight on a gate net becomes a branch of
its own in the balancing, with its clock pin as the branch head, so each such
register took its own balance buffers. Those single-register branches then
arrived latest, at up to 531 ps in a session with the tree stage's wire
estimate. The trial was not taken into the flow.

Run 32: cluster registers under one buffer
------------------------------------------

Run 32 repeated run 31 without ``BUFx24_ASAP7_75t_L``, and hung the registers of
each of the six gates under one ``BUFx16f_ASAP7_75t_L`` at their centroid, whose
net the tree builder then buffered. The registers of a gate thus form one
branch again, and the leaf gates still hang straight on the cluster gate.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Run 30
     - Run 32
   * - Insertion and spread of clk at SS, estimated wires
     - 478.3 and 75.9 ps
     - 477.1 and 63.8 ps
   * - Tree and balance buffers
     - 883 and 121
     - 853 and 134
   * - Hold buffers
     - 2,413
     - 2,975
   * - Setup and hold after repair
     - +4.9 and +1.3 ps
     - +10.8 and -2.0 ps

The spread fell by 12 ps, but the insertion stayed, since the balancing brings
every branch to the latest one, and the latest lies outside the six gates'
branches. The only other branches below two gates are those of the table's
cluster gate, which clocks 107 registers of its own and kept its buffers. The
hold buffers rose by 562. The trial was not taken into the flow.

What failed or went unchecked
-----------------------------

- The insertion of 421.6 ps and the spread of 64.8 ps at SS miss the aims of
  about 300 ps and 50 ps. This is listed in ``signoff/pending``. The stock
  tree builder, the tree laid out from the floorplan (run 16's trials, in
  "Clock tree built to a budget") and runs 31 and 32 did not bring the deepest
  branch under ten stages. The next step is to take levels out of the table's
  cluster branches and the root net's tree, which set the latest arrival. Each
  such change moves every hold and macro clock figure and so costs a clean
  run.
- The global and detailed route databases of run 30 differ in checksum from run
  26's, although their DEFs and guides agree. Which part of the database
  differs was not found.
- Runs 29 and 30 reach the same figures from route repair on. Run 30 alone is
  the clean run.
- Every timing figure through a macro and every macro power figure is an
  estimate, since the macros' views are typical only.
