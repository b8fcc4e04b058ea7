# physical design flow, clock tree through GDS

export CTS_DB := $(FLOW_DIR)/6_1_cts.odb
export CTS_REPORT := $(FLOW_DIR)/6_1_cts.txt
export CTS_TIMING := $(FLOW_DIR)/6_1_cts.timing.rpt
export GROUTE_DB := $(FLOW_DIR)/6_2_groute.odb
export GROUTE_REPORT := $(FLOW_DIR)/6_2_groute.txt
export GROUTE_TIMING := $(FLOW_DIR)/6_2_groute.timing.rpt
export CONGESTION_REPORT := $(FLOW_DIR)/6_2_congestion.rpt
export ROUTE_DB := $(FLOW_DIR)/6_3_route.odb
export ROUTE_REPORT := $(FLOW_DIR)/6_3_route.txt
export ROUTE_DRC := $(FLOW_DIR)/6_3_route.drc.rpt
export REPAIR_DB := $(FLOW_DIR)/6_4_repair.odb
export REPAIR_SPEF := $(FLOW_DIR)/6_4_repair.spef
export REPAIR_REPORT := $(FLOW_DIR)/6_4_repair.txt
export ECO_DB := $(FLOW_DIR)/6_5_eco.odb
export ECO_SPEF := $(FLOW_DIR)/6_5_eco.spef
export ECO_REPORT := $(FLOW_DIR)/6_5_eco.txt
export FINAL_DB := $(FLOW_DIR)/6_final.odb
export FINAL_DEF := $(FLOW_DIR)/6_final.def
export FINAL_NETLIST := $(FLOW_DIR)/6_final.v
export FINAL_SPEF := $(FLOW_DIR)/6_final.spef
export FINAL_REPORT := $(FLOW_DIR)/6_final.txt
export FINAL_TIMING := $(FLOW_DIR)/6_final.timing.rpt
export FINAL_GDS := $(FLOW_DIR)/6_final.gds
FINAL_PICTURE := $(FLOW_DIR)/6_final.png

.PHONY: cts groute route repair eco finish gds backend
cts: $(CTS_DB)
groute: $(GROUTE_DB)
route: $(ROUTE_DB)
repair: $(REPAIR_DB)
eco: $(ECO_DB)
finish: $(FINAL_DB)
gds: $(FINAL_GDS) $(FINAL_PICTURE)
backend: gds

TIMING_SCRIPTS = $(SDC_FILE) flow/libraries.tcl flow/read_constraints.tcl flow/parasitics.tcl flow/clock_arrivals.tcl

CTS_INPUTS = $(PLACE_DB) $(TIMING_SCRIPTS) flow/cts.tcl flow/clock_tree.tcl flow/cts_macro_clocks.tcl flow/macro_chains.tcl flow/mirroring.tcl \
  flow/clock_tuning.tcl
CTS_SETTINGS = $(DONT_USE_CELLS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(CLOCK_WIRE_LAYER) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) \
  $(CLOCK_CLUSTER_SIZE) $(CLOCK_CLUSTER_DIAMETER) $(CLOCK_BUFFER_DISTANCE) $(CLOCK_GATE_CELL) $(MACRO_CLOCK_TAP_RADIUS) \
  $(CLOCK_PIN_SLEW) $(CLOCK_LEAF_BUFFERS) $(CLOCK_LEAF_SLEW) $(CLOCK_BALANCE_TOLERANCE) $(MACRO_CLOCK_LEAD) $(MACRO_CLOCK_BUFFER) $(MACRO_CLOCK_DRIVER) \
  $(MACRO_CLOCK_CHAIN) $(MACRO_CLOCK_TRIALS) $(CELL_PAD) $(SETUP_MARGIN) $(HOLD_MARGIN) $(CLOCK_SPREAD_BOUND)

$(CTS_DB).md5: $(PLACE_DB) FORCE
	$(call content_stamp,$(CTS_INPUTS),$(CTS_SETTINGS))

$(CTS_DB): $(CTS_DB).md5
	$(call run,6_1_cts,$(OPENROAD_RUN) flow/cts.tcl)
	@cat $(CTS_REPORT)

