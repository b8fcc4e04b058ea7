Reedling-TMA integration notes
==============================

Reedling-TMA is delivered as one flat hard block in ASAP7, placed once in each of
the router's eight forwarding pipeline slices. It takes descriptors on its west
edge on the core clock ``clk`` (1.1 GHz) and sends export words from its east
edge on the host clock ``host_clk`` (400 MHz). Supply comes from the bumps
above it, and the chip's process and thermal monitor stands in a keep-out
inside its outline. What the ports carry is specified in
the Reedling-TMA interface, and how the block is built in the Reedling-TMA
specification.

These notes give Release 1.3, the last release, which runs at 1.1 GHz.
Release 2.0 keeps its ports, pin map, outline, keep-out and function and adds
a fast grade at 1.2 GHz on a new layout, and its figures take the place of
these when it is signed off. Software on a fast-grade part writes 1199 to
``time_prescale`` for a 1 us timestamp tick, in place of the reset value of
1099.

Positions are in um from the die's lower-left corner, in the block's own
orientation. Unless a table or row names another source, pin, floorplan, scan
and clock figures are those of the release run, run 50 for Release 1.2, whose
final database the floorplan rule check passed. ``make integration-figures`` prints
them from that database into ``build/reports/integration_figures.txt``.

Outline and pins
----------------

.. list-table:: Outline
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Figure
     - Source
   * - Die
     - 233.172 x 186.570 um, 43,502.9 um2
     - ``DIE_AREA``, specification "Floorplan and clocks"
   * - Core
     - (2.700, 2.160) to (230.472, 184.410), 4,218 sites by 675 rows
     - ``CORE_AREA``
   * - Utilization
     - 53.2% routed, counting cells, taps and macros but not filler
     - Release run, floorplan rule check
   * - Signal routing
     - M2 to M7, with M1 inside the cells
     - ``SIGNAL_LAYERS``, floorplan rule check
   * - Supply layers above the signals
     - M8 and M9
     - Specification "Floorplan and clocks"

Every signal pin is a rectangle 0.024 um wide that reaches 0.24 um into the
die from its edge, on M4 on the west and east edges and on M5 on the south
edge. Pins stand at a pitch of 0.48 um, every tenth routing track
(``PIN_PITCH``). The north edge has no signal pins.

.. list-table:: Pin map (release run)
   :header-rows: 1
   :widths: 10 34 8 24 10 14

   * - Edge
     - Ports
     - Layer
     - Position along the edge
     - Pitch
     - Direction
   * - West
     - ``desc_data[0]`` to ``desc_data[64]``
     - M4
     - y = 61.836 to 92.556
     - 0.48
     - In
   * - West
     - ``clk``
     - M4
     - y = 93.036
     -
     - In
   * - West
     - ``desc_data[65]`` to ``desc_data[127]``
     - M4
     - y = 93.516 to 123.276
     - 0.48
     - In
   * - West
     - ``desc_ready``, ``desc_valid``, ``rst_n``
     - M4
     - y = 123.756, 124.236, 124.716
     - 0.48
     - Out, in, in
   * - East
     - ``export_data[0]`` to ``export_data[64]``
     - M4
     - y = 33.804 to 64.524
     - 0.48
     - Out
   * - East
     - ``host_clk``
     - M4
     - y = 65.004
     -
     - In
   * - East
     - ``export_data[65]`` to ``export_data[127]``
     - M4
     - y = 65.484 to 95.244
     - 0.48
     - Out
   * - East
     - ``export_ready``, ``export_valid``, ``host_rst_n``
     - M4
     - y = 95.724, 96.204, 96.684
     - 0.48
     - In, out, in
   * - South
     - ``scan_en``
     - M5
     - x = 8.172
     -
     - In
   * - South
     - ``scan_in[0]`` to ``scan_in[14]``
     - M5
     - x = 8.652 to 15.372
     - 0.48
     - In
   * - South
     - ``scan_out[0]`` to ``scan_out[14]``
     - M5
     - x = 15.852 to 22.572
     - 0.48
     - Out
   * - South
     - ``scan_in[15]``, ``scan_out[15]``
     - M5
     - x = 213.036, 213.516
     - 0.48
     - In, out

