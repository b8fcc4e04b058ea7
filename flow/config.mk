# platform
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export MACRO_NAMES ?= fakeram_256x128 fakeregfile_64x64
export THREADS ?= 4

# speed grade
# The layout is built at the fast grade's period from synthesis on, so the standard grade has
# about 76 ps more on every core path. The constraints read the grade from SPEED_GRADE.
export SPEED_GRADE ?= fast
standard_period_ps := 909
fast_period_ps := 833
export CLOCK_PERIOD_PS := $($(SPEED_GRADE)_period_ps)

# synthesis
export SYNTH_VT ?= RVT LVT SLVT
# Synthesis maps to RVT and LVT only. SLVT comes from repair and the timing ECO on the paths
# that need it, since its leakage at SS is what the quarter-load power ratio can least afford.
export SYNTH_MAP_VT ?= RVT LVT
# DFFHQx4 has no scan twin, so flops map to DFFHQN and become SDFH at the scan stage
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
# the frozen outline, 4,218 sites by 675 rows, from the specification's floorplan section
export DIE_AREA ?= 0 0 233.172 186.570
export CORE_AREA ?= 2.7 2.16 230.472 184.41
export MACRO_CHANNEL ?= 20
export MACRO_HALO ?= 0.8
export KEEPOUT ?= 16 16 0.35 0.40
export PIN_PITCH ?= 0.48
export TAP_DISTANCE ?= 25

# power grid
export BUMP_PITCH ?= 50
export BUMP_OFFSET ?= 25
export BUMP_SIZE ?= 16

# scan
export SCAN_CHAINS ?= 16
export SCAN_STRIPE ?= 10

# placement
export SIGNAL_LAYERS ?= M2-M7
export CLOCK_LAYERS ?= M4-M7
export PLACE_DENSITY ?= 0.60
export CELL_PAD ?= 0
export SETUP_MARGIN ?= 0
# The walker's way register picks the drain word's source way. Its two outputs and their
# inverters load 351, 171, 176 and 98 pins, and repair at global route split the placer's branches
# on them into chains, ten buffers and 536 ps of run 30's worst path. Each of these nets gets a
# tree at placement instead, with leaves of at most MAX_FANOUT loads and every pin it drives under
# FANOUT_TREE_SLEW (ps) on placement parasitics, for 80 ps on routed wire.
export FANOUT_TREE_DRIVERS ?= u_table.u_walker.way*/QN
export FANOUT_TREE_SLEW ?= 55

# clock tree
export CLOCK_WIRE_LAYER ?= M5
export CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# the root buffer stands beside the clock pin and drives the trunk to the middle of the block
export CTS_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_L
export CLOCK_CLUSTER_SIZE ?= 30
export CLOCK_CLUSTER_DIAMETER ?= 80
export CLOCK_BUFFER_DISTANCE ?= 100
# Every clock gate drives a subtree. At x1 the two gate levels of the deepest branches took 90 ps
# more insertion delay than at x3.
export CLOCK_GATE_CELL ?= ICGx3_ASAP7_75t_R
# register clock pins at most this slew (ps) at the slow corner, for 60 ps at the typical corner
export CLOCK_PIN_SLEW ?= 55
# Leaf buffers of the tree take the smallest of these cells that keeps their pins within
# CLOCK_LEAF_SLEW (ps) at the slow corner on placement parasitics.
export CLOCK_LEAF_BUFFERS ?= BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_LEAF_SLEW ?= 45
# Route repair's reroute raised one leaf net's worst clock pin slew from 53.6 to 60.8 ps at SS on
# run 35, and 58.2 ps at TT came out within 3% of the limit. Route repair splits leaf nets above
# this bound before it reroutes.
export ROUTE_CLOCK_PIN_SLEW ?= 48
# leaf gate branches are delayed to within this many ps of the latest group of registers
export CLOCK_BALANCE_TOLERANCE ?= 15
# The tree stage and the timing ECO narrow each clock's register spread to this bound (ps), read on
# late arrivals at the slow corner. Those read 9% over the clock report's midway arrivals on run
# 73's routed database (63.3 against 58.3 ps), and the bar is 50 ps.
export CLOCK_SPREAD_BOUND ?= 42
# The tree stage hangs the chains in RVT. Route repair turns them to LVT on the extracted layout,
# from where the timing ECO moves each buffer towards RVT or SLVT.
export MACRO_CLOCK_LEAD ?= 20 40
export MACRO_CLOCK_BUFFER ?= BUFx4_ASAP7_75t_R
export MACRO_CLOCK_DRIVER ?= BUFx12f_ASAP7_75t_R
export MACRO_CLOCK_CHAIN ?= 8
export MACRO_CLOCK_TRIALS ?= 6
# a chain starts at a tap of the ungated tree within this many um of its pin
export MACRO_CLOCK_TAP_RADIUS ?= 60
export HOLD_MARGIN ?= 5

