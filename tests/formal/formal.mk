# The register-read proof, one sby task for each table width. The target passes only when every
# task ends in PASS, so a counterexample, a failed induction, a time-out, a missing tool or a
# missing result fails it. FORMAL_RTL points the proof at another copy of the sources. sby is kept
# off make's job slots and runs its own two, because under make -j its tasks wait for slots that
# the jobs around it hold, and time out.
SBY ?= sby
FORMAL_DIR ?= build/formal
FORMAL_RTL ?= rtl
FORMAL_TASKS := ways4 ways2

.PHONY: check-register-reads
check-register-reads:
	@mkdir -p $(FORMAL_DIR)
	@rm -rf $(foreach task,$(FORMAL_TASKS),$(FORMAL_DIR)/register_reads_$(task))
	@MAKEFLAGS= FORMAL_RTL=$(abspath $(FORMAL_RTL)) $(SBY) -f -j 2 --prefix $(FORMAL_DIR)/register_reads \
	  tests/formal/register_reads.sby $(FORMAL_TASKS) > $(FORMAL_DIR)/register_reads.log 2>&1; \
	status=0; \
	for task in $(FORMAL_TASKS); do \
	  result=none; \
	  read -r result rest 2>/dev/null < $(FORMAL_DIR)/register_reads_$$task/status; \
	  echo "register reads $$task: $$result"; \
	  [ "$$result" = PASS ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then \
	  grep -E 'summary|ERROR' $(FORMAL_DIR)/register_reads.log | tail -n 20 | grep . || tail -n 5 $(FORMAL_DIR)/register_reads.log; \
	fi; \
	exit $$status
