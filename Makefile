include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

LEVELS = srf_part scad_srf
# each level's sources, as its design file lists them
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
RTL_srf_part := $(call design_files,srf_part)
RTL_scad_srf := $(call design_files,scad_srf)

RESETS_srf_part = rst_n
RESETS_scad_srf = core_rst_n hresetn trst_n

# The top takes the partition as a black box with its slow timing view, so the partition
# is built and its views written before the top is synthesized. (Taken only where the view
# existed, a clean build synthesized the top without it and the next call again with it.)
BLACKBOXES_scad_srf = srf_part
BLOCK_LIBS_scad_srf = build/srf_part/views/srf_part_ss.lib

.PHONY: all synth floorplan place cts route final gds early bench xcheck check FORCE
.SECONDARY:
.PRECIOUS: build/bench/%.log
.DELETE_ON_ERROR:

all: place

synth: $(LEVELS:%=build/%/synth.v)
floorplan: $(LEVELS:%=build/%/2_floorplan.odb)
place: $(LEVELS:%=build/%/3_place.odb)
cts: $(LEVELS:%=build/%/4_cts.odb)
route: $(LEVELS:%=build/%/5_route.odb)
final: $(LEVELS:%=build/%/6_final.odb)
gds: $(LEVELS:%=build/%/6_final.gds)

