CI_STAGES = final
CI_THREADS = 4
CI_SIGNOFF_JOBS =
CI_OUT = build/ci

# database of each stage; the last one in CI_STAGES is the one checked
STAGE_DATABASE_place = 3_place
STAGE_DATABASE_cts = 4_cts
STAGE_DATABASE_route = 5_route
STAGE_DATABASE_final = 6_final
CI_DATABASE = $(STAGE_DATABASE_$(lastword $(CI_STAGES)))

CI_STEPS = tools $(LEVELS:%=function-%) flow $(LEVELS:%=flow-check-%) $(LEVELS:%=equivalence-%) \
	$(LEVELS:%=early-check-%) $(LEVELS:%=floorplan-check-%) $(LEVELS:%=scan-sim-%) bist-sim xcheck

.PHONY: ci

# The top reads the partition's views, which are written from the finished partition,
# so the partition always goes through to its final database.
build/scad_srf/2_floorplan.stamp: build/srf_part/views/srf_part.lef build/srf_part/views/srf_part_ss.lib \
	build/srf_part/views/srf_part_ff.lib

CI_DATABASE_srf_part = 6_final
CI_DATABASE_scad_srf = $(CI_DATABASE)

# own checks of a level's layout
check-flow-%: THREADS = $(CI_THREADS)
check-flow-%:
	@mkdir -p $(CI_OUT)/reports
	LEVEL=$* BUILD=build/$* DATABASE=build/$*/$(CI_DATABASE_$*).odb THREADS=$(THREADS) REPORTS=$(CI_OUT)/reports \
		$(PNR) -log $(CI_OUT)/reports/$*_check_flow.log scripts/check_flow.tcl > /dev/null; status=$$?; \
		grep -E '^(PASS|FAIL|OPEN|SKIP) |^flow check' $(CI_OUT)/reports/$*_check_flow.log; exit $$status

check-floorplan-%: THREADS = $(CI_THREADS)
check-floorplan-%:
	@mkdir -p $(CI_OUT)/reports
	LEVEL=$* BUILD=build/$* SYNTH=build/$*/synth.v FLOORPLAN=build/$*/2_floorplan.def PLACED=build/$*/3_place.def \
		THREADS=$(THREADS) $(PNR) -log $(CI_OUT)/reports/$*_check_floorplan.log scripts/check_floorplan.tcl > /dev/null; \
		status=$$?; grep -E '^(PASS|FAIL|OPEN) |^floorplan check' $(CI_OUT)/reports/$*_check_floorplan.log; exit $$status

# synthesized netlist first, so that a failure of the layout's netlist is told apart from one of synthesis
equivalence-%: THREADS = $(CI_THREADS)
equivalence-%:
	THREADS=$(THREADS) $(EQUIV) $* build/$*/synth.v $(CI_OUT)/equivalence/$*.synth
	THREADS=$(THREADS) $(EQUIV) $* build/$*/$(CI_DATABASE_$*).odb $(CI_OUT)/equivalence/$*.$(CI_DATABASE_$*)

# steps
# Each step keeps its log and a result line, and returns 0, so that every step runs and the summary
# can count them. The pattern picks the line that gives the reason.
ci_step = @mkdir -p $(CI_OUT)/steps $(CI_OUT)/reports; start=$$(date +%s); \
	{ $(2); } > $(CI_OUT)/steps/$(1).log 2>&1 < /dev/null; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	reason=$$(grep -E '$(3)' $(CI_OUT)/steps/$(1).log | tail -1 | cut -c1-160); \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; \
		[ -n "$$reason" ] || reason="exit $$status, $$(tail -1 $(CI_OUT)/steps/$(1).log | cut -c1-140)"; fi; \
	printf '%s\t%s\t%s\t%s\n' $$verdict $(1) $$seconds "$$reason" > $(CI_OUT)/steps/$(1).result; \
	printf '%-4s %-24s %5d s  %s\n' $$verdict $(1) $$seconds "$$reason"

signoff_jobs = $(if $(CI_SIGNOFF_JOBS),-j $(CI_SIGNOFF_JOBS))

ci-tools:
	$(call ci_step,tools,for tool in $(TOOLS) signoff; do command -v $$tool || { echo "$$tool not found"; exit 1; }; done; \
		echo "all found",found)

ci-function-%:
	$(call ci_step,function-$*,signoff run signoff/$*.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants \
		--out $(CI_OUT)/$*.function $(signoff_jobs),^SIGNOFF )

ci-flow:
	$(call ci_step,flow,$(MAKE) --no-print-directory views && $(MAKE) --no-print-directory $(CI_STAGES) \
		&& echo "built: partition views and $(CI_STAGES) at both levels",\[ERROR|^Error|^built:)

ci-flow-check-%:
	$(call ci_step,flow-check-$*,$(MAKE) --no-print-directory check-flow-$*,^FAIL|^flow check)

ci-equivalence-%:
	$(call ci_step,equivalence-$*,$(MAKE) --no-print-directory equivalence-$*,^equivalence|Verdict)

ci-early-check-%:
	$(call ci_step,early-check-$*,signoff run signoff/$*.toml --early build/$*/3_place.def \
		--out $(CI_OUT)/$*.early $(signoff_jobs),^SIGNOFF )

ci-scan-sim-%:
	$(call ci_step,scan-sim-$*,$(MAKE) --no-print-directory scan-sim-$*,: (PASS|FAIL))

ci-bist-sim:
	$(call ci_step,bist-sim,$(MAKE) --no-print-directory bist-sim,: (PASS|FAIL))

ci-xcheck:
	$(call ci_step,xcheck,$(MAKE) --no-print-directory xcheck,^reset xcheck)

ci-floorplan-check-%:
	$(call ci_step,floorplan-check-$*,$(MAKE) --no-print-directory check-floorplan-$*,^FAIL|^floorplan check)

ci:
	@rm -rf $(CI_OUT)/steps
	@start=$$(date +%s); \
	for step in $(CI_STEPS); do $(MAKE) --no-print-directory ci-$$step; done; \
	echo; echo "summary"; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		result=$(CI_OUT)/steps/$$step.result; \
		[ -f $$result ] || printf 'FAIL\t%s\t0\tno result\n' $$step > $$result; \
		awk -F'\t' '{ printf "%-4s %-24s %5d s  %s\n", $$1, $$2, $$3, $$4 }' $$result; \
		if grep -q '^PASS' $$result; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "total $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
