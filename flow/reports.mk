# power, timing and drop reports of the final layout
REPORTS_DIR ?= build/reports
REPORT_JOBS ?= 3
POWER_CHECK_LOG := $(OWN_DIR)/power_ratios.log
POWER_ACTIVITY := $(OWN_DIR)/power_ratios
POWER_LOAD := $(REPORTS_DIR)/power/full.load.tsv
POWER_REPORT = env SPEED_GRADE=$(POWER_GRADE) $(PYTHON) flow/power_report.py $(FINAL_DB) --spef $(FINAL_SPEF) --check-log $(POWER_CHECK_LOG) \
  --activity $(POWER_ACTIVITY) --views $(VIEWS_DIR) --out $(REPORTS_DIR) --jobs $(REPORT_JOBS)

.PHONY: power-report timing-report

# The report takes its activity from check-power, which runs again unless its log is of this
# layout. The check's verdict on the ratios is its own, so the report fails only when that log
# cannot serve.
power-report: $(VIEWS)
	@mkdir -p $(REPORTS_DIR)
	@$(POWER_REPORT) --fresh || $(MAKE) --no-print-directory check-power OWN_DB=$(FINAL_DB) OWN_SPEF=$(FINAL_SPEF) || true
	@$(POWER_REPORT)

# The final database is only read here, never named as a prerequisite, so that no report
# starts the flow. The drop analysis takes the power report's full load, made again when it
# is missing or older than the database.
timing-report:
	@test -f $(FINAL_DB) -a -f $(FINAL_SPEF) || { echo "no $(FINAL_DB) or $(FINAL_SPEF); run make gds first"; exit 1; }
	@test $(POWER_LOAD) -nt $(FINAL_DB) -a $(POWER_LOAD) -nt $(FINAL_SPEF) || $(MAKE) --no-print-directory power-report
	@$(PYTHON) flow/timing_report.py $(FINAL_DB) --spef $(FINAL_SPEF) --load $(POWER_LOAD) --sources $(SOURCES_CONFIG) \
	  --clock-summary $(CLOCK_DIR)/summary.txt --out $(REPORTS_DIR) --jobs $(REPORT_JOBS)

# The worst setup paths at SS and hold paths at FF in func, with the clock arrival at each end.
WORST_PATHS := $(REPORTS_DIR)/worst_paths.txt

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(REPORTS_DIR)
	@: > $(WORST_PATHS)
	@for check in SS:max FF:min; do \
	  WORST_PATHS=$(WORST_PATHS) TIMING_DB=$(FINAL_DB) TIMING_SPEF=$(FINAL_SPEF) TIMING_MODE=func \
	    TIMING_SDC=constraints/func.sdc TIMING_PATHS=5 \
	    TIMING_CORNER=$${check%%:*} TIMING_SIDE=$${check#*:} $(OPENROAD) -threads 1 -no_init -exit flow/worst_paths.tcl \
	    > $(REPORTS_DIR)/worst_paths.log 2>&1 || { tail -20 $(REPORTS_DIR)/worst_paths.log; exit 1; }; \
	done
	@cat $(WORST_PATHS)

# The fast grade's timing study of a layout. At SS it reads the setup endpoints of clk under
# STUDY_WINDOW ps, counts those under +10 ps by the class of their worst path, splits each class's
# five worst paths into clock arrivals, cell and wire delay and setup time, and gives the trie
# count stage's worst endpoints.
# At FF, in a session of its own, it gives the hold of the descriptor ports' paths into the
# ingress entries. A study that cannot read or class a path leaves no report.
STUDY_DB ?= $(FINAL_DB)
STUDY_SPEF ?= $(FINAL_SPEF)
STUDY_GRADE ?= fast
STUDY_WINDOW ?= 60
TIMING_STUDY := $(REPORTS_DIR)/timing_study.txt

.PHONY: timing-study
timing-study:
	@test -f $(STUDY_DB) -a -f $(STUDY_SPEF) || { echo "no $(STUDY_DB) or $(STUDY_SPEF)"; exit 1; }
	@mkdir -p $(REPORTS_DIR)
	@: > $(TIMING_STUDY)
	@for corner in SS FF; do \
	  STUDY_REPORT=$(TIMING_STUDY) STUDY_DB=$(STUDY_DB) STUDY_SPEF=$(STUDY_SPEF) STUDY_CORNER=$$corner STUDY_WINDOW=$(STUDY_WINDOW) \
	    SPEED_GRADE=$(STUDY_GRADE) $(OPENROAD_RUN) flow/timing_study.tcl > $(REPORTS_DIR)/timing_study.$$corner.log 2>&1 \
	    || { tail -5 $(REPORTS_DIR)/timing_study.$$corner.log; rm -f $(TIMING_STUDY); exit 1; }; \
	done
	@sed -n '/^timing_study/p; /^clk period/p; /^section setup at SS/,/^Launch/p; /^worst slack into/p; /^section hold/,+1p' $(TIMING_STUDY)

# hold buffers of the final database by the path each one pads, and the same paths without them
HOLD_REPORT := $(REPORTS_DIR)/hold_classes.txt

.PHONY: hold-report
hold-report:
	@mkdir -p $(REPORTS_DIR)
	@HOLD_REPORT=$(HOLD_REPORT) $(OPENROAD_RUN) flow/hold_classes.tcl > $(REPORTS_DIR)/hold_classes.log 2>&1 \
	  || { tail -20 $(REPORTS_DIR)/hold_classes.log; exit 1; }
	@cat $(HOLD_REPORT)

# Figures of the final database for the integration notes' outline, pin map, keep-out, scan chain
# and clock latency tables. It reads the stitch's chain listing and the clock report's summary,
# and fails when a table cannot be filled.
INTEGRATION_FIGURES := $(REPORTS_DIR)/integration_figures.txt

.PHONY: integration-figures
integration-figures:
	@mkdir -p $(REPORTS_DIR)
	@$(OPENROAD_PYTHON) flow/integration_figures.py -- $(FINAL_DB) --chains $(SCAN_CHAINS_JSON) \
	  --clock-summary $(CLOCK_DIR)/summary.txt --out $(INTEGRATION_FIGURES) > $(REPORTS_DIR)/integration_figures.log 2>&1 \
	  || { grep -E "^(cannot fill|FAIL|flow setting|no database)|Error" $(REPORTS_DIR)/integration_figures.log \
	       || tail -5 $(REPORTS_DIR)/integration_figures.log; exit 1; }
	@cat $(INTEGRATION_FIGURES)
