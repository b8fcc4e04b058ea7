The metal-only change for Release 1.3
=====================================

Release 1.3 adds ``status`` bit 18, ``spill_lost``, and the metal revision in
``identity`` bits 7:4 to Release 1.2 in the metal layers alone, with the spare
cells that Release 1.2 placed. This record covers run 55, a clean rebuild of
Release 1.2's flow; run 56, the patch trials on run 50's final database; run
57, ``make signoff`` of commit fea7b1f in run 55's folder, which applied the
patch to run 55's database and signed off both configurations; run 58, a
clean ``make signoff`` of 1cfebc7, whose patched layout broke the slew margin
on one net; and run 59, the patch with that net left alone, in run 58's
folder; run 60, a trial of another point for one term, which missed
setup; and run 61, the clean ``make signoff`` of 65d2dd4 from which Release
1.3 is made.

Rebuilding Release 1.2
----------------------

Main's flow was made Release 1.2's again by reverting the timing ECO's port
hold pass (b361173). Run 55, ``make signoff`` of b361173 on a clean clone with
an empty ``build/`` and an empty home folder, took 3 h 15 min and gave SIGNOFF
PASS for ``reedling_tma`` with 27 checks passed, setup +19.58 ps at SS and hold
+5.24 ps at FF, as run 50.

Every stage database up to the tree stage has run 50's checksum, the placed
one among them (bb7ca616). From global route on the database files differ,
while the final DEF, netlist and reports are equal:

.. list-table::
   :header-rows: 1

   * - File
     - Run 50 (md5)
     - Run 55 (md5)
   * - ``5_place.odb``
     - bb7ca6169910ccc3cffaf2804774902d
     - the same
   * - ``6_3_route.odb``
     - f36e2a726ddf7f61e2573e43ba63a438
     - c46799bd0e30eabd600b1583bd97249f
   * - ``6_4_repair.odb``
     - 33e2f74a68e407f1b34dacaf9b904dd6
     - ae2955086e0a451e26f71a8ca53575c2
   * - ``6_final.odb``
     - 9865222c260567010830ef39c1e89cff
     - 2faf5b6061853eb835b1318e449e0248
   * - ``6_final.def``
     - 2f0fcf37 (first eight digits)
     - the same
   * - ``6_final.v``
     - f6de4de8
     - the same

The two detailed route databases have the same size and differ in 566 bytes.
Every pin's preferred access point is the same in both, so the difference lies
in the router's lists of candidate access points, which run 51 showed in the
global route database alone. The bar's checksum of the final database is
therefore not met bit for bit, though the layout is.

Choosing the points and the groups
----------------------------------

The patch had to reach two read data bits, ``status`` bit 18 and ``identity``
bit 4, whose payload flops ``trie_sram_write_data[1042]`` and
``trie_sram_write_data[1028]`` hold 58.6 and 37.8 ps of setup slack at SS on
run 50's extracted layout. Synthesis merged the register read multiplexer into
the ingress token's payload logic, so the patch points were found by
simulation: 4,096 biased random states of the flops in each payload bit's
cone, with every net evaluated from the cells' Liberty functions, gave the
nets that equal the RTL's conditions (``net2260`` is "no register read",
``_17733_`` "index not 0x00", ``_17868_`` "index not 0x06") and every net of
the cone where ANDing or ORing the new term gives the new function. Bit 4 had
four such points, none with more than 62.7 ps of slack, and bit 18 sixteen.
The same simulation found the inverted outputs of ``control_load``,
``count_event[3]`` and ``register_write_data[2]`` and the csr reset for the
next-state logic. Signoff's ``equiv`` later proved the whole patched netlist.

The register went into group 03, 30 um from the csr cluster gate's leaf, with
its next state and scan multiplexer. Groups 16 and 17 took the two read bits.

Run 56, the patch trials
------------------------

