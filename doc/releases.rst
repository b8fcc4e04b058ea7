Reedling-TMA releases
=====================

Each release of Reedling-TMA is named by its commit and made from the final
database of one run. This document gives the releases, how the design changed
between them, and the checks that signoff found nothing to judge in. The
specification describes the design on main, and the runs table in ``runs/``
gives every run that decided something.

Release table
-------------

Tags do not travel with the repository, so each release is named by its
commit. A release is made from one run's final database. ``signoff run
--release``, from the repository at the release commit on that database, gave
SIGNOFF PASS for each release with the lock and the record compared, on
``signoff/reedling_tma.toml`` for Releases 1.0 to 1.2 and on
``signoff/reedling_tma_eco.toml`` for Release 1.3.

Each release is rebuilt from its own commit, with ``make signoff`` on a clean
clone and an empty ``build/``. Release 2.0 takes Release 1.3's register change
into the RTL. Release 1.3's patch files and its configuration
``reedling_tma-eco`` stay in ``eco/`` on main, outside its build and CI, and
run at b347e10, where the configuration stands in ``signoff/``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 42 34

   * - Release
     - Commit
     - Made from
     - Result
   * - 1.0
     - b0dd45d
     - Run 28, which took run 26's routed database through the timing ECO of
       commit 420b640, so it is not a clean run
     - SIGNOFF PASS, with one macro clock pin outside its window in ``make
       report-clocks``
   * - 1.1
     - 44c4802
     - Run 30, ``make signoff`` on a clean clone of commit 982c4f1 with an
       empty ``build/``. The commits from 982c4f1 to 44c4802 change only
       records, documents and ``signoff/pending``.
     - SIGNOFF PASS with the die area goal, and every one of the project's own
       checks passed on the final database
   * - 1.2
     - 58010ff
     - Run 50, ``make signoff`` on a clean clone of commit 478d00b with an
       empty ``build/``. The release commit adds only records, documents and
       ``signoff/pending`` to 478d00b.
     - SIGNOFF PASS with the die area goal and every bar of the release, and
       every one of the project's own checks passed on the final database.
       Earlier attempts, runs 34 to 44 and 48, are in the runs table.
   * - 1.3
     - b347e10
     - Run 61, ``make signoff`` on a clean clone of commit 65d2dd4 with an
       empty ``build/``, which rebuilt Release 1.2 and applied the metal-only
       patch. The release commit adds only records and documents to 65d2dd4.
       The release run is run 62.
     - SIGNOFF PASS for ``reedling_tma-eco`` with ``frozen``, ``equiv``,
       ``rtl`` and the goals of no cell changed, and every margin and own
       check on the patched database. The runs that led to it, 55 to 60,
       are in the runs table.

Changes after the RTL freeze
----------------------------

The RTL was frozen at commit fe13318 and changed twice after. At b813aa2 each
SRAM and register-file clock was gated at the head of its branch. The reason
was the failing quarter-load power check, 41.3% of full load on run 9's layout
against 40%, in which the ungated macro clock chains drew 0.52 mW in every
workload. At 49d20e1 each leaf gate was moved from its cluster
gate's output to the ungated clock, with the cluster's enable ANDed into its
own, which passes the same edges. The reason was the clock's insertion at SS.
With two gates in series on the deepest branches, a tree built from the
floorplan reached 432.9 ps at the tree stage against the plan's 340 ps, and a
trial of the change on the same placement gave 326.7 ps. Each change was reviewed before it entered
the RTL (design review, rows 21 to 26 and row 32).

Release 1.2
-----------

The work for Release 1.2 keeps Release 1.1's constraints, takes the leaf gates off the
cluster gates' outputs in the RTL, and changes the layout flow. No branch of the
clock tree passes two gates, and the scan chains are stitched by clock gate, so
that few shift paths cross from one branch to another. Twenty-five groups of spare cells are placed
after global placement, as the specification's "Spare cells" gives, and the
drain walker's way select gets a fanout tree at placement. Each leaf buffer of
the clock tree is sized down to ``BUFx8`` or ``BUFx12`` where its pins' slew
allows. Route repair may hang a macro clock chain from an upper trunk level,
splits slow leaf nets before it reroutes, and keeps 10 ps of hold margin. Route
repair and the timing ECO read the constraints after the extracted parasitics,
as signoff does, so that the port budgets hang on the routed tree. The timing
ECO tries every flavour combination on the clock cells that serve one macro
pin, and lifts short hold paths by the flavours of their clock buffers.
``make hold-report`` classes the hold buffers of a final database by stage and
path, and ``make worst-paths`` lists the worst setup and hold paths with their
clock arrivals. Run 50 meets the clock budget of 340 ps and 50 ps at SS (308.4 ps
mean, 47.6 ps spread), holds 888 hold buffers against Release 1.1's 5,214, and
draws 3.686 mW in the clock network and 11.044 mW in the standard cells at full
load, against 5.288 and 12.867 mW. It keeps every margin of Release 1.1, two of
them with little room: hold at FF is +5.2 ps against +5 ps, and the table's way
0 leads its registers by 20.0 ps at FF, on the window's edge. The runs record
"Hold and macro clock windows after the reroute, and Release 1.2" gives the
figures.