# routing
# At 0.25 on every layer the global route used 17% of M2, 24% of M3 and less above, with no
# overflow. M2 also carries the rails and most pin access, so it keeps half its tracks free.
export LAYER_ADJUSTMENTS ?= M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2
export ROUTE_THREADS ?= 8
export ROUTE_ITERATIONS ?= 64
# Extracted parasitics left setup 20 to 50 ps short of the global route's estimate, and hold 10 ps.
# Repair at global route keeps these margins. On the extracted database hold repair keeps 10 ps.
# Its reroute moves hold paths by several ps, and the timing ECO's clock flavours lift register
# paths that fall under 8 ps, as they did run 43's worst scan link (run 48). At 18 ps the extra 582 hold buffers moved the reroute's macro clock leads,
# and the table's way 1 ended 18.6 ps ahead at FF with no flavour to fit (run 44).
export ROUTE_SETUP_MARGIN ?= 25
export ROUTE_HOLD_MARGIN ?= 15
export REPAIR_HOLD_MARGIN ?= 10
# Registers on port paths move up their clock branch until they are within this many ps of the
# clock's mean arrival, for signoff's bound of 5% of the period (45.45 ps). At 30 ps signoff read
# 38.2 and 42.1 ps in runs 9 and 15, where 40 ps is the aim.
export PORT_SKEW_TOLERANCE ?= 25
# Endpoints that setup repair leaves under this slack (ps) get useful skew at their launching
# register. Rerouting took the worst endpoint of the earlier pass 4.6 ps below the repaired figure.
export USEFUL_SKEW_SLACK ?= 10
# nets of 55 to 87 loads on the table's bypass compare lost up to 150 ps in routed wire
export MAX_FANOUT ?= 24
# Routed slew came out up to 1.4 times the estimate on long nets, and the route repair stage's
# reroute added up to 10% after its own repair. Design repair keeps these margins in percent.
export ROUTE_SLEW_MARGIN ?= 15
export ROUTE_CAP_MARGIN ?= 10
# Leads grew by up to 40 ps from the tree stage to the extracted route (run 20). Route repair hangs
# a chain again when its pin has left the window, aiming within this many ps of the middle, and
# leaves the rest of the window to the reroute and the timing ECO.
export MACRO_CLOCK_REHANG_TOLERANCE ?= 5
# Route repair may take a tap up to this many um away where no near one serves. A gate moved with
# its chain is charged this many ps for each um of its enable's longer wire, from the platform's
# 32 ohm and 0.17 fF per um of signal wire on a BUFx2 at SS.
export MACRO_CLOCK_FAR_RADIUS ?= 160
export MACRO_CLOCK_GATE_WIRE_DELAY ?= 0.6
# A chain hung again in route repair drives at most this many um of wire from each buffer. Bank
# 0's write clock chain, 3 buffers from a far tap in run 26, had a 150 um net and missed its lead.
export MACRO_CLOCK_SEGMENT ?= 40

# Timing ECO on the routed database, by threshold flavour only. Signoff read setup 2.8 ps under
# the stage's margin in run 15, and the aims are 10 ps of setup and 5 ps of hold at signoff. Pins
# over the slew bound get a stronger driver, for 5% under the library's 320 ps.
export ECO_SETUP_MARGIN ?= 15
export ECO_HOLD_MARGIN ?= 8
export ECO_SLEW_BOUND ?= 300
# L and SL logic cells with this much setup slack over the margin take R, keeping the margin (ps)
export LEAKAGE_SLACK_MARGIN ?= 40
export LEAKAGE_SLACK_HEADROOM ?= 20

# finishing
# the filler placer matches each gap's threshold implant, so every flavour in use needs its own
export FILL_CELLS ?= $(foreach tag,R L SL,FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
# neither macro has a layout in the kit, so both stay empty cells in the GDS
export GDS_ALLOW_EMPTY ?= fake.*
