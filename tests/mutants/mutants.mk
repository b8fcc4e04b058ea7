# Hand-drawn mutants of the lines that Release 2.0 changed in the RTL, the register change and
# the retiming. Signoff's mutant check
# draws at random and may miss them, so each one here must make some bench run fail. A mutant
# that fails to build counts as not caught.
MUTANT_DIR := build/mutants
CHANGED_LINE_MUTANTS = $(shell $(PYTHON) tests/mutants/changed_lines.py list)
MUTANT_REPORTS = $(foreach mutant,$(CHANGED_LINE_MUTANTS),$(MUTANT_DIR)/$(mutant).txt)

.PHONY: mutants-changed
mutants-changed: $(MUTANT_REPORTS)
	@cat $^
	@test -n "$(CHANGED_LINE_MUTANTS)" || { echo "no mutants listed"; exit 1; }
	@! grep -L '^caught ' $^ | grep .

$(MUTANT_DIR)/%.txt: FORCE
	@mkdir -p $(MUTANT_DIR)
	@rm -f $@
	@$(PYTHON) tests/mutants/changed_lines.py $* --out $(MUTANT_DIR)/$* > $(MUTANT_DIR)/$*.log 2>&1 \
	  || { cat $(MUTANT_DIR)/$*.log; echo "not caught $*: the mutant could not be drawn" > $@; exit 0; }
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(MUTANT_DIR)/$*/bench \
	  BENCH_RTL="$(MUTANT_DIR)/$*/rtl/tma_pkg.sv $(filter-out %/tma_pkg.sv,$(patsubst rtl/%,$(MUTANT_DIR)/$*/rtl/%,$(BENCH_RTL)))" \
	  >> $(MUTANT_DIR)/$*.log 2>&1; \
	failed=$$(grep -c 'BENCH FAIL, exit' $(MUTANT_DIR)/$*.log); \
	change=$$(grep -m 1 '^mutant ' $(MUTANT_DIR)/$*.log); \
	if [ ! -x $(MUTANT_DIR)/$*/bench/obj/V$(BENCH_TOP) ]; then echo "not caught $*: the bench did not build, $$change" > $@; \
	elif [ $$failed -gt 0 ]; then echo "caught $*: $$failed of 12 runs fail, $$change" > $@; \
	else echo "not caught $*: every run passes, $$change" > $@; fi
