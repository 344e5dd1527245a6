# static IR drop of both levels summed per rail, at the higher of burst and scan-shift power
IR_OUT = build/ir_budget
IR_SIM = $(IR_OUT)/sim
IR_INPUTS = $(IR_OUT)/inputs
IR_THREADS = 4
IR_SCALE = 1.25
IR_LIMIT_PCT = 3.0
IR_MACRO_FLOORS = fakeram_256x128 4.0 fakeram_256x64 2.0
IR_FEED = signoff/scad_srf.power.toml
IR_PLATFORM = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)

# burst: the workload from the opening of its steady window; shift: every chain full before the window
IR_BURST_CYCLES = 1000
IR_SHIFT_FROM_NS = 80000
IR_SHIFT_CYCLES = 500

IR_PART_SCOPES_burst = $(foreach part,0 1 2 3 4 5,scad_srf_tb/dut/u_part$(part))
IR_PART_SCOPES_shift = $(foreach part,0 1 2 3 4 5,ir_shift_tb/dut/u_part$(part))

# activity record of a simulation: file, scope, start in ps
ir_activity = $(if $(SIM_ACTIVITY),$(call SIM_ACTIVITY,$(1),$(2),$(3)),$(error IR FAIL: no SIM_ACTIVITY in tools/tools.mk))

.PHONY: ir-budget ir-inputs

# kept when the budget fails, since it tells by how much
.PRECIOUS: $(IR_OUT)/summary.txt

# one step at a time, to stay within IR_THREADS
.NOTPARALLEL: $(IR_OUT)/summary.txt $(IR_OUT)/srf_part/srf_part.results.tsv $(IR_OUT)/scad_srf/scad_srf.results.tsv

ir-budget: $(IR_OUT)/summary.txt

$(IR_OUT)/summary.txt: FORCE $(IR_OUT)/srf_part/srf_part.results.tsv $(IR_OUT)/scad_srf/scad_srf.results.tsv
	python3 scripts/ir_summary.py --part $(IR_OUT)/srf_part/srf_part.results.tsv \
		--top $(IR_OUT)/scad_srf/scad_srf.results.tsv --scale $(IR_SCALE) --limit-pct $(IR_LIMIT_PCT) --out $@

# inputs
# The layouts are rebuilt beside this check, so it works on copies of each level's final database and
# netlist, replaced only when their content changes. A stage writes its stamp before it runs, so a
# database older than its stamp is from an earlier run, and a level whose stamp changes during the copy
# is refused.
IR_LEVELS = srf_part scad_srf
IR_COPIES = $(foreach level,$(IR_LEVELS),$(IR_INPUTS)/$(level).odb $(IR_INPUTS)/$(level).v)

ir-inputs: $(IR_COPIES)

$(IR_COPIES) &: FORCE
	@mkdir -p $(IR_INPUTS)
	@for level in $(IR_LEVELS); do \
		for file in build/$$level/6_final.stamp build/$$level/6_final.odb build/$$level/6_final.v; do \
			test -s $$file || { echo "IR FAIL: missing input $$file"; exit 1; }; \
		done; \
		for kind in odb v; do \
			[ build/$$level/6_final.$$kind -nt build/$$level/6_final.stamp ] || \
				{ echo "IR FAIL: build/$$level/6_final.$$kind is older than its stamp, the stage is running or failed"; exit 1; }; \
		done; \
		stamp=$$(sha256sum < build/$$level/6_final.stamp); \
		for kind in odb v; do \
			copy=$(IR_INPUTS)/$$level.$$kind; \
			sum=$$(sha256sum < build/$$level/6_final.$$kind); \
			if [ -f $$copy ] && [ "$$sum" = "$$(cat $$copy.sum 2>/dev/null)" ]; then continue; fi; \
			cp build/$$level/6_final.$$kind $$copy.new || exit 1; \
			[ "$$(sha256sum < $$copy.new)" = "$$sum" ] || { echo "IR FAIL: build/$$level/6_final.$$kind changed while it was copied"; exit 1; }; \
			mv $$copy.new $$copy && echo "$$sum" > $$copy.sum && echo "copied build/$$level/6_final.$$kind"; \
		done; \
		[ "$$(sha256sum < build/$$level/6_final.stamp)" = "$$stamp" ] || { echo "IR FAIL: build/$$level was rebuilt while it was copied"; exit 1; }; \
	done

# simulations of the final netlists
IR_CELL_MODELS = $(IR_SIM)/cell_models.v
IR_NETLISTS = $(IR_INPUTS)/scad_srf.v $(IR_INPUTS)/srf_part.v