GROUTE_INPUTS = $(CTS_DB) $(TIMING_SCRIPTS) flow/global_route.tcl
GROUTE_SETTINGS = $(DONT_USE_CELLS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(LAYER_ADJUSTMENTS) $(MAX_FANOUT) $(ROUTE_SETUP_MARGIN) \
  $(ROUTE_SLEW_MARGIN) $(ROUTE_CAP_MARGIN) \
  $(ROUTE_HOLD_MARGIN)

$(GROUTE_DB).md5: $(CTS_DB) FORCE
	$(call content_stamp,$(GROUTE_INPUTS),$(GROUTE_SETTINGS))

# The router prints overflow only in its log, so the last congestion table's total is copied out.
$(GROUTE_DB): $(GROUTE_DB).md5
	$(call run,6_2_global_route,$(OPENROAD_RUN) flow/global_route.tcl)
	@awk '/Final congestion report/ {table = 1} table && /^Total/ {overflow = $$NF; table = 0} \
	  END {print "overflow", overflow}' $(LOG_DIR)/6_2_global_route.log >> $(GROUTE_REPORT)
	@cat $(GROUTE_REPORT)

$(ROUTE_DB).md5: $(GROUTE_DB) FORCE
	$(call content_stamp,$(GROUTE_DB) flow/detail_route.tcl,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(ROUTE_THREADS) $(ROUTE_ITERATIONS))

$(ROUTE_DB): $(ROUTE_DB).md5
	$(call run,6_3_detail_route,$(OPENROAD_RUN) flow/detail_route.tcl)
	@cat $(ROUTE_REPORT)

REPAIR_INPUTS = $(ROUTE_DB) $(TIMING_SCRIPTS) flow/route_repair.tcl flow/macro_chains.tcl
REPAIR_SETTINGS = $(DONT_USE_CELLS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(LAYER_ADJUSTMENTS) $(MAX_FANOUT) $(ROUTE_SETUP_MARGIN) $(REPAIR_HOLD_MARGIN) \
  $(ROUTE_SLEW_MARGIN) $(ROUTE_CAP_MARGIN) \
  $(CLOCK_PIN_SLEW) $(PORT_SKEW_TOLERANCE) $(USEFUL_SKEW_SLACK) $(ROUTE_THREADS) $(ROUTE_ITERATIONS) \
  $(MACRO_CLOCK_LEAD) $(MACRO_CLOCK_BUFFER) $(MACRO_CLOCK_DRIVER) $(MACRO_CLOCK_CHAIN) $(MACRO_CLOCK_TRIALS) \
  $(MACRO_CLOCK_TAP_RADIUS) $(MACRO_CLOCK_REHANG_TOLERANCE) $(MACRO_CLOCK_SEGMENT) $(MACRO_CLOCK_FAR_RADIUS) \
  $(MACRO_CLOCK_GATE_WIRE_DELAY) $(ROUTE_CLOCK_PIN_SLEW)

$(REPAIR_DB).md5: $(ROUTE_DB) FORCE
	$(call content_stamp,$(REPAIR_INPUTS),$(REPAIR_SETTINGS))

$(REPAIR_DB): $(REPAIR_DB).md5
	$(call run,6_4_repair,$(OPENROAD_RUN) flow/route_repair.tcl)
	@cat $(REPAIR_REPORT)

ECO_INPUTS = $(REPAIR_DB) $(TIMING_SCRIPTS) flow/extract.tcl flow/clock_tuning.tcl flow/timing_eco.tcl
ECO_SETTINGS = $(DONT_USE_CELLS) $(MACRO_CLOCK_LEAD) $(PORT_SKEW_TOLERANCE) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) \
  $(LEAKAGE_SLACK_MARGIN) $(LEAKAGE_SLACK_HEADROOM) $(ECO_SLEW_BOUND) $(CLOCK_SPREAD_BOUND)

$(ECO_DB).md5: $(REPAIR_DB) FORCE
	$(call content_stamp,$(ECO_INPUTS),$(ECO_SETTINGS))

$(ECO_DB): $(ECO_DB).md5
	$(call run,6_5_extract,$(OPENROAD_RUN) flow/extract.tcl)
	$(call run,6_5_eco,$(OPENROAD_RUN) flow/timing_eco.tcl)
	@cat $(ECO_REPORT)

FINAL_INPUTS = $(ECO_DB) $(TIMING_SCRIPTS) flow/finish.tcl

$(FINAL_DB).md5: $(ECO_DB) FORCE
	$(call content_stamp,$(FINAL_INPUTS),$(FILL_CELLS))

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) &: $(FINAL_DB).md5
	$(call run,6_6_finish,$(OPENROAD_RUN) flow/finish.tcl)
	@cat $(FINAL_REPORT)

$(FINAL_GDS).md5: $(FINAL_DEF) FORCE
	$(call content_stamp,$(FINAL_DEF) flow/gds.py,$(GDS_ALLOW_EMPTY) $(SYNTH_VT) $(MACRO_NAMES))

$(FINAL_GDS): $(FINAL_GDS).md5
	$(call run,6_7_gds,$(KLAYOUT) -zz -r flow/gds.py)

# the routed block's picture, as the README shows it
$(FINAL_PICTURE): $(FINAL_DEF) flow/routed_picture.py
	$(call run,6_8_picture,env FINAL_PICTURE=$@ $(KLAYOUT) -zz -r flow/routed_picture.py)