Each trial ran the patch stage on run 50's final database (``make eco-layout
eco-finish``), then the flow's own timing on its extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Result
   * - 56a
     - AO22 at the read data points with most slack: bit 4 at ``_17834_``
       (group 16), bit 18 at ``_21278_`` (group 17)
     - -36.0, bit 4
     - +4.5 (both corners loaded)
     - the AO22 took 68 ps and slowed its neighbours, against 62.7 ps
   * - 56b
     - bit 4 through its payload flop's scan multiplexer
     - -19.6, bit 18
     - +4.5 (both corners loaded)
     - bit 18's AO22 took 82 ps against 69.0 ps
   * - 56c
     - bit 18 the same way
     - +19.0
     - +4.9 func
     - new paths met, hold under +5
   * - 56d
     - patch nets kept to M2 to M5
     - +19.4
     - +4.3 func
     - worse: the clock root branch came out 1.6 ps later
   * - 56e
     - trunks kept two tracks clear, patch nets at double spacing
     - not reached
     - not reached
     - router left 95 violations and did not converge; stopped at 45 min
   * - 56f
     - trunks kept two tracks clear on M4 to M7, M2 to M7 open
     - +19.6
     - +5.2 func
     - signoff: 26 passed, routing and drc failed on seven M3 corners
   * - 56g
     - patch nets at double spacing on M3
     - not reached
     - not reached
     - router left 3 M2 shorts; stopped at 25 min
   * - 56h
     - held corners closed by obstructions, in one session
     - not reached
     - not reached
     - the router kept the same corners: it reads obstructions once a
       session
   * - 56i
     - the same in a fresh session each round
     - +19.6
     - +5.2 func
     - signoff routing and drc failed on one pair of corners level with
       each other
   * - 56j
     - corners level with each other counted
     - +19.6
     - +5.2 func
     - seven corners in round 1, one in round 2, none in round 3, and signoff's
       routing and drc passed

The first two trials show why the read bits do not go through gates in front
of the payload flops' data inputs: the nearest groups lie 15 to 25 um from the
points, and an AO22x1 with that wire took more than the slack there. Each
payload flop is an ``SDFHx1`` whose own scan multiplexer sits behind its data
input. The patch ORs the read term into the flop's scan enable and the
inverted ``scan_en`` into its scan input, so with ``scan_en`` low the flop takes
1 when the bit reads 1 and its data otherwise, and in shift it is a scan flop
as before. The new term meets the flop at its scan enable with 68.2 ps (bit 4)
and 78.2 ps (bit 18) of setup slack at SS on the flow's extraction.

Trial 56c met timing but took hold at FF from +5.2 to +4.9 ps, and 56d, with
the patch below M6, to +4.3 ps. The worst hold paths are the descriptor inputs
into the ingress entries, whose input delay follows the mean clock arrival and
whose capture clock passes the ``clk`` root branch. On 56d's extraction the
patch wires beside the root nets added 0.2 to 0.6 fF to each of the three,
``net2260`` alone 0.7 fF of coupling to ``clknet_0_clk_root``, and the capture
clock of ``u_desc_ingress.entry[162]`` came out 1.6 ps later while the mean
moved 0.7 ps. Held as special wiring, the trunks had lost their double
spacing. Keeping every trunk two tracks clear on M4 to M7 (trial 56f)
restored +5.2 ps.

Signoff's routing check on trial 56f found seven corners of new M3 wires
within 20 nm of a held wire's corner, which M3's corner rule forbids and the
router had not held against special wiring::

  fail rules/Corner_Spacing/M3: 7 ... _00144_ and
  clknet_4_10__leaf_u_trie_level[3].u_level.read_clk at 90.999 100.110 um,
  _04786_ and _05371_ at 41.175 91.291 um, ...

The patch stage now finds such corners itself, closes each held corner with
an obstruction of the rule's size and routes again in a fresh session. Its
check counted all seven of signoff's corners in trial 56j.

Run 57
------

Run 57 checked out fea7b1f in run 55's folder, so make found every stage of
Release 1.2 current and rebuilt none, and ran ``make signoff``: the patched
copy's synthesis, the patch stage, then the two sign-off sequences side by
side. It took 64 minutes. The patch stage found the same seven corners in its
first round as trial 56j, one in its second and none in its third, and its
DEF equals 56j's, which started from run 50's database.

