# Hand-drawn mutants of the lines that Release 2.0 changed in the RTL, the register change, the
# retiming and the register reads. Signoff's mutant check draws at random and may miss them, so
# each one here must make some bench run fail, the register-read proof fail, or the unit bench of
# csr and agg_walker fail on the mutant's sources. The proof catches a mutant only with a
# counterexample (FAIL), and the unit bench when it ends in BENCH FAIL. Both must first pass on the
# unmutated sources. A mutant that fails to build counts as not caught, and an induction that does
# not close, an error or a time-out catches nothing.
MUTANT_DIR := build/mutants
CHANGED_LINE_MUTANTS = $(shell $(PYTHON) tests/mutants/changed_lines.py list)
MUTANT_REPORTS = $(foreach mutant,$(CHANGED_LINE_MUTANTS),$(MUTANT_DIR)/$(mutant).txt)

.PHONY: mutants-changed
mutants-changed: check-register-reads check-register-units $(MUTANT_REPORTS)
	@cat $(MUTANT_REPORTS)
	@test -n "$(CHANGED_LINE_MUTANTS)" || { echo "no mutants listed"; exit 1; }
	@! grep -L '^caught ' $(MUTANT_REPORTS) | grep .

$(MUTANT_DIR)/%.txt: FORCE
	@mkdir -p $(MUTANT_DIR)
	@rm -f $@
	@$(PYTHON) tests/mutants/changed_lines.py $* --out $(MUTANT_DIR)/$* > $(MUTANT_DIR)/$*.log 2>&1 \
	  || { cat $(MUTANT_DIR)/$*.log; echo "not caught $*: the mutant could not be drawn" > $@; exit 0; }
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(MUTANT_DIR)/$*/bench \
	  BENCH_RTL="$(MUTANT_DIR)/$*/rtl/tma_pkg.sv $(filter-out %/tma_pkg.sv,$(patsubst rtl/%,$(MUTANT_DIR)/$*/rtl/%,$(BENCH_RTL)))" \
	  >> $(MUTANT_DIR)/$*.log 2>&1; \
	$(MAKE) --no-print-directory check-register-reads FORMAL_DIR=$(MUTANT_DIR)/$*/formal FORMAL_RTL=$(MUTANT_DIR)/$*/rtl \
	  >> $(MUTANT_DIR)/$*.log 2>&1; \
	$(MAKE) --no-print-directory check-register-units UNITS_DIR=$(MUTANT_DIR)/$*/units UNITS_RTL=$(MUTANT_DIR)/$*/rtl \
	  >> $(MUTANT_DIR)/$*.log 2>&1; \
	failed=$$(grep -c 'BENCH FAIL, exit' $(MUTANT_DIR)/$*.log); \
	refuted=$$(grep -cE '^register reads [a-z0-9]+: FAIL$$' $(MUTANT_DIR)/$*.log); \
	proof=$$(sed -n 's/^register reads \([a-z0-9]*\): /\1 /p' $(MUTANT_DIR)/$*.log | paste -sd '/' | sed 's|/| and |g'); \
	proof=$${proof:-no result}; \
	units=$$(sed -n 's/^register units: //p' $(MUTANT_DIR)/$*.log | tail -n 1); \
	units=$${units:-no result}; \
	change=$$(grep -m 1 '^mutant ' $(MUTANT_DIR)/$*.log); \
	if [ ! -x $(MUTANT_DIR)/$*/bench/obj/V$(BENCH_TOP) ]; then echo "not caught $*: the bench did not build, $$change" > $@; \
	elif [ $$failed -gt 0 ]; then echo "caught $*: $$failed of 12 runs fail, proof $$proof, units $$units, $$change" > $@; \
	elif [ $$refuted -gt 0 ] || [ "$$units" = FAIL ]; then \
	  echo "caught $*: every run passes, proof $$proof, units $$units, $$change" > $@; \
	else echo "not caught $*: every run passes, proof $$proof, units $$units, $$change" > $@; fi
