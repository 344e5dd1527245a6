# flat timing across the partitions

FLAT_MODES = func shift capture bist
FLAT_CORNERS = ss ff
FLAT_OUT = build/flat_timing
FLAT_THREADS = 4
FLAT_PENDING = signoff/pending

# The inputs can be pointed at copies, so that a run is not disturbed by a rebuild.
FLAT_PART = build/srf_part
FLAT_TOP = build/scad_srf
FLAT_PART_LEF = $(FLAT_PART)/views/srf_part.lef
FLAT_PART_NETLIST = $(FLAT_PART)/6_final.v
FLAT_TOP_NETLIST = $(FLAT_TOP)/6_final.v
FLAT_SDC_DIR = constraints/scad_srf

FLAT_DIR_srf_part = $(FLAT_PART)
FLAT_DIR_scad_srf = $(FLAT_TOP)
EXTRACT_ARGS_srf_part =
EXTRACT_ARGS_scad_srf =

.PHONY: spef flat-timing

# parasitics, one file for each level and corner
SPEF_FILES = $(foreach level,$(LEVELS),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR_$(level))/6_final_$(corner).spef))

spef: $(SPEF_FILES)

# The databases are no prerequisites, which would let make rebuild the layout.
# A stamp of their content reruns the extraction instead.
define spef_rule
$(FLAT_DIR_$(1))/6_final_$(2).spef.stamp: FORCE
	@$$(call stamp,$(FLAT_DIR_$(1))/6_final.odb $(if $(filter scad_srf,$(1)),$(FLAT_PART_LEF)) \
		scripts/write_spef.tcl flow/lib/asap7.tcl,$(PNR) $(EXTRACT_ARGS_$(1)))

$(FLAT_DIR_$(1))/6_final_$(2).spef: $(FLAT_DIR_$(1))/6_final_$(2).spef.stamp
	@mkdir -p $(FLAT_OUT)/logs
	LEVEL=$(1) CORNER=$(2) DATABASE=$(FLAT_DIR_$(1))/6_final.odb SPEF=$$@ PART_LEF=$(FLAT_PART_LEF) \
		EXTRACT_ARGS='$(EXTRACT_ARGS_$(1))' $(PNR) -log $(FLAT_OUT)/logs/spef_$(1)_$(2).log \
		scripts/write_spef.tcl > /dev/null || { tail -5 $(FLAT_OUT)/logs/spef_$(1)_$(2).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach corner,$(FLAT_CORNERS),$(eval $(call spef_rule,$(level),$(corner)))))

# one session for each mode and corner
# A session records its results and returns 0, so that every session runs; the summary
# fails where a result is missing, failed or is not pending.
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

define flat_rule
.PHONY: flat-timing-$(1)_$(2)
flat-timing-$(1)_$(2): $(FLAT_DIR_srf_part)/6_final_$(2).spef $(FLAT_DIR_scad_srf)/6_final_$(2).spef
	@mkdir -p $(FLAT_OUT)/logs
	@rm -f $(FLAT_OUT)/$(1)_$(2).result
	-@MODE=$(1) CORNER=$(2) SDC=$(FLAT_SDC_DIR)/$(1).sdc THREADS=$(FLAT_THREADS) PENDING=$(FLAT_PENDING) \
		PART_NETLIST=$(FLAT_PART_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
		PART_SPEF=$(FLAT_DIR_srf_part)/6_final_$(2).spef TOP_SPEF=$(FLAT_DIR_scad_srf)/6_final_$(2).spef \
		REPORT=$(FLAT_OUT)/$(1)_$(2).rpt RESULTS=$(FLAT_OUT)/$(1)_$(2).result \
		/usr/bin/time -f '$(1) $(2): %e s, peak %M kB' -o $(FLAT_OUT)/logs/$(1)_$(2).usage \
		$(PNR) -log $(FLAT_OUT)/logs/$(1)_$(2).log scripts/flat_timing.tcl > /dev/null; \
		tail -1 $(FLAT_OUT)/logs/$(1)_$(2).usage
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

flat-timing: $(FLAT_RUNS:%=flat-timing-%)
	@for run in $(FLAT_RUNS); do \
		[ -s $(FLAT_OUT)/$$run.result ] || printf 'FAIL\t%s\t%s\tsession\t-\t-\t-\tno results, see %s\n' \
			$${run%_*} $${run##*_} $(FLAT_OUT)/logs/$$run.log; \
		cat $(FLAT_OUT)/$$run.result 2>/dev/null; \
	done | awk -F'\t' 'BEGIN { printf "%-4s %-8s %-6s %-12s %9s %11s %7s  %s\n", "", "mode", "corner", "item", \
			"wns (ps)", "tns (ps)", "failing", "worst path or note" } \
		{ printf "%-4s %-8s %-6s %-12s %9s %11s %7s  %s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8; \
			if ($$1 == "FAIL") failed++ } \
		END { printf "flat timing: %d failed\n", failed; exit (failed > 0) }' > $(FLAT_OUT)/summary.txt; \
		status=$$?; cat $(FLAT_OUT)/summary.txt; exit $$status