``reedling_tma`` gave SIGNOFF PASS with 27 checks passed, and every own check
passed on run 55's database, as in run 55. ``reedling_tma-eco`` gave::

  PASS  frozen       11 of 11 items passed, 290 s
          note: clock_tree: frozen.except allows 1 changes
  PASS  equiv        6 of 6 items passed, 155 s
  PASS  rtl          7 of 7 items passed, 577 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS reedling_tma-eco: 28 passed; not applicable: lock, antenna,
  rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 50)
     - Patched (run 57)
   * - Setup at SS, func (signoff)
     - +19.6 ps
     - +19.6 ps
   * - Setup at TT and FF, func (signoff)
     - +179.6 and +258.6 ps
     - +179.0 and +258.7 ps
   * - Hold at FF, func and shift (signoff)
     - +5.2 ps
     - +5.1 ps
   * - Shift setup at SS (signoff)
     - +704.8 ps
     - +704.8 ps
   * - Port register skew on clk (signoff)
     - 20.1 ps
     - 20.1 ps
   * - clk insertion and spread at SS (``make report-clocks``)
     - 308.4 and 47.6 ps
     - 308.4 and 47.7 ps
   * - Macro clock leads at SS and FF
     - 20.0 to 38.6 ps
     - 20.0 to 38.6 ps
   * - Clock pin slew at TT, IR drop
     - 38.9 ps, 1.11%
     - 38.9 ps, 1.11%
   * - Cells added, removed, moved, resized
     - not applicable
     - 0, 0, 0, 0
   * - Nets rerouted
     - not applicable
     - 32
   * - Standard cells and clock network at full load, SS
     - 11.044 and 3.686 mW
     - 11.047 and 3.689 mW
   * - Idle and quarter load
     - 9.7% and 37.1%
     - 9.7% and 37.1%
   * - Gated flops
     - 98.46% (5,678 of 5,767)
     - 98.46% (5,679 of 5,768)

``signoff run signoff/reedling_tma_eco.toml --release``, from the repository
at a3a6a92 on run 57's build, gave SIGNOFF PASS with 30 checks passed, the
lock and the record compared. It shows that the release bars hold on this
database, and makes no release, since run 57 is not a clean run.

The new paths on the flow's extraction of run 57 (``make eco-link-timing``):

.. list-table::
   :header-rows: 1

   * - Path
     - Placed
     - Routed
   * - Scan link ``root_bank`` to ``spare_03_flop``, hold at FF
     - +46.1 ps
     - +56.0 ps
   * - Scan link ``spare_03_flop`` to ``drain_start``, hold at FF
     - +64.4 ps
     - +65.9 ps
   * - Into ``spill_lost``'s D, setup at SS
     - +92.0 ps
     - +74.6 ps
   * - ``identity`` bit 4, payload flop's scan enable, setup at SS
     - +93.1 ps
     - +67.8 ps
   * - ``status`` bit 18, payload flop's scan enable, setup at SS
     - +78.4 ps
     - +78.7 ps

The spare groups used are 03 (seven cells), 16 (five) and 17 (four), 16 cells
in all. The other 22 groups are untouched, and in the three used ones the tie
cells, the buffers and the flops of groups 16 and 17. The rerouted nets are the
16 new ones, the 13 existing nets that gained or lost a pin (``_00144_``,
``_04475_``, ``_04521_``, ``_04786_``, ``_05021_``, ``_17733_``, ``_17858_``,
``_17868_``, ``clknet_1_1__leaf_u_csr.cluster_clk``, ``net2260``, ``net2549``,
``net5403``, ``net5405``) and the tie nets of the three groups. Their wires lie
on M2 to M7, 962.1 um in all against 369.3 um of the existing nets before (M2
180.4, M3 210.3, M4 167.8, M5 97.9, M6 279.5, M7 26.1 um). The GDS comparison
changes 13 masks, M1 to M7 and V1 to V6, and leaves V0, V7, M8, V8, M9 and
every layer below M1 alone. The integration notes give the shape counts.

Run 58, the clean run
---------------------

Run 58 was ``make signoff`` of 1cfebc7 on a clean clone with an empty
``build/`` and an empty home folder. It took 3 h 29 min, 2 h 39 min of it in
the frozen flow's stages, and gave SIGNOFF PASS for both configurations,
``reedling_tma`` with 27 checks passed and ``reedling_tma-eco`` with 28, with
every own check passing on both databases. Its figures in ``runs/signoff.csv``
equal run 57's.

Its database files equal run 55's at every stage but global route. The global
route database differs in every run, while the detailed route databases fall
into two sets, that of runs 37, 50 and 52 and that of runs 55 and 58. The
route logs of runs 50 and 55 are the same apart from run times:

.. list-table::
   :header-rows: 1

   * - File
     - Run 50 (md5)
     - Runs 55 and 58 (md5)
   * - ``6_1_cts.odb``
     - 4d923070166499a63db50874b82c553c
     - the same
   * - ``6_2_groute.odb``
     - ac671e83271546008db87b4847397e4f
     - d63a5158f92d4f2a2d14be223270a02a and b80807e05911ad561fc9eca3bec97664
   * - ``6_3_route.odb``
     - f36e2a726ddf7f61e2573e43ba63a438
     - c46799bd0e30eabd600b1583bd97249f
   * - ``6_4_repair.odb``
     - 33e2f74a68e407f1b34dacaf9b904dd6
     - ae2955086e0a451e26f71a8ca53575c2
   * - ``6_5_eco.odb``
     - c3cd24d1f4763e1eb33ab7cc3086b804
     - 1b0943b13959b8d3ff48dd76c5629a54
   * - ``6_final.odb``
     - 9865222c260567010830ef39c1e89cff
     - 2faf5b6061853eb835b1318e449e0248
   * - ``6_final.def`` and ``6_final.v``
     - 2f0fcf37 and f6de4de8 (first eight digits)
     - the same

The GDS files of runs 50 and 58 differ only in the dates of 164 structure
records, by a record-by-record reading of both files. Run 58's patched
database equals run 57's (e4ba3b47), as do its DEF, netlist, link timing,
mask comparison and own check results.

Reading signoff's electrical check on the patched layout against the margin
of 5% under each slew limit found one pin over it::

  slew/func/SS  0 pins over; worst _38679_/B 0.3151 ns (at most 0.32)

against ``place2277/A`` at 0.2989 ns on Release 1.2. Run 57's database is the
same, so run 57 had it too, and its record did not read the worst pin.
``_38679_/B`` is a load of ``_17733_``, the "index not 0x00" net that the patch
took for ``identity`` bit 4. Its driver, a ``NAND2x1``, drives 42.4 um of wire
to eight loads, seven of them 12 to 15 um south of it. The patch's branch to
group 16 made the wire 49.1 um and added the NOR2's input, and on signoff's
extraction the driver's output slew at SS rose from 264.6 to 307.8 ps and the
far loads' from 268.2 to 315.1 ps. The other rerouted nets stay under 290 ps,
``_17858_`` at 285.6 ps the highest. Since no cell can be resized, the fix
leaves ``_17733_`` alone: group 16's unused NAND2 repeats the netlist's NAND2
from its inputs ``net2423`` and ``_13304_`` and feeds the NOR2 (f2930f0).

Run 59
------

Run 59 checked out f2930f0 in run 58's folder and ran ``make signoff``, which
rebuilt only the patch and both sign-offs, in 40 minutes. The patch stage
closed eight held corners in its first round, one in its second and none in
its third, touched 34 nets and found no other net's wiring changed among
33,264. ``reedling_tma-eco`` gave SIGNOFF PASS with 28 checks passed, nets
rerouted 34, and no cell added, removed, moved or resized.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 58)
     - Patched, run 58
     - Patched, run 59
   * - Setup at SS, func (signoff)
     - +19.6 ps
     - +19.6 ps
     - +13.0 ps
   * - Hold at FF, func and shift (signoff)
     - +5.2 ps
     - +5.1 ps
     - +5.1 ps (5.128)
   * - Worst slew at SS (signoff)
     - 298.9 ps
     - 315.1 ps
     - 298.9 ps
   * - Setup at TT and FF, func (signoff)
     - +179.6 and +258.6 ps
     - +179.0 and +258.7 ps
     - +180.0 and +258.8 ps
   * - Port register skew on clk (signoff)
     - 20.1 ps
     - 20.1 ps
     - 20.1 ps
   * - Macro clock leads at SS and FF (``make report-clocks``)
     - 20.0 to 38.6 ps
     - 20.0 to 38.6 ps
     - 20.0 to 38.6 ps
   * - Nets rerouted
     - not applicable
     - 32
     - 34
   * - Standard cells at full load, idle and quarter load
     - 11.044 mW, 9.7%, 37.1%
     - 11.047 mW, 9.7%, 37.1%
     - 11.048 mW, 9.7%, 37.1%

