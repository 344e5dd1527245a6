# The enable check binds watchers to the macro models and clock gates, which the sign-off's bench
# may not do, so it runs here beside the bench: every bench run on the RTL with the check, and
# the mutants that keep a macro enabled while idle, each of which must fail it.
ENABLE_OUT = build/enable_check
ENABLE_CHECK_FILES = tb/srf_enable_check.sv
ENABLE_SIM = $(SIM) $(call SIM_DEFINE,SRF_ENABLE_CHECK) --timescale 1ns/1ps --top scad_srf_tb --seed 1
# mutant number and the bench run that must fail
ENABLE_MUTANTS = 21:test=bist 29:test=tap 108:test=bist 111:test=tap

.PHONY: enable-check enable-check-mutants

enable-check: $(BENCH_RUNS:%=$(ENABLE_OUT)/%.log)
	@echo "enable-check: PASS, $(words $(BENCH_RUNS)) runs"

$(ENABLE_OUT)/%.log: FORCE
	@mkdir -p $(@D)
	@$(ENABLE_SIM) $(BENCH_FILES) $(ENABLE_CHECK_FILES) $(SIM_MODELS) +$(subst $(comma), +,$*) +period_ns=0.689655 \
		> $@ 2>&1; status=$$?; \
		if [ $$status -ne 0 ] || [ "$$(tail -1 $@)" != "BENCH PASS" ]; then \
			echo "enable-check $*: FAIL, exit $$status, $$(grep -m1 'BENCH FAIL' $@ | cut -c1-160)"; exit 1; fi; \
		echo "enable-check $*: PASS"

# each mutant is patched into a copy of the RTL and must fail the enable check in its run
enable-check-mutants:
	@failed=""; \
	for entry in $(ENABLE_MUTANTS); do \
		mutant=$${entry%%:*}; run=$${entry#*:}; \
		folder=$(ENABLE_OUT)/mutant_$$mutant; rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/; \
		patch -s -d $$folder -p1 < tb/enable_mutants/$$mutant.patch || { failed="$$failed $$mutant"; continue; }; \
		files=$$(echo $(BENCH_FILES) | sed "s#rtl/#$$folder/rtl/#g"); \
		$(ENABLE_SIM) $$files $(ENABLE_CHECK_FILES) $(SIM_MODELS) +$$(echo $$run | sed 's/,/ +/g') +period_ns=0.689655 \
			> $$folder/run.log 2>&1; \
		if grep -q 'BENCH FAIL: enable check' $$folder/run.log; then \
			echo "mutant $$mutant: caught, $$(grep -m1 'BENCH FAIL: enable check' $$folder/run.log | cut -c1-140)"; \
		else \
			echo "mutant $$mutant: FAIL, not caught by the enable check in $$run"; failed="$$failed $$mutant"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "enable-check-mutants: FAIL:$$failed"; exit 1; fi; \
	echo "enable-check-mutants: PASS, $(words $(ENABLE_MUTANTS)) mutants caught"