$(IR_SIM)/window.txt $(IR_SIM)/burst.saif $(IR_SIM)/shift.saif: THREADS = $(IR_THREADS)

$(IR_CELL_MODELS): scripts/liberty_models.py $(CELL_LIBERTY) $(CELL_LEF)
	@mkdir -p $(@D)
	python3 scripts/liberty_models.py -o $@ $(CELL_LEF:%=--lef %) $(CELL_LIBERTY)

# the window's start from the RTL, which the netlists must meet to the picosecond
$(IR_SIM)/window.txt: tb/ir_burst_window.sv $(BENCH_FILES) $(SIM_MODELS)
	@mkdir -p $(@D)
	$(SIM) $(BENCH_FILES) $(SIM_MODELS) tb/ir_burst_window.sv --timescale 1ns/1ps --top scad_srf_tb \
		--top ir_burst_window --seed 1 +test=workload +period_ns=0.689655 +ir_window_cycles=$(IR_BURST_CYCLES) \
		> $(IR_SIM)/window_rtl.log 2>&1 || { tail -5 $(IR_SIM)/window_rtl.log; exit 1; }
	@sed -n 's/^IR WINDOW open at \([0-9]*\) ps.*/\1/p' $(IR_SIM)/window_rtl.log > $@.new
	@grep -q '^IR WINDOW close' $(IR_SIM)/window_rtl.log && [ $$(wc -l < $@.new) -eq 1 ] \
		|| { echo "IR FAIL: no whole window in $(IR_SIM)/window_rtl.log"; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(IR_SIM)/burst.saif: $(IR_SIM)/window.txt $(IR_CELL_MODELS) $(IR_NETLISTS) $(NETLIST_BENCH_FILES) tb/ir_burst_window.sv
	@rm -f $@ $@.new $(IR_OUT)/summary.txt
	start=$$(date +%s); from=$$(cat $(IR_SIM)/window.txt); \
	$(SIM) $(IR_CELL_MODELS) $(MEMORY_MODELS) $(IR_NETLISTS) $(NETLIST_BENCH_FILES) tb/ir_burst_window.sv \
		--timescale 1ns/1ps --top scad_srf_tb --top ir_burst_window --seed 1 +test=workload +period_ns=0.689655 \
		+ir_window_cycles=$(IR_BURST_CYCLES) +ir_open_ps=$$from $(call ir_activity,$@.new,scad_srf_tb.dut,$$from) \
		> $(IR_SIM)/burst.log 2>&1; status=$$?; \
	echo "burst simulation: $$(( $$(date +%s) - start )) s" >> $(IR_SIM)/burst.log; \
	grep -E '^(IR WINDOW|burst simulation)' $(IR_SIM)/burst.log; \
	if [ $$status -ne 0 ] || ! grep -q '^IR WINDOW close' $(IR_SIM)/burst.log || [ ! -s $@.new ]; then \
		echo "IR FAIL: burst simulation, exit $$status, see $(IR_SIM)/burst.log"; exit 1; fi
	@mv $@.new $@

$(IR_SIM)/shift.saif: $(IR_CELL_MODELS) $(IR_NETLISTS) tb/ir_shift_tb.sv
	@rm -f $@ $@.new $(IR_OUT)/summary.txt
	start=$$(date +%s); \
	$(SIM) $(IR_CELL_MODELS) $(MEMORY_MODELS) $(IR_NETLISTS) tb/ir_shift_tb.sv --timescale 1ns/1ps \
		--top ir_shift_tb --seed 1 +ir_from_ns=$(IR_SHIFT_FROM_NS) +ir_window_cycles=$(IR_SHIFT_CYCLES) \
		+part_flops=$(call scan_flops,$(IR_INPUTS)/srf_part.v) +top_flops=$(call scan_flops,$(IR_INPUTS)/scad_srf.v) \
		$(call ir_activity,$@.new,ir_shift_tb.dut,$(IR_SHIFT_FROM_NS)000) > $(IR_SIM)/shift.log 2>&1; status=$$?; \
	echo "shift simulation: $$(( $$(date +%s) - start )) s" >> $(IR_SIM)/shift.log; \
	grep -E '^(IR SHIFT|shift simulation)' $(IR_SIM)/shift.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'IR SHIFT PASS' $(IR_SIM)/shift.log || [ ! -s $@.new ]; then \
		echo "IR FAIL: shift simulation, exit $$status, see $(IR_SIM)/shift.log"; exit 1; fi
	@mv $@.new $@

# power and grid of each level
# The partition's grid is fed where the top's straps cross its pins, so the top's database gives
# the feed points of each partition instance before the partition's own session.
IR_SESSION = flow/lib/asap7.tcl scripts/ir_budget.tcl
IR_SAIFS = $(IR_SIM)/burst.saif $(IR_SIM)/shift.saif
IR_ENV = OUT=$(@D) SCALE=$(IR_SCALE) THREADS=$(IR_THREADS) PLATFORM_DIR=$(IR_PLATFORM) \
	MACRO_FLOORS='$(IR_MACRO_FLOORS)' ACTIVITIES='burst shift' SAIF_burst=$(IR_SIM)/burst.saif \
	SAIF_shift=$(IR_SIM)/shift.saif

# a session passes on exit code 0 with its done line
session_failed = [ $$status -ne 0 ] || ! grep -qx 'IR DONE $(1)' $(2)

$(IR_OUT)/%/session.stamp: FORCE | $(IR_COPIES)
	@$(call stamp,$(IR_INPUTS)/$*.odb.sum,$(PNR) $(IR_SCALE) $(IR_MACRO_FLOORS))

$(IR_OUT)/scad_srf/partition_feeds.tsv: $(IR_OUT)/scad_srf/session.stamp $(IR_SESSION) $(IR_INPUTS)/scad_srf.odb
	@mkdir -p $(@D)
	@rm -f $@ $(IR_OUT)/summary.txt
	STEP=feeds LEVEL=scad_srf DATABASE=$(IR_INPUTS)/scad_srf.odb OUT=$(@D) THREADS=$(IR_THREADS) \
		PLATFORM_DIR=$(IR_PLATFORM) $(PNR) -log $(@D)/feeds.log scripts/ir_budget.tcl > /dev/null; status=$$?; \
		grep -E '^IR ' $(@D)/feeds.log; \
		if $(call session_failed,feeds,$(@D)/feeds.log) || [ ! -s $@ ]; then \
			echo "IR FAIL: partition feed points, exit $$status, see $(@D)/feeds.log"; rm -f $@; exit 1; fi

$(IR_OUT)/srf_part/srf_part.results.tsv: $(IR_OUT)/srf_part/session.stamp $(IR_SESSION) $(IR_SAIFS) \
	$(IR_OUT)/scad_srf/partition_feeds.tsv $(IR_INPUTS)/srf_part.odb
	@rm -f $@ $(IR_OUT)/summary.txt
	start=$$(date +%s); LEVEL=srf_part DATABASE=$(IR_INPUTS)/srf_part.odb $(IR_ENV) \
		SCOPES_burst='$(IR_PART_SCOPES_burst)' SCOPES_shift='$(IR_PART_SCOPES_shift)' \
		PART_FEEDS=$(IR_OUT)/scad_srf/partition_feeds.tsv \
		$(PNR) -log $(@D)/session.log scripts/ir_budget.tcl > /dev/null; status=$$?; \
		grep -E '^(power|IR|VDD|VSS) ' $(@D)/session.log; echo "partition session: $$(( $$(date +%s) - start )) s"; \
		if $(call session_failed,srf_part,$(@D)/session.log); then \
			echo "IR FAIL: partition session, exit $$status, see $(@D)/session.log"; rm -f $@; exit 1; fi

$(IR_OUT)/scad_srf/feed_VDD.txt $(IR_OUT)/scad_srf/feed_VSS.txt &: $(IR_FEED) scripts/ir_sources.py
	@mkdir -p $(@D)
	python3 scripts/ir_sources.py $(IR_FEED) $(@D)

$(IR_OUT)/scad_srf/scad_srf.results.tsv: $(IR_OUT)/scad_srf/session.stamp $(IR_SESSION) $(IR_SAIFS) \
	$(IR_OUT)/scad_srf/feed_VDD.txt $(IR_OUT)/srf_part/srf_part.results.tsv $(IR_INPUTS)/scad_srf.odb
	@rm -f $@ $(IR_OUT)/summary.txt
	start=$$(date +%s); LEVEL=scad_srf DATABASE=$(IR_INPUTS)/scad_srf.odb $(IR_ENV) \
		SCOPES_burst=scad_srf_tb/dut SCOPES_shift=ir_shift_tb/dut PART_POWERS=$(IR_OUT)/srf_part/partitions.tsv \
		FEED_VDD=$(@D)/feed_VDD.txt FEED_VSS=$(@D)/feed_VSS.txt \
		$(PNR) -log $(@D)/session.log scripts/ir_budget.tcl > /dev/null; status=$$?; \
		grep -E '^(power|IR|VDD|VSS) ' $(@D)/session.log; echo "top session: $$(( $$(date +%s) - start )) s"; \
		if $(call session_failed,scad_srf,$(@D)/session.log); then \
			echo "IR FAIL: top session, exit $$status, see $(@D)/session.log"; rm -f $@; exit 1; fi