Release 1.3 kept Release 1.2's flow. The timing ECO's port hold pass, made
after Release 1.2 (6793938), swaps base cells' flavours, which a metal-only
change may not do, so it was reverted at b361173 and returns in Release 2.0.
On run 50's route it had taken hold at FF from +5.2 to +8.2 ps (run 54).

Release 1.3, a metal-only change
--------------------------------

Release 1.3 adds ``status`` bit 18, ``spill_lost``, its clear by ``control``
bit 2, and the metal revision in ``identity`` bits 7:4, in the metal layers
alone on Release 1.2's base, with 17 of the spare cells. The sections below give the design. The RTL, bench and model change is the
patch ``eco/spill_lost.patch``, which ``make`` applies to a copy in
``build/eco/src``, and the layout change is the cell patch file
``eco/spill_lost.eco``, which the patch stage applies to Release 1.2's final
database. The change has its own sign-off configuration,
``signoff/reedling_tma_eco.toml`` (``reedling_tma-eco``), with the same limits,
a ``[frozen]`` table and goals of no cell added, removed, moved or resized.

Release 1.3, commit b347e10, was made from run 61, a clean ``make signoff``
of 65d2dd4. It
rebuilt Release 1.2's layout, with run 50's DEF, netlist and reports, applied
the patch and gave SIGNOFF PASS for both configurations. For
``reedling_tma-eco`` 28 checks passed, ``frozen``, ``equiv``, ``rtl`` and the
goals among them: no cell added, removed, moved or resized, 34 nets rerouted,
setup +13.0 ps at SS, hold +5.1 ps at FF, worst slew 298.9 ps at SS, and every
own check passed on the patched database. The database files of run 61 differ
from run 50's from global route on, in the router's lists of candidate access
points, so run 50's final database checksum is not reproduced bit for bit.
Run 62, ``signoff run --release`` on the patched database at b347e10, passed
with the lock and the record compared. The record is "The metal-only change
for Release 1.3" in ``runs/``.

The specification's "Registers" gives the register change. Release 1.2's base layers
are taken as made: every cell with its master and its place, the taps, the
fill, and the supply straps on M8 and M9. The limits and every margin of
Release 1.2 stay.

Patch
~~~~~

A scripted stage reads Release 1.2's final database and applies a committed
cell patch file. The file names each spare cell used, the new net of each of
its pins, and each net that is cut or rejoined. No cell is added, removed,
moved or resized. A used input leaves its group's tie net, and each used cell
loses its ``dont_touch`` mark before it is rewired. The stage fails on a cell,
pin or net that the file names and the database lacks.

Every net that the patch does not touch keeps its wiring exactly, clock nets
included. The routed DEF's other nets are held as special wiring while the
patch's nets are routed, and their wiring is then spliced back. The stage
compares every other net's wiring with Release 1.2's and fails on any
difference, and it reads the macro clock leads and the hold at FF before
sign-off. A full reroute is ruled out because reroutes have moved macro clock
leads by up to 21 ps and one shift link's hold from +10.0 to -1.9 ps, while
Release 1.2 has +5.2 ps of hold and way 0's lead of 20.0 ps at FF, and a
metal-only change can add no buffer and change no flavour to recover such a
move. Redrawing only the changed nets of a routed database stopped the
detailed router twice before, in run 38 on DRT-1231 at a pin of a net that had
not been touched, and in run 45 with 1,095,189 violations after its first
iteration.

Spare cells used
~~~~~~~~~~~~~~~~

The groups are chosen by the slack of the paths that they join, read on Release
1.2's extracted layout. The read data of ``status`` bit 18 and ``identity`` bit
4 joins the ingress read path, whose worst setup slack there is +20.3 ps. The
two bits land in the token register's payload flops
``trie_sram_write_data[1042]`` and ``trie_sram_write_data[1028]``, whose data
inputs hold 58.6 ps and 37.8 ps of setup slack at SS. A gate inserted in front
of either data input took more than that, since the nearest spare groups lie 15
to 25 um away. An AO22 at the bit 4 point with the most slack left -36.0 ps
(run 56a), and one at the best bit 18 point -19.6 ps (run 56b). Each payload
flop is a scan flop whose own multiplexer sits behind its data input, so the
patch drives the flop's scan enable high when the bit must read 1 and its scan
input high outside shift. The data path is left as it was, and the new term
meets the flop at its scan enable.