The west and east pins face the descriptor source and the export sink of the
pipeline slice. The export pins stand below the export queue's macros, which
fill the north-east corner. The supply pins are described under `Supply`_.

Monitor keep-out
----------------

The chip places a process and thermal monitor in every pipeline slice, inside
the block's outline. The block leaves it a window of 16 x 16 um whose lower-left
corner is at 35% of the die width and 40% of its height (``KEEPOUT``).

.. list-table:: Keep-out (release run)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Window
     - (81.610, 74.628) to (97.610, 90.628)
   * - In the block's database
     - A hard placement blockage, and routing obstructions on M1, M2, M3 and
       M4. The rows are cut at its edges.
   * - Found inside by the floorplan rule check
     - No instance and no supply shape on M1 to M4
   * - Used by the block over it
     - Supply straps on M5 to M8 and the vias between them, and signal
       routing on M5 to M7 where the router puts it

The LEF abstract that ``make views`` writes gives the chip a way down to the
window. M1 to M4 are open over the window and obstructed all around it. M5, M6
and M7 are obstructed over the whole block except the window, where only the
block's own straps, vias and signal wires are obstructed, each grown by the
layer's minimum spacing. M8 and M9 carry only the block's supply straps, and
there the straps and their vias are obstructed as drawn over the whole block.

The chip may therefore place the monitor's cells in the window and route on M1
to M4 inside it. It reaches the window from above, on M8 and M9 between the
block's straps and then down through the gaps that M5, M6 and M7 leave over the
window, keeping each layer's spacing to every obstruction. The block has no pins
for the monitor's signals, so each of them is routed by the chip.

.. list-table:: Free area in the abstract (the views of run 50)
   :header-rows: 1
   :widths: 20 40 20 20

   * - Layers
     - Obstructed
     - Free over the window
     - Free over the block
   * - M1 to M4
     - Everywhere but the window
     - All
     -
   * - M5
     - Everywhere but the window, and the block's shapes in it
     - 72.9%
     -
   * - M6
     - Everywhere but the window, and the block's shapes in it
     - 79.2%
     -
   * - M7
     - Everywhere but the window, and the block's shapes in it
     - 92.3%
     -
   * - M8
     - The block's straps and vias
     - 67.9%
     - 68.3%
   * - M9
     - The block's straps and vias
     - 100%
     - 86.3%

The shares of M5 to M9 are those that the read-back of ``make views`` reports
for the abstract. The read-back fails if an obstruction on M1 to M4 lies inside
the window, if the window has no free area on M5, M6 or M7, if M8 or M9 has no
gap, or if M5, M6 or M7 is open anywhere outside the window.

Supply
------

The block has one supply, VDD, and ground, VSS, at 0.63 V at the slow corner.
Supply enters from bumps over the block, which land on the block's own M9
straps.

.. list-table:: Bumps
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Sites
     - (25 + 50i, 25 + 50j) for i = 0 to 4 and j = 0 to 3 (``BUMP_OFFSET``,
       ``BUMP_PITCH``)
   * - Net
     - VDD where i + j is even, VSS where it is odd, 10 sites of each
   * - Pad
     - 16 um square, centred on the site (``BUMP_SIZE``)
   * - Supply pins in the LEF
     - M9 rectangles, each the part of one of the net's straps that lies under
       one of the net's pads, 1.6 x 16 um

.. list-table:: Supply straps (power grid settings)
   :header-rows: 1
   :widths: 14 14 14 18 40

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Placement
   * - M1, M2
     - 0.018
     -
     - 0.54 for each net
     - Rails on every row boundary
   * - M5
     - 0.12
     - 0.072
     - 5.4
     - VDD and VSS pairs, also over the macros
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - Pairs
   * - M7
     - 0.544
     - 0.48
     - 10.8
     - Pairs
   * - M8
     - 1.6
     - 1.6
     - 10.0
     - Pairs over the whole die
   * - M9
     - 1.6
     - 2.0
     - 50
     - Two VDD and two VSS straps under each column of pads, VDD centred at
       x = 18 and 26 for the column at x = 25, VSS at 21.6 and 29.6

