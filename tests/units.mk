# The unit bench of csr and agg_walker, wired as in the top and the table. The target passes only
# when the bench's last line is BENCH PASS, so a failed build, a crash or a time-out fails it.
# UNITS_RTL points the bench at another copy of the sources. The result line reads FAIL only when
# the bench ran to its own verdict of BENCH FAIL.
UNITS_DIR ?= build/units
UNITS_RTL ?= rtl
UNITS_TOP := register_reads_tb
UNITS_SOURCES = $(addprefix $(UNITS_RTL)/,tma_pkg.sv clock_gate.sv csr.sv agg_walker.sv) tests/register_pair.sv tests/register_reads_tb.sv
UNITS_BINARY = $(UNITS_DIR)/obj/V$(UNITS_TOP)

$(UNITS_BINARY): $(UNITS_SOURCES)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(UNITS_DIR)
	@verilator --binary --timing --build-jobs 2 --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
	  --top-module $(UNITS_TOP) -Mdir $(UNITS_DIR)/obj -o V$(UNITS_TOP) \
	  $(UNITS_SOURCES) $(BENCH_CELLS) > $(UNITS_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(UNITS_DIR)/build.log; echo "register units: no build"; exit 1; }

.PHONY: check-register-units
check-register-units: $(UNITS_BINARY)
	@timeout 60 $(UNITS_BINARY) > $(UNITS_DIR)/register_reads.log 2>&1; \
	code=$$?; \
	verdict=$$(grep -v '^- ' $(UNITS_DIR)/register_reads.log | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then result=PASS; \
	elif [ "$$verdict" = "BENCH FAIL" ]; then result=FAIL; \
	else result="no verdict, exit $$code"; fi; \
	echo "register units: $$result"; \
	grep '^ERROR' $(UNITS_DIR)/register_reads.log | head -n 10 | sed 's/^/    /'; \
	[ "$$result" = PASS ]