.. list-table:: Spare cells of Release 1.3
   :header-rows: 1
   :widths: 40 40 20

   * - Function
     - Spare cells
     - Group
   * - ``spill_lost`` register
     - ``spare_03_flop``
     - 03
   * - Next state, set over clear
     - ``spare_03_nor2``, ``spare_03_inv1``, ``spare_03_nand2``,
       ``spare_03_aoi21``, ``spare_03_inv0``
     - 03
   * - Scan multiplexer
     - ``spare_03_mux2``
     - 03
   * - Inverted ``scan_en``, shared by the three scan inputs
     - ``spare_16_inv1``
     - 16
   * - Read data of ``identity`` bit 4
     - ``spare_16_nand2``, ``spare_16_nor2``, ``spare_16_aoi21``,
       ``spare_16_inv0``, ``spare_16_mux2``
     - 16
   * - Read data of ``status`` bit 18
     - ``spare_17_nor2``, ``spare_17_aoi21``, ``spare_17_inv0``,
       ``spare_17_mux2``
     - 17

Group 03 lies in the first trie channel's middle row and groups 16 and 17 in
the middle band, all three at y 93.15 um. The patch leaves the other 22 groups
untouched, and their tie cells, buffers and flops in all three.

The next state is ``~reset & (count_event[3] | spill_lost &
~(control_load & register_write_data[2]))``, built from the inverted outputs
that the netlist already has for ``control_load``, ``count_event[3]`` and
``register_write_data[2]``. For ``identity`` bit 4 a NOR of "no register read"
and "index not 0x00" gives the identity read, the AOI21 and inverter OR it
with ``scan_en`` into the flop's scan enable, and the AO22 ORs the flop's scan
input with the inverted ``scan_en``. The "index not 0x00" term comes from
the group's NAND2, which repeats the netlist's own NAND2x1 for it from the
same two inputs. That NAND2x1 already drives 42 um of wire to eight loads, and
one more load there took its slew at SS from 268.2 to 315.1 ps against the
limit of 320 ps (run 58). One of the two inputs, ``_13304_``, lies on the
ingress read path, and the NAND2's load on it takes that path's setup slack at
SS from +19.6 to +13.0 ps (run 59). ``status`` bit 18 does the same with
"index not 0x06" and ``spill_lost``. In shift both flops see ``scan_en`` high
and their own scan input, and with ``scan_en`` low they take 1 exactly when
the bit reads 1 and their data input otherwise.

Clock and scan link
~~~~~~~~~~~~~~~~~~~

The new register is a spare ``DFFHQNx1_ASAP7_75t_R``. Its clock pin leaves the
tie net for ``clknet_1_1__leaf_u_csr.cluster_clk``, the csr cluster gate's
leaf that clocks ``root_bank``, which is the clock that the RTL gives the bit,
so the flop counts as gated and the clock tree gains this one sink. The leaf's
wire grows from 0.13 um to 33.3 um (run 59).

Full scan stays. A spare ``AO22x1_ASAP7_75t_R`` forms the flop's scan
multiplexer, with a spare inverter on ``scan_en``. One AND pair takes the
inverted next state and the inverted ``scan_en``, and the other takes the scan
input and ``scan_en``. The flop joins chain 0 between ``root_bank`` and
``drain_start``, two flops of the csr cluster gate's group, so neither new
link crosses to another branch or to the host chain. A link from the host
chain in the east gap would miss hold by tens of picoseconds in shift, since
``host_clk`` arrives there at 129.0 ps at FF against 192.6 ps for ``clk``. A
link into another gate's group carries the same risk, with only a spare
``BUFx2`` to delay it. ``make eco-link-timing`` times both links at FF from
their placed positions before the patch is routed, and again on the routed
patch.

.. list-table:: Scan link of ``spill_lost``
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Chain
     - 0, between ``root_bank`` and ``drain_start``
   * - Hold slack of the link in, ``root_bank`` to the new flop, at FF
     - +46.1 ps placed, +56.1 ps routed (run 61)
   * - Hold slack of the link out, the new flop to ``drain_start``, at FF
     - +64.4 ps placed, +66.4 ps routed (run 61)