The statement of work allows a static drop of 3% per rail at 1.25 times
full-load power. No parent grid lies between the bumps and the block's straps,
so the whole 3% is the block's, measured from the bumps down, and at full load
it is 2.4%, the limit that signoff holds. Drop in the bumps and the package is
outside this figure and is the chip's.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 10 40 20 30

   * - Run
     - Analysis
     - Load
     - Drop
   * - 9
     - Signoff, with the bump map as sources
     - Full load
     - 1.60% (10.1 mV), the worse rail
   * - 15
     - The project's drop report on the routed layout
     - Full load
     - 1.50% VDD, 1.60% VSS
   * - 15
     - The project's drop report on the routed layout
     - 1.25 times full load
     - 1.87% VDD, 2.00% VSS

These figures rest on estimated macro power (see `Estimates and limits`_).

Clocks
------

.. list-table:: Clock ports
   :header-rows: 1
   :widths: 14 22 16 48

   * - Port
     - Pin
     - Period
     - Clocks
   * - ``clk``
     - West, M4, y = 93.036
     - 909 ps (1.1 GHz)
     - Everything except the export read side, scan chains 0 to 14
   * - ``host_clk``
     - East, M4, y = 65.004
     - 2500 ps (400 MHz)
     - The export queue's read side, ``export_egress``, scan chain 15

The two clocks are asynchronous. They meet only in the export queue, whose Gray
pointers and forwarded reset and stop flags cross through two-flop
synchronizers, with each crossing path held to 830 ps. In shift mode both run
at 10 ns. Each clock pin drives one root buffer (``BUFx16f_ASAP7_75t_L``)
beside it, from which the block's own tree, gates and macro clock chains are
built, as the specification's "Floorplan and clocks" describes.

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin. The block's clock latency, or insertion
delay, is the time from the clock pin to that mean arrival in the func mode.
The table gives it at each corner from ``make report-clocks`` on the release
run's layout, and the chip balances its clock tree to these figures.

.. list-table:: Clock latency at each corner (release run)
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - ``clk``, mean register arrival (ps)
     - ``host_clk``, mean register arrival (ps)
   * - SS
     - 308.4
     - 211.1
   * - TT
     - 234.2
     - 158.5
   * - FF
     - 192.6
     - 129.0

Resets
------

Both resets are active low and asserted asynchronously at the pin. Inside, each
is released synchronously by its domain's ``reset_sync``. Each must stay low for
at least 10 ns with both clocks running, which is four host cycles, long enough
for the far domain's two-flop synchronizer to catch it at either clock
(specification "Resets").

.. list-table:: Resets (interface "Resets")
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - At once
     - Until and after release
   * - ``rst_n``
     - ``desc_ready`` falls without a clock edge. ``export_valid`` falls within
       four ``host_clk`` cycles.
     - The core domain is reset, the table is cleared and the export queue is
       emptied, so words that the host has not taken are lost. Trie words are
       kept. ``desc_ready`` rises within 280 core cycles after ``rst_n`` rises.
   * - ``host_rst_n``
     - ``export_valid`` falls without a clock edge.
     - The host domain is reset and the queue is emptied. The trie and the
       table keep running, and every record and read response made meanwhile
       is discarded and counted, so ``desc_ready`` keeps its rate.
       ``export_valid`` stays low for at least two ``host_clk`` cycles after
       ``host_rst_n`` rises.

With both resets low together, both effects apply. In scan shift the
synchronized resets are held inactive. The constraints bound reset assertion to
830 ps from either pin and do not time removal at the synchronizers, since their
second flop retimes the release.

Scan
----

