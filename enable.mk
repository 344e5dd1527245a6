# The enable check binds watchers to the macro models and clock gates, which the sign-off's bench
# may not do, so it runs here beside the bench: every bench run on the RTL with the check, and
# mutants that must each fail it: four of the sign-off's list that keep a macro enabled while idle
# or out of step in BIST, and three that break the kernel store's slot plan.
ENABLE_OUT = build/enable_check
ENABLE_CHECK_FILES = tb/srf_enable_check.sv
ENABLE_SIM = $(SIM) $(call SIM_DEFINE,SRF_ENABLE_CHECK) --timescale 1ns/1ps --top scad_srf_tb --seed 1
# mutant number and the bench run that must fail
ENABLE_MUTANTS = 21:test=bist 29:test=tap 108:test=bist 111:test=tap \
	slot_column:test=workload slot_replay:test=workload slot_ahead:test=workload \
	slot_start_rows:test=segments slot_start_replay:test=workload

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

# The same check on the final netlists (SRF_ENABLE_NETLIST): the watchers sit on the macro models
# and on the clock gates' ICGx1 cells, whose gated clocks they watch. Every bench run must pass it,
# and a copy of the partition netlist with one clock gate's enable tied high must fail it.
ENABLE_NETLIST_OUT = build/enable_check_netlists
ENABLE_NETLIST_SIM = $(SIM) $(call SIM_DEFINE,SRF_ENABLE_CHECK) $(call SIM_DEFINE,SRF_ENABLE_NETLIST) \
	--timescale 1ns/1ps --top scad_srf_tb --seed 1
ENABLE_NETLIST_FILES = $(CELL_MODELS) $(MEMORY_MODELS) $(TOP_NETLIST) $(NETLIST_BENCH_FILES) $(ENABLE_CHECK_FILES)
# the gate whose enable the bad netlist ties high, and the run that must fail
ENABLE_BAD_GATE = u_accum.g_bank[0].u_rmw.u_sum_gate.u_icg
ENABLE_BAD_RUN = test=tap

# Gate-level runs take up to 50 minutes each (workload), so they run two at a time.
ENABLE_NETLIST_JOBS ?= 2

.PHONY: enable-check-netlists enable-check-netlist-runs enable-check-netlist-bad

enable-check-netlists:
	@$(MAKE) --no-print-directory -j $(ENABLE_NETLIST_JOBS) enable-check-netlist-runs

enable-check-netlist-runs: $(BENCH_RUNS:%=$(ENABLE_NETLIST_OUT)/%.log) enable-check-netlist-bad
	@echo "enable-check-netlists: PASS, $(words $(BENCH_RUNS)) runs and the bad netlist caught"

$(ENABLE_NETLIST_OUT)/%.log: FORCE $(CELL_MODELS)
	@$(call need_netlist,$(TOP_NETLIST),enable-check-netlists)
	@$(call need_netlist,$(PART_NETLIST),enable-check-netlists)
	@mkdir -p $(@D)
	@$(ENABLE_NETLIST_SIM) $(ENABLE_NETLIST_FILES) $(PART_NETLIST) +$(subst $(comma), +,$*) +period_ns=0.689655 \
		> $@ 2>&1; status=$$?; \
		if [ $$status -ne 0 ] || [ "$$(tail -1 $@)" != "BENCH PASS" ]; then \
			echo "enable-check-netlists $*: FAIL, exit $$status, $$(grep -m1 'BENCH FAIL' $@ | cut -c1-160)"; exit 1; fi; \
		echo "enable-check-netlists $*: PASS, $$(grep -m1 '^enable check:' $@ | cut -c1-60)"

enable-check-netlist-bad: $(CELL_MODELS)
	@$(call need_netlist,$(TOP_NETLIST),$@)
	@$(call need_netlist,$(PART_NETLIST),$@)
	@mkdir -p $(ENABLE_NETLIST_OUT)/bad
	@gate='$(ENABLE_BAD_GATE)' awk '$$1 ~ /^ICGx1_/ && $$2 == "\\" ENVIRON["gate"] { \
		tied += sub(/\.ENA\([^)]*\)/, ".ENA(1'"'"'b1)") } { print } END { exit tied == 1 ? 0 : 1 }' \
		$(PART_NETLIST) > $(ENABLE_NETLIST_OUT)/bad/srf_part.v \
		|| { echo "$@: FAIL, no gate $(ENABLE_BAD_GATE) in $(PART_NETLIST)"; exit 1; }
	@$(ENABLE_NETLIST_SIM) $(ENABLE_NETLIST_FILES) $(ENABLE_NETLIST_OUT)/bad/srf_part.v \
		+$(subst $(comma), +,$(ENABLE_BAD_RUN)) +period_ns=0.689655 > $(ENABLE_NETLIST_OUT)/bad/run.log 2>&1; \
	if grep -q 'BENCH FAIL: enable check' $(ENABLE_NETLIST_OUT)/bad/run.log; then \
		echo "$@: caught, $$(grep -m1 'BENCH FAIL: enable check' $(ENABLE_NETLIST_OUT)/bad/run.log | cut -c1-140)"; \
	else \
		echo "$@: FAIL, the netlist with $(ENABLE_BAD_GATE) enabled is not caught in $(ENABLE_BAD_RUN)"; exit 1; fi