The ``DFFHQNx1`` gives only QN, as the chain's ``SDFHx1`` flops do. The flop
stores the inverse of its D, so the next-state logic gives it the inverted next
state and its QN is ``spill_lost`` itself. The QN of the flop ahead reaches the
new flop's D through the AO22, which does not invert, and the new flop's QN
drives the next flop's scan input, so the chain still inverts at every stage.
The patch stage writes the chain listing that the scan checks read. It keeps
the chain marked as inverting and lists the new flop in its place, so chain 0
holds 366 flops and, with an even count of inverting stages, returns its
pattern unchanged.

Routing the patch
~~~~~~~~~~~~~~~~~

The patch's 34 nets are the 17 new ones, 14 existing nets that gain or lose a
pin, and the tie nets of the three groups. They are routed on M2 to M7 in a
scratch session read from the DEF, where every other net is held as special
wiring. Two things are added there that the held wiring would otherwise lose.
The clock trunks, whose double spacing does not survive as special wiring, are
kept two tracks clear on M4 to M7 by obstructions. A first route beside the
``clk`` root branch made every ``clk`` arrival up to 1.6 ps later at FF and
took the ports' hold below +5 ps. And the router holds a new wire to parallel
spacing from special wiring but not to the corner-to-corner rule of M2 and M3,
20 nm against 18 nm of spacing, which the first route broke in seven places on
M3. The stage finds such corners of held shapes, closes each by an obstruction
of the rule's size and routes again in a fresh session, up to four rounds.
Source and sign-off
~~~~~~~~~~~~~~~~~~~

The frozen design's RTL, bench, model, constraints and flow scripts stay as
Release 1.2's, so that ``make`` rebuilds its layout and the patch stage starts
from it. The timing ECO's port hold pass, a flow change made after
Release 1.2, changes the flavour of base cells, so it waits for the next
all-layer release. The RTL and bench change of Release 1.3 is a patch in
``eco/``, which ``make`` applies to a copy. The bench already has twelve runs,
the most that signoff's design check allows, and may not reach inside the
design, so the new checks sit inside the existing runs. The surviving mutant of
bit 26 of a ``csr`` counter stays listed, since no short test reaches it and
the bench may not preset a counter.

The change has its own sign-off configuration, ``reedling_tma-eco``, with the
same limits. Its design file points at the patched copy, and its synthesized
netlist is the patched RTL's, so ``equiv`` proves the patched layout's netlist
against the changed design and ``rtl`` against its Verilog. Its ``[frozen]``
table starts from Release 1.2's final database. It keeps ``base_layers``,
``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, with the
new flop as the clock tree's one exception, and holds the layers M8, V8 and M9,
and V7, which carries only supply vias. Its goals allow no cell added,
removed, moved or resized. Every mode and corner is signed off again.
``make signoff`` rebuilds Release 1.2's database from a clean checkout, applies
the change and signs off both configurations.

The figures are run 61's, on the flow's extraction of the patched layout.

.. list-table:: Release 1.3 layout figures
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Worst setup slack of the new paths at SS
     - +72.1 ps, into the D input of ``spill_lost``
   * - Worst hold slack of the new paths at FF
     - +56.1 ps, the scan link into ``spill_lost``
   * - Nets rerouted
     - 34, the 17 new nets, 14 existing ones and three tie nets
   * - Macro clock leads at SS and FF after the patch
     - 20.0 to 38.6 ps, as in Release 1.2
   * - Masks changed, from a layer-by-layer comparison of the GDS of Releases
       1.2 and 1.3
     - 13 of 45 layers: M1 to M7 and V1 to V6. V0, V7, M8, V8, M9 and every base layer are unchanged (``make eco-masks``)

Registers and masks
~~~~~~~~~~~~~~~~~~~

Release 1.3 changes two registers in the metal layers alone, on Release 1.2's
base: every cell, its master and its place, the taps, the fill and the supply
straps on M8 and M9 stay as they are. The ports, the pin map, the outline, the
keep-out and the clock latency of the tables above do not change.

.. list-table:: Register change of Release 1.3
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Change
   * - ``identity`` (0x00)
     - Bits 7:4 carry the metal revision, 1 from Release 1.3 and 0 in Releases
       1.0 to 1.2. With ``WAYS`` at 4 the register reads
       0x524D_5441_0000_0014, so software tells the releases apart.
   * - ``status`` (0x06)
     - Bit 18, ``spill_lost``, is set when a spill record is lost and holds
       until cleared. ``rst_n`` clears it.
   * - ``control`` (0x01)
     - A write of 1 to bit 2 clears ``spill_lost``. Bit 2 reads 0. The write
       also loads ``root_bank`` from bit 0, so it must carry the current root
       bank.