The block has full scan in 16 chains, which the flow stitches at placement. No
chain changes clock. In Release 1.1 the chains follow location, and the four
reset synchronizer flops are the only flops off them. From Release 1.2 the
flow keeps the flops of each clock gate together on one chain (Reedling-TMA
specification, "Scan chains") and adds 25 spare flops with their clocks tied
low (specification "Spare cells"), which stay off the chains. The table gives
Release 1.2's chains, and Release 1.3 adds one flop to chain 0 (`Release 1.3,
a metal-only change`_).

.. list-table:: Scan chains (release run)
   :header-rows: 1
   :widths: 40 16 28 16

   * - Chains
     - Clock
     - Ports
     - Flops each
   * - 0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13
     - ``clk``
     - ``scan_in[n]`` to ``scan_out[n]``
     - 365
   * - 3, 7, 11, 14
     - ``clk``
     - ``scan_in[n]`` to ``scan_out[n]``
     - 364
   * - 15
     - ``host_clk``
     - ``scan_in[15]`` to ``scan_out[15]``
     - 292

The chains hold 5,763 flops. Each flop passes its inverted output to the next
flop's scan input, so a chain of odd length returns its pattern inverted and a
chain of even length returns it unchanged. Shift runs at 10 ns on both clocks
with ``scan_en`` held high, so a load of the longest chain takes 365 cycles,
3.65 us. ``make check-scan-shift`` shifted all 16 chains on the final
netlists of runs 50 and 61.

``scan_en`` is held low in functional operation. While it is high it forces
every clock gate open, the macro clock gates included, and holds the
synchronized resets inactive. The shift constraints hold it high at the scan
enable of every scan flop and hold both reset synchronizers released, but
leave the port free and give it the scan inputs' budget on ``clk``, since the
timer passes no clock edge through a clock gate whose test enable is held at
1. Every register and macro is then clocked in shift, and the port is timed
into the clock gates' test enables. The macros' enable and
write pins follow the shifting flops, so a shift may change the macros' contents
and the trie must be loaded again after a scan test (specification "Clock
gating").

Port budgets
------------

Each budget is the external part of the path, as an input or output delay from
the mean clock arrival at the block's registers. The constraints take it from
the register clock pin that arrives nearest the mean when they are read, so
sign-off, route repair and the timing ECO read them after the extracted
parasitics.
Every minimum delay is 0.
Inputs are driven by ``BUFx2_ASAP7_75t_R``. ``desc_ready`` and ``scan_out``
drive 4 fF, and ``export_valid`` and ``export_data`` drive 8 fF.

.. list-table:: Port budgets (func and shift constraints)
   :header-rows: 1
   :widths: 12 40 14 17 17

   * - Mode
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - func
     - ``desc_valid``, ``desc_data``
     - ``clk``
     - 360 ps, 39.6%
     -
   * - func
     - ``desc_ready``
     - ``clk``
     -
     - 410 ps, 45.1%
   * - func
     - ``export_ready``
     - ``host_clk``
     - 1000 ps, 40%
     -
   * - func
     - ``export_valid``, ``export_data``
     - ``host_clk``
     -
     - 1250 ps, 50%
   * - func
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 273 ps, 30%
     - 273 ps, 30%
   * - func
     - ``scan_in[15]``, ``scan_out[15]``
     - ``host_clk``
     - 750 ps, 30%
     - 750 ps, 30%
   * - shift
     - ``desc_*``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 3000 ps, 30%
     - 3000 ps, 30%
   * - shift
     - ``export_*``, ``scan_in[15]``, ``scan_out[15]``
     - ``host_clk``
     - 3000 ps, 30%
     - 3000 ps, 30%

Setup uncertainty is 27.3 ps on ``clk``, 75 ps on ``host_clk`` and 300 ps in
shift, and hold uncertainty is 8 ps throughout. Cells and nets are derated by
0.95 and 1.05.

Views and corners
-----------------

``make views`` writes the hand-off views of the final database into
``build/handoff`` and reads each one back in the tool that consumes it.

.. list-table:: Views
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - File
     - Contents
   * - Layout
     - ``reedling_tma.gds``
     - The final GDS. Both macro types are empty cells.
   * - Abstract
     - ``reedling_tma.lef``
     - Signal pins, the supply pins on M9 under the bump pads, obstructions
       up to M7 that leave the monitor keep-out open, and the supply straps
       as obstructions on M8 and M9 (see `Monitor keep-out`_)
   * - Timing models
     - ``reedling_tma.SS.lib``, ``reedling_tma.TT.lib``, ``reedling_tma.FF.lib``
     - Models of the func mode at each corner, each written in a session of
       its own from the func constraints without ``set_driving_cell``, with
       ``VDD`` and ``VSS`` as supply pins
   * - Netlist
     - ``reedling_tma.v``
     - The final netlist
   * - Parasitics
     - ``reedling_tma.spef``
     - One SPEF, since the kit has one set of extraction rules, read at every
       corner
   * - Constraints
     - ``reedling_tma.func.SS.sdc`` and the same for TT and FF and for shift,
       and from Release 2.0 ``reedling_tma.func_fast.SS.sdc`` and the same for
       TT and FF
     - Each mode's constraints at each corner, with the port delays
       referenced to the register clock pin that arrives nearest that
       corner's mean. The func files are the standard grade's and the
       func_fast files the fast grade's.

The models' arcs start at the clock pin and include the insertion delay,
whereas the constraints count from the mean register arrival.

The func constraints as signed off drive every input, ``clk`` and ``host_clk``
included, with ``BUFx2_ASAP7_75t_R``. The models are written from a copy of
them without that driver, in a session of their own for each corner, because
the chip's own drivers replace it. With the driver, each arc from a clock pin
carried its delay, and on run 20's database the FF model read clock to output
about 7 ps and hold about 5 ps later than without it.

.. list-table:: Corners
   :header-rows: 1
   :widths: 20 20 20 40

   * - Corner
     - Voltage
     - Temperature
     - Use
   * - SS
     - 0.63 V
     - 100 C
     - Setup, power and IR drop
   * - TT
     - 0.70 V
     - 25 C
     - Model only
   * - FF
     - 0.77 V
     - 0 C
     - Hold

The SRAM and register file views exist only at TT (0.70 V, 25 C) and serve every
corner.

Power
-----

The table is ``make power-report`` on run 50's layout, at SS, 0.63 V and 100 C,
with each workload's activity from the bench.

.. list-table:: Power by group (mW, SS, run 50)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Full load
     - Quarter load
     - Idle
   * - Clock trunk
     - 0.544
     - 0.544
     - 0.544
   * - Gate branches
     - 2.850
     - 0.927
     - 0.070
   * - Macro clock branches
     - 0.293
     - 0.092
     - 0.009
   * - Registers
     - 4.839
     - 1.516
     - 0.143
   * - Combinational logic
     - 2.351
     - 0.840
     - 0.106
   * - Leakage
     - 0.168
     - 0.180
     - 0.198
   * - Standard cells
     - 11.044
     - 4.099
     - 1.070
   * - Macros, estimate
     - 21.797
     - 6.038
     - 0.000
   * - Total
     - 32.841
     - 10.137
     - 1.070
   * - Standard cells to full load
     - 100%
     - 37.1%
     - 9.7%

Estimates and limits
--------------------

The kit's SRAM and register file views are typical only. Every timing figure
through a macro and every macro power figure is therefore an estimate. This
covers the count stage and the table compare, the macros' setup and hold, the
macro clock lead, the arcs through macros in the timing models, the macro share
of the power table and the IR drop. The constraints derate the macros by 0.90
and 1.10 in place of the cells' 0.95 and 1.05. Macro power is the statement of
work's 2.0 mW for each 256x128 macro and 0.8 mW for each register file at an
access every cycle, scaled by the duty of its enable, since the Liberty views
carry no macro power.

The following were not run or not checked.

- The LEF abstract has no antenna data, so a chip-level antenna check cannot see
  the gate area or diffusion behind the block's pins.
- The GDS holds the macros as empty cells, because the kit has no macro layout.
  Chip-level DRC and LVS see no geometry inside them.
- No chip-level route to the monitor keep-out has been tried through the
  abstract (see `Monitor keep-out`_).
- The insertion delay of ``clk`` misses the specification's aim of about
  300 ps at SS (see `Clocks`_ for the figures).

Release 1.3, a metal-only change
--------------------------------

Release 1.3 changes ``identity`` and ``status`` and adds a ``control`` bit in
the metal layers alone, on Release 1.2's base. The ports, the pin map, the
outline, the keep-out and the clock latency of the tables above do not change.
Chain 0 holds 366 flops in Release 1.3, one more than in Release 1.2, so its
test patterns must be made again. The Reedling-TMA releases give the register
change and the masks that it cuts again ("Registers and masks"), and the
Reedling-TMA interface gives the registers in full.