The slew is back at Release 1.2's worst pin. The cost is setup at SS, whose
worst path runs from ``u_desc_ingress.read_pointer`` through ``_13304_`` to
``trie_sram_write_data[1025]``: the NAND2's input and 8.8 um more wire on
``_13304_`` took its driver's load to 10.2 fF, and the path from +19.6 to +13.0
ps, 3.0 ps over the margin of +10. The new paths on the flow's extraction of
run 59 (``make eco-link-timing``, routed) are +72.1 ps into ``spill_lost``'s D,
+92.8 ps at bit 4's scan enable and +77.2 ps at bit 18's at SS, and +56.1 ps
and +66.4 ps of hold at FF on the links into and out of the new flop. Every own
check passed on run 59's patched database, ``make report-clocks`` among them,
with the figures of run 57 (gated flops 98.46%, 5,679 of 5,768, SLVT 3.08%,
IR drop 1.11%). The GDS comparison again changes 13 masks, M1 to M7 and V1 to
V6. The patch now uses 17 spare cells, six of them in group 16, and its 34
nets are the 17 new ones, the 14 existing nets that gain or lose a pin
(``net2423`` and ``_13304_`` in place of ``_17733_``) and the three tie nets.

Run 60, a patch that loads neither net
--------------------------------------

Run 60 tried to win back the setup that run 59 gave up, with a patch file left
uncommitted in run 58's folder. The identity read is the AND of
``_22899_``, an ``AND4x1`` output that is "index 0x00" with part of the read
decode, and ``_13251_``, the rest of that decode. Group 16's NAND2 took those
two, and its NOR2, with both inputs joined, inverted the result, so that
neither ``_17733_`` nor ``_13304_`` took a load. The patch stage routed its 34
nets with no other net changed, and the flow's timing at the finish stage
gave::

  setup_wns_ps -16.8
  hold_wns_ps 5.2

The worst path runs from ``u_desc_ingress.read_pointer`` through the read
decode into ``_45340_``, the ``AND4x1``, whose output reaches group 16 13 um
away. With that load the cell took 151 ps, and the path reached bit 4's scan
enable 16.8 ps late. ``_22899_`` lies on the ingress read path as ``_13304_``
does, and its driver is weaker. The run was stopped before sign-off, and run
59's patch stays.

Run 61 and Release 1.3
----------------------

Run 61 was ``make signoff`` of 65d2dd4, which carries run 59's patch, on a
clean clone with an empty ``build/`` and an empty home folder. It took 2 h 21
min, 1 h 44 min of it in the frozen flow's stages against run 58's 2 h 39 min,
with the same thread counts and the same router results. It gave::

  SIGNOFF PASS reedling_tma-eco: 28 passed; not applicable: lock, antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS reedling_tma: 27 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults, record

Every stage database equals run 58's, the global route one among them, so the
base is run 58's and run 55's from detailed routing on. Against run 50 it has
the same DEF, netlist and reports, and different database files from global
route on:

.. list-table::
   :header-rows: 1

   * - File
     - Run 50 (md5)
     - Run 61 (md5)
   * - ``5_place.odb``
     - bb7ca6169910ccc3cffaf2804774902d
     - the same
   * - ``6_1_cts.odb``
     - 4d923070166499a63db50874b82c553c
     - the same
   * - ``6_2_groute.odb``
     - ac671e83271546008db87b4847397e4f
     - b80807e05911ad561fc9eca3bec97664, as run 58
   * - ``6_3_route.odb``
     - f36e2a726ddf7f61e2573e43ba63a438
     - c46799bd0e30eabd600b1583bd97249f
   * - ``6_4_repair.odb``
     - 33e2f74a68e407f1b34dacaf9b904dd6
     - ae2955086e0a451e26f71a8ca53575c2
   * - ``6_final.odb``
     - 9865222c260567010830ef39c1e89cff
     - 2faf5b6061853eb835b1318e449e0248
   * - ``6_final.def`` and ``6_final.v``
     - 2f0fcf37 and f6de4de8 (first eight digits)
     - the same

