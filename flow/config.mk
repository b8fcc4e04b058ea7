# platform
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export MACRO_NAMES ?= fakeram_256x128 fakeregfile_64x64
export THREADS ?= 4

# synthesis
export SYNTH_VT ?= RVT LVT SLVT
# DFFHQx4 has no scan twin, so flops map to DFFHQN and become SDFH at the scan stage
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
export CORE_UTILIZATION ?= 54
export CORE_ASPECT ?= 1.25
# left empty, the core is sized from the synthesized area
export CORE_WIDTH ?=
export CORE_HEIGHT ?=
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