# content stamps
# A stamp holds the command and the sums of its inputs, and is replaced only when these change,
# so a stage reruns on new content and not on a newer date.
stamp = mkdir -p $(@D) && { echo '$(2)'; sha256sum $(1); } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/%/synth.stamp: FORCE
	@$(call stamp,$(RTL_$*) tools/synth.tcl constraints/derates.sdc $(wildcard constraints/$*/*.sdc) $(BLOCK_LIBS_$*),$(SYNTH) $(RESETS_$*) $(BLACKBOXES_$*))

build/scad_srf/synth.stamp: $(BLOCK_LIBS_scad_srf)

build/%/synth.v: build/%/synth.stamp
	RESETS='$(RESETS_$*)' BLACKBOXES='$(BLACKBOXES_$*)' BLOCK_LIBS='$(BLOCK_LIBS_$*)' $(SYNTH) $* $@ $(RTL_$*) > build/$*/synth.log 2>&1 \
		|| { tail -20 build/$*/synth.log; exit 1; }

# layout stages
FLOW_COMMON = $(wildcard flow/lib/*.tcl flow/$*/setup.tcl)
PLACE_SCRIPTS = flow/$*/place.tcl $(wildcard flow/$*/scan_stitch.tcl)
LATER_SCRIPTS = $(PLACE_SCRIPTS) flow/$*/abstract.tcl
PART_VIEWS_scad_srf = $(wildcard build/srf_part/views/srf_part.lef build/srf_part/views/srf_part_*.lib)

build/%/2_floorplan.stamp: FORCE | build/%/synth.v
	@$(call stamp,build/$*/synth.v $(sort $(FLOW_COMMON) $(filter-out $(LATER_SCRIPTS),$(wildcard flow/$*/*.tcl))) \
		$(wildcard constraints/$*/*.sdc) $(PART_VIEWS_$*),$(PNR))

build/%/2_floorplan.odb: build/%/2_floorplan.stamp
	LEVEL=$* BUILD=build/$* $(PNR) -log build/$*/2_floorplan.log flow/$*/floorplan.tcl

build/%/3_place.stamp: FORCE | build/%/2_floorplan.odb
	@$(call stamp,build/$*/2_floorplan.odb $(FLOW_COMMON) $(PLACE_SCRIPTS) $(wildcard constraints/$*/*.sdc),$(PNR))

build/%/3_place.odb: build/%/3_place.stamp
	LEVEL=$* BUILD=build/$* $(PNR) -log build/$*/3_place.log flow/$*/place.tcl

# constraints against the placed design, else the netlist
early: $(LEVELS:%=early-%)

early-%: build/%/synth.v
	signoff run signoff/$*.toml --early $(firstword $(wildcard build/$*/3_place.def) build/$*/synth.v)

# the testbench in the simulator, one run for each entry of the design's bench
BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("designs/scad_srf.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_RUNS = $(shell python3 -c 'import json; d = json.load(open("designs/scad_srf.json")); print(" ".join(",".join(w[1:] for w in a.split()) for a in d["bench"]["plusargs"]))')

# memory models, and the project's own models of the kit cells in the RTL (clock gate, root mux)
SIM_MODELS = models/fakeram_256x128.v models/fakeram_256x64.v models/asap7_cells.v

bench: $(BENCH_RUNS:%=build/bench/%.log)

build/bench/%.log: FORCE
	@mkdir -p $(@D)
	$(SIM) $(BENCH_FILES) $(SIM_MODELS) --timescale 1ns/1ps --top scad_srf_tb --seed 1 \
		+$(subst $(comma), +,$*) +period_ns=0.689655 > $@ 2>&1; status=$$?; tail -3 $@; \
		[ $$status -eq 0 ] && [ "$$(tail -1 $@)" = "BENCH PASS" ]

# power-up from unknown state in four states (XCHECK_ARGS=+skip_reset=trst_n shows a failure)
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/scad_srf.json"))["files"]))')

xcheck:
	scripts/reset_xcheck build/xcheck/xcheck.log $(SIM) $(DESIGN_FILES) tb/scad_srf_xcheck_tb.sv $(SIM_MODELS) \
		--timescale 1ns/1ps --top scad_srf_xcheck_tb --seed 1 +period_ns=0.689655 $(XCHECK_ARGS)

comma = ,

# the checks that every landing runs
check:
	signoff run signoff/srf_part.toml --only lock,design,bench
	signoff run signoff/scad_srf.toml --only lock,design,bench

FORCE:

include ci.mk
include sims.mk
include flat.mk
include views.mk
include enable.mk
include proofs.mk

# clock tree, routing, repair and hand-off
LATER_SCRIPTS += flow/$*/clock.tcl flow/$*/route.tcl flow/$*/eco.tcl
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

build/%/4_cts.stamp: FORCE | build/%/3_place.odb
	@$(call stamp,build/$*/3_place.odb $(FLOW_COMMON) flow/$*/clock.tcl $(wildcard constraints/$*/*.sdc),$(PNR))

build/%/4_cts.odb: build/%/4_cts.stamp
	LEVEL=$* BUILD=build/$* $(PNR) -log build/$*/4_cts.log flow/$*/clock.tcl

build/%/5_route.stamp: FORCE | build/%/4_cts.odb
	@$(call stamp,build/$*/4_cts.odb $(FLOW_COMMON) flow/$*/route.tcl $(wildcard constraints/$*/*.sdc),$(PNR))

build/%/5_route.odb: build/%/5_route.stamp
	LEVEL=$* BUILD=build/$* $(PNR) -log build/$*/5_route.log flow/$*/route.tcl

# the final database, after a repair of what still fails on the routed design
build/%/6_final.stamp: FORCE | build/%/5_route.odb
	@$(call stamp,build/$*/5_route.odb $(FLOW_COMMON) flow/$*/eco.tcl $(wildcard constraints/$*/*.sdc),$(PNR))

# An explicit group: as a pattern rule with three targets, make ran the ECO again whenever one
# call asked for two of its files (the GDS for the .def, then the views for the .odb).
build/srf_part/6_final.odb build/srf_part/6_final.def build/srf_part/6_final.v &: build/srf_part/6_final.stamp
	LEVEL=srf_part BUILD=build/srf_part $(PNR) -log build/srf_part/6_final.log flow/srf_part/eco.tcl

# At the top the ECO's result goes through a Vt recovery: SLVT cells with setup to spare
# take their LVT twins, which needs no new wire. One session chooses them on extracted
# wires, and a second makes the swaps on the ECO's database.
TOP_COMMON = $(wildcard flow/lib/*.tcl) flow/scad_srf/setup.tcl
TOP_SDC = $(wildcard constraints/scad_srf/*.sdc)

build/scad_srf/6_eco.stamp: FORCE | build/scad_srf/5_route.odb
	@$(call stamp,build/scad_srf/5_route.odb $(TOP_COMMON) flow/scad_srf/eco.tcl $(TOP_SDC),$(PNR))

build/scad_srf/6_eco.odb build/scad_srf/6_eco.def build/scad_srf/6_eco.v &: build/scad_srf/6_eco.stamp
	LEVEL=scad_srf BUILD=build/scad_srf $(PNR) -log build/scad_srf/6_eco.log flow/scad_srf/eco.tcl

build/scad_srf/6_final.stamp: FORCE | build/scad_srf/6_eco.odb
	@$(call stamp,build/scad_srf/6_eco.odb $(TOP_COMMON) flow/scad_srf/vt_swap.tcl $(TOP_SDC),$(PNR))

build/scad_srf/6_final.odb build/scad_srf/6_final.def build/scad_srf/6_final.v &: build/scad_srf/6_final.stamp
	PHASE=choose LEVEL=scad_srf BUILD=build/scad_srf $(PNR) -log build/scad_srf/6_vt_choose.log flow/scad_srf/vt_swap.tcl
	PHASE=apply LEVEL=scad_srf BUILD=build/scad_srf $(PNR) -log build/scad_srf/6_final.log flow/scad_srf/vt_swap.tcl

build/%/6_final.gds.stamp: FORCE | build/%/6_final.def
	@$(call stamp,build/$*/6_final.def scripts/stream_gds.py,$(KLAYOUT_PYTHON))

build/%/6_final.gds: build/%/6_final.gds.stamp
	$(KLAYOUT_PYTHON) scripts/stream_gds.py build/$*/6_final.def $@ > build/$*/6_final_gds.log 2>&1 \
		|| { tail -5 build/$*/6_final_gds.log; exit 1; }

# partition views for the top, one corner a session
PART_VIEW_FILES = $(addprefix build/srf_part/views/,srf_part.lef srf_part_ss.lib srf_part_tt.lib srf_part_ff.lib)

.PHONY: views
views: $(PART_VIEW_FILES)

build/srf_part/views.stamp: FORCE | build/srf_part/6_final.odb
	@$(call stamp,build/srf_part/6_final.odb $(wildcard flow/lib/*.tcl) flow/srf_part/setup.tcl \
		flow/srf_part/abstract.tcl $(wildcard constraints/srf_part/*.sdc) constraints/views/srf_part.sdc,$(PNR))

$(PART_VIEW_FILES) &: build/srf_part/views.stamp
	for corner in ss tt ff; do \
		CORNER=$$corner LEVEL=srf_part BUILD=build/srf_part $(PNR) -log build/srf_part/abstract_$$corner.log \
			flow/srf_part/abstract.tcl || exit 1; \
	done

# the top's views for hand-off, one corner a session
TOP_VIEW_FILES = $(addprefix build/scad_srf/views/,scad_srf.lef scad_srf_ss.lib scad_srf_tt.lib scad_srf_ff.lib)

build/scad_srf/views.stamp: FORCE | build/scad_srf/6_final.odb
	@$(call stamp,build/scad_srf/6_final.odb $(wildcard flow/lib/*.tcl) flow/scad_srf/abstract.tcl \
		$(PART_VIEW_FILES) $(wildcard constraints/scad_srf/*.sdc) constraints/views/scad_srf.sdc,$(PNR))

$(TOP_VIEW_FILES) &: build/scad_srf/views.stamp
	for corner in ss tt ff; do \
		CORNER=$$corner LEVEL=scad_srf BUILD=build/scad_srf $(PNR) -log build/scad_srf/abstract_$$corner.log \
			flow/scad_srf/abstract.tcl > /dev/null || { tail -5 build/scad_srf/abstract_$$corner.log; exit 1; }; \
	done

VIEW_FILES_srf_part = $(PART_VIEW_FILES)
VIEW_FILES_scad_srf = $(TOP_VIEW_FILES)

# the top's GDS, with the partition's own layout in place of its abstract
TOP_BLOCK_FILES = build/srf_part/views/srf_part.lef build/srf_part/6_final.gds

build/scad_srf/6_final.gds.stamp: FORCE | build/scad_srf/6_final.def build/srf_part/6_final.gds
	@$(call stamp,build/scad_srf/6_final.def scripts/stream_top_gds.py $(TOP_BLOCK_FILES),$(KLAYOUT_PYTHON))

build/scad_srf/6_final.gds: build/scad_srf/6_final.gds.stamp
	$(KLAYOUT_PYTHON) scripts/stream_top_gds.py build/scad_srf/6_final.def $@ --block $(TOP_BLOCK_FILES) \
		> build/scad_srf/6_final_gds.log 2>&1 || { tail -5 build/scad_srf/6_final_gds.log; exit 1; }

# hand-off views of each level: GDS, LEF, Liberty, netlist, parasitics, constraints by mode and scan chain order
HANDOFF ?= build/handoff
HANDOFF_PARTS = func shift capture bist protocol

# Each level's chain order, from its final database, which is no prerequisite so that the layout is
# never made from here. The top's chains run on through the partition's, from its chain file.
HANDOFF_PART_CHAINS = $(HANDOFF)/srf_part/srf_part_scan_chains.txt

define chain_rule
$(HANDOFF)/$(1)/chains.stamp: FORCE $(if $(filter scad_srf,$(1)),$(HANDOFF_PART_CHAINS))
	@$$(call stamp,build/$(1)/6_final.odb scripts/write_handoff.tcl \
		$(if $(filter scad_srf,$(1)),build/srf_part/views/srf_part.lef $(HANDOFF_PART_CHAINS)),$(PNR))

$(HANDOFF)/$(1)/$(1)_scan_chains.txt: $(HANDOFF)/$(1)/chains.stamp
	PART=chains LEVEL=$(1) BUILD=build/$(1) OUT=$(HANDOFF)/$(1) PART_CHAINS=$(HANDOFF_PART_CHAINS) \
		$(PNR) -log $(HANDOFF)/$(1)/write_chains.log scripts/write_handoff.tcl > /dev/null \
		|| { tail -5 $(HANDOFF)/$(1)/write_chains.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call chain_rule,$(level))))

.PHONY: handoff
handoff: $(LEVELS:%=handoff-%)

.SECONDEXPANSION:
handoff-%: build/%/6_final.gds spef $$(VIEW_FILES_$$*) $(HANDOFF)/$$*/$$*_scan_chains.txt
	@mkdir -p $(HANDOFF)/$*
	for part in $(HANDOFF_PARTS); do \
		PART=$$part LEVEL=$* BUILD=build/$* OUT=$(HANDOFF)/$* $(PNR) -log $(HANDOFF)/$*/write_$$part.log \
			scripts/write_handoff.tcl > /dev/null || exit 1; \
	done
	cp build/$*/6_final.gds $(HANDOFF)/$*/$*.gds
	cp build/$*/6_final.v $(HANDOFF)/$*/$*.v
	for corner in $(FLAT_CORNERS); do cp build/$*/6_final_$$corner.spef $(HANDOFF)/$*/$*_$$corner.spef || exit 1; done
	cp $(VIEW_FILES_$*) $(HANDOFF)/$*/
	ls $(HANDOFF)/$*
include ir.mk

# The full sign-off from a clean checkout. The partition is built first, with its views. Its
# sign-off then runs beside the top's layout, which needs only those views and its GDS, and the
# top's sign-off starts once the top's layout stands. The project's own checks (of what the command
# does not measure) wait for the partition's sign-off to end: with the three together, and the
# netlist enable check's two whole-netlist simulations, run r14 ran out of memory. The top's
# check of its levels is among the last that its run makes, and reads the partition's finished
# run. Each step logs to build/signoff/logs; every step runs, and the target fails if any failed.
SIGNOFF_JOBS ?= 12
SIGNOFF_JOBS_srf_part ?= 4
SIGNOFF_JOBS_scad_srf ?= 8
SIGNOFF_LOGS = build/signoff/logs
OWN_CHECKS = $(LEVELS:%=check-flow-%) $(LEVELS:%=check-floorplan-%) flat-timing $(LEVELS:%=scan-sim-%) \
	bist-sim xcheck ir-budget enable-check enable-check-mutants enable-check-netlists mutant-proofs
TOP_LAYOUT = build/scad_srf/6_final.gds $(TOP_VIEW_FILES)

.PHONY: signoff top-layout own-checks
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory build/srf_part/6_final.gds $(PART_VIEW_FILES) || { echo "make signoff: FAIL: partition layout"; exit 1; }
	@failed=""; \
	$(MAKE) --no-print-directory signoff-run-srf_part SIGNOFF_JOBS=$(SIGNOFF_JOBS_srf_part) \
		> $(SIGNOFF_LOGS)/signoff-run-srf_part.log 2>&1 & part=$$!; \
	if $(MAKE) --no-print-directory top-layout; then \
		$(MAKE) --no-print-directory signoff-run-scad_srf SIGNOFF_JOBS=$(SIGNOFF_JOBS_scad_srf) \
			> $(SIGNOFF_LOGS)/signoff-run-scad_srf.log 2>&1 & top=$$!; \
		wait $$part || failed="$$failed signoff-run-srf_part"; \
		$(MAKE) --no-print-directory own-checks THREADS=3 > $(SIGNOFF_LOGS)/own-checks.log 2>&1 \
			|| failed="$$failed own-checks"; \
		wait $$top || failed="$$failed signoff-run-scad_srf"; \
	else \
		failed="$$failed top-layout"; \
		wait $$part || failed="$$failed signoff-run-srf_part"; \
	fi; \
	for log in $(SIGNOFF_LOGS)/signoff-run-srf_part.log $(SIGNOFF_LOGS)/signoff-run-scad_srf.log $(SIGNOFF_LOGS)/own-checks.log; do \
		test -f $$log && grep -E '^SIGNOFF |^== |: (PASS|FAIL)' $$log; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff: PASS"

top-layout: $(TOP_LAYOUT)

own-checks:
	@failed=""; \
	for step in $(OWN_CHECKS); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "make own-checks: PASS"

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv; --release runs the release
# bars, which compare the figures with that record
SIGNOFF_FLAGS ?=
signoff-run-%:
	signoff run signoff/$*.toml --out build/signoff/$* -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