The patch stage closed eight held corners in its first round and one in its
second, routed the 34 nets with no router violation in its third, and found
33,264 other nets with their wiring and pins unchanged. The patched database is
31709517 (first eight digits). Its figures in ``runs/signoff.csv`` equal run
59's, and so do the clock report, the link timing, the mask comparison and
every own check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 61, base)
     - Release 1.3 (run 61, patched)
   * - Setup at SS, func (signoff)
     - +19.6 ps
     - +13.0 ps
   * - Setup at TT and FF, func (signoff)
     - +179.6 and +258.6 ps
     - +180.0 and +258.8 ps
   * - Setup at SS, shift (signoff)
     - +704.8 ps
     - +704.8 ps
   * - Hold at FF, func and shift (signoff)
     - +5.2 ps (5.242)
     - +5.1 ps (5.128)
   * - Worst slew at SS (signoff)
     - 298.9 ps at ``place2277/A``
     - 298.9 ps at ``place2277/A``
   * - Port register skew on clk at SS (signoff)
     - 20.1 ps
     - 20.1 ps
   * - Clock pin slew at TT (signoff)
     - 38.9 ps, 5,767 pins
     - 38.9 ps, 5,768 pins
   * - Macro clock leads at SS and FF (``make report-clocks``)
     - 20.0 to 38.6 ps
     - 20.0 to 38.6 ps
   * - Static IR drop at full load (signoff)
     - 1.11%
     - 1.11%
   * - Nets rerouted, cells added, removed, moved or resized (signoff frozen)
     - not applicable
     - 34, and 0
   * - Standard cells at full load, idle and quarter load
     - 11.044 mW, 9.7%, 37.1%
     - 11.048 mW, 9.7%, 37.1%
   * - Clock network at full load
     - 3.686 mW
     - 3.689 mW

On the flow's extraction (``make eco-link-timing``, routed) the new paths
have +72.1 ps into ``spill_lost``'s D, +92.8 ps at bit 4's scan enable and
+77.2 ps at bit 18's at SS, and +56.1 and +66.4 ps of hold at FF on the links
into and out of the new flop. The own checks on the patched database gave
gated flops 98.46% (5,679 of 5,768), SLVT 3.08%, no SRAM enable violation,
no unknown of 2,380 reset samples, 16 of 16 chains shifting with 5,764 flops,
and ``make report-clocks`` PASS. The GDS comparison changes 13 masks, M1 to
M7 and V1 to V6, and ``make views`` wrote the hand-off views from the patched
database and read each back.

Release 1.3 is the commit that adds this record and the documents to
65d2dd4, b347e10.

Run 62, the release run
-----------------------

Run 62 ran ``signoff run signoff/reedling_tma_eco.toml --release`` from the
repository at the release commit b347e10, with ``build/`` on run 61's folder
and an output folder of its own. It took 6 min 35 s, compared the lock and
the record, and passed::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       11 of 11 items passed, 142 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS reedling_tma-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures are those of run 61 in ``runs/signoff.csv``. The frozen design's
configuration was not run with ``--release`` again, since Release 1.2's
release run 53 covers it and run 61 rebuilt its DEF and netlist.

What failed or was not run
--------------------------

- Run 58's patch broke the slew margin, and its release check was stopped
  unfinished once the slew was found. Runs 57 and 59 rebuilt nothing of
  Release 1.2. Run 61 is the clean run of the release commit.
- The patch keeps 3.0 ps of setup over the margin at SS (runs 59 and 61),
  against 9.6 ps before the fix. Run 60's other point for the term missed setup by 16.8 ps, and no
  third was tried.
- Run 57's record read signoff's electrical check as passed and did not
  compare its worst pin with the 5% margin, which run 58's reading found.
- Run 55's database files differ from run 50's in the router's access-point
  tables from global route on. Its DEF, netlist and reports equal run 50's.
  Runs 55, 58 and 61 equal each other from detailed routing on, and run 50
  equals runs 37 and 52. The bar of run 50's checksum for the final database
  is not met bit for bit by run 61. The global route stage's ``pin_access``
  runs on several threads, and the candidate lists may depend on their order.
  This was not tried with one thread, since the frozen flow's scripts stay as
  Release 1.2's.
- Hold at FF is +5.1 ps after the patch against +5.2 ps before, on the margin
  of +5 ps. The patch stage keeps the clock trunks clear, but every rerouted
  net changes its neighbours' coupling.
- The ``identity`` and ``status`` bits enter their payload flops through the
  flops' scan enable. In capture mode the flops act as in function, and a
  test pattern generator must know that their scan enable is not ``scan_en``
  alone.
- Signoff's ``rtl`` check proves 1,955 of the 1,956 macro inputs of the
  patched netlist against its RTL, and 1,954 on Release 1.2's. The rest,
  ``addr_in[6]`` of trie level 7's macro, and on Release 1.2 also
  ``addr_in[5]`` of level 4's, rest on 64 random runs of 20,000 cycles with
  no difference, so the comparison is not a full proof for them.
- Signoff's DRC deck ran on 92 of the die's 456 windows. Its routing check,
  which passed, covers the whole die.
- The chain listing marks chain 0 as inverting, and the scan shift check
  simulates it on the patched netlist. No tester pattern was run.