The new register is a spare flop on chain 0, between ``root_bank`` and
``drain_start``. Chain 0 then holds 366 flops, so in Release 1.3 it returns
its pattern unchanged where Release 1.2's returned it inverted, the chains hold
5,764 flops, and a load of the longest chain takes 366 cycles, 3.66 us. Test
patterns made for Release 1.2 must be made again for chain 0. The chain
listing of Release 1.3 is the one that the patch stage writes.

The Reedling-TMA interface gives the registers in full. The patch rewires 17
spare cells of groups 03, 16 and 17 and routes 34 nets. Compared layer by layer
with Release 1.2's GDS, Release 1.3's changes 13 masks and keeps every other
(``make eco-masks``, run 61).

.. list-table:: Masks changed by Release 1.3
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Shapes, Release 1.2
     - Shapes, Release 1.3
     - Differing shapes
     - Differing area (um2)
   * - M1
     - 1,646,756
     - 1,646,769
     - 34
     - 0.0063
   * - V1
     - 2,478,734
     - 2,478,747
     - 129
     - 0.0418
   * - M2
     - 491,139
     - 491,507
     - 341
     - 3.5895
   * - V2
     - 236,470
     - 236,714
     - 626
     - 0.2028
   * - M3
     - 413,113
     - 413,755
     - 434
     - 5.7840
   * - V3
     - 79,104
     - 79,280
     - 322
     - 0.1391
   * - M4
     - 132,987
     - 133,403
     - 211
     - 5.4407
   * - V4
     - 61,515
     - 61,603
     - 112
     - 0.0645
   * - M5
     - 52,232
     - 52,522
     - 107
     - 3.1727
   * - V5
     - 9,851
     - 9,944
     - 103
     - 0.0791
   * - M6
     - 11,604
     - 11,754
     - 52
     - 9.6419
   * - V6
     - 9,283
     - 9,289
     - 6
     - 0.0061
   * - M7
     - 3,326
     - 3,335
     - 3
     - 0.7814

V0, V7, M8, V8 and M9 and every layer below M1 are unchanged. The M1 and V1
changes are the new vias onto the rewired cells' pins. The figures are those
of run 61, the clean run from which Release 1.3 is made. The hand-off views in
``build/handoff`` are written from the patched database.

Checks without anything to judge
--------------------------------

Signoff found nothing to judge in five of its checks, in runs 30 and 50 and in
the release runs of 1.0, 1.1 and 1.2, and reported them as not applicable with the
reasons below. For ``reedling_tma-eco`` in run 61, ``frozen`` is applicable
and passes, and the other four stay not applicable. A SIGNOFF PASS allows such
a check only with its reason.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Check
     - Signoff's reason
     - Meaning for this block
   * - antenna
     - the kit has no antenna rules
     - ASAP7's technology LEF gives no antenna rule, so ``check_antennas`` has
       nothing to find, and the flow repairs no antennas.
   * - frozen
     - the configuration freezes nothing
     - The check compares a fix or an ECO with the database it starts from.
       Releases 1.0 to 1.2 are laid out whole from the RTL, so their
       configuration names no start database. Release 1.3's configuration,
       ``reedling_tma-eco``, starts from Release 1.2's final database, and
       there the check passes with no change to the base layers, ports, pins,
       outline, M8, V8, M9 and V7, and with the new flop's clock pin on a
       leaf net of the ``csr`` cluster gate as the one allowed clock tree change.
   * - rebuilt
     - no [[rebuilt]] view is listed
     - The repository commits no built view. ``make views`` writes the
       hand-off views into ``build/handoff``, and ``flow/macro_views.py``
       writes the macros' Liberty copies into ``build/views``, in every run.
   * - levels
     - no macro is a hardened block with a gds and no netlist
     - The block is flat. Its 14 macros are the kit's ``fakeram_256x128`` and
       ``fakeregfile_64x64``, black boxes with a LEF, Liberty and a model but
       no layout, so no lower level has a run of its own.
   * - faults
     - no [[fault]] is listed for this run
     - The configuration plants no fault of its own. The project shows its
       own checks failing on damaged inputs with ``make
       check-floorplan-faults``, ``make check-own-faults`` and ``make
       report-clocks-fault``.

The own signoff of runs 30, 50 and 61, each from a clean clone, also reported
the lock and the record as not applicable. The clone had no locked files to
compare, and ``make signoff`` writes its figures to ``runs/signoff.csv`` rather
than comparing them. The release runs compared both.
