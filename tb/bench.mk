BENCH_DIR := build/bench
BENCH_TOP := reedling_tma_tb
BENCH_RTL := rtl/tma_pkg.sv $(filter-out rtl/tma_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES := $(sort $(wildcard tb/models/*.sv)) tb/tma_bench_pkg.sv tb/reedling_tma_tb.sv
BENCH_DATA := tests/cases/trie_image.hex tests/cases/lookup_vectors.hex tests/cases/hash_vectors.hex
BENCH_PERIOD_NS := 0.909
BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# the kit's clock gate cell, read where it lies
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# test:seed, in the order of the bench entry of design.json; full keeps the
# bench's own seed so that its run is named test=full
BENCH_RUNS := full quarter:2 idle:3 reset_core:4 reset_host:5 reset_both:6 \
              drain_race:7 full_table:8 read_stall:9 overflow:10 trie:11 memory:12

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --build-jobs 4 --timescale 1ns/1ps +define+READ_POISON \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o V$(BENCH_TOP) \
	  $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CELLS) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# a run passes when its last line from the bench is BENCH PASS
bench: $(BENCH_BINARY) $(BENCH_DATA)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; \
	  seed=$${run#$$test}; \
	  seed=$${seed#:}; \
	  log=$(BENCH_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_BINARY) +test=$$test $${seed:++seed=$$seed} +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	    status=1; \
	    verdict="BENCH FAIL, exit $$code, see $$log"; \
	  fi; \
	  printf '%-12s seed %-3s %6.1f s  %s\n' $$test $${seed:-1} $$(echo "$$end - $$start" | bc) "$$verdict"; \
	  grep -m 1 '^ERROR' $$log | sed 's/^/    /'; \
	done; \
	exit $$status
