# gate-level simulations of the final netlists
NETLIST_SIM = build/netlist_sim
PART_NETLIST ?= build/srf_part/6_final.v
TOP_NETLIST ?= build/scad_srf/6_final.v

.PHONY: scan-sim-srf_part scan-sim-scad_srf bist-sim place-netlist-scad_srf

# cell models from the typical Liberty of the three thresholds, fillers and taps from the LEF
CELL_LIBERTY = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
	INVBUF_$(vt)_TT_nldm_220122.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz AO_$(vt)_TT_nldm_211120.lib.gz \
	OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))
CELL_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_MODELS = $(NETLIST_SIM)/cell_models.v
MEMORY_MODELS = models/fakeram_256x128.v models/fakeram_256x64.v

$(CELL_MODELS): scripts/liberty_models.py $(CELL_LIBERTY) $(CELL_LEF)
	@mkdir -p $(@D)
	python3 scripts/liberty_models.py -o $@ $(CELL_LEF:%=--lef %) $(CELL_LIBERTY)

# the netlists are never made from here, because that would run the layout
need_netlist = test -s $(1) || { echo "$(2): FAIL, no netlist $(1)"; exit 1; }
scan_flops = $$(grep -cE '^ +SDFH' $(1))

# a simulation passes on exit code 0 with its pass line last
sim_failed = [ $$status -ne 0 ] || [ "$$(tail -1 $(1))" != "$(2)" ]

# The chain order comes from the hand-off chain file, which is written from the final database,
# and a probe of every flop and lockup latch in that order is written from it.
# SCAN_SWAP="CHAIN FIRST SECOND" swaps two flops of a chain in a copy of the file, which must fail.
HANDOFF ?= build/handoff
SCAN_CHAINS_srf_part = $(HANDOFF)/srf_part/srf_part_scan_chains.txt
SCAN_CHAINS_scad_srf = $(HANDOFF)/scad_srf/scad_srf_scan_chains.txt
SCAN_SWAP =
# more plusargs, such as +ungate_part=N, which must fail the check of the gated scan outputs
SCAN_SIM_ARGS =
scan_chain_file = $(if $(SCAN_SWAP),$(NETLIST_SIM)/$(1)_scan_chains_swapped.txt,$(SCAN_CHAINS_$(1)))
scan_probe = python3 scripts/scan_chain_probe.py --chains $(SCAN_CHAINS_$(1)) --scope $(1)_scan_tb.dut \
	--probe $(NETLIST_SIM)/scan_probe_$(1).sv $(if $(SCAN_SWAP),--swap $(SCAN_SWAP) --swapped $(call scan_chain_file,$(1)))

scan-sim-srf_part: $(CELL_MODELS) $(SCAN_CHAINS_srf_part)
	@$(call need_netlist,$(PART_NETLIST),$@)
	@$(call scan_probe,srf_part)
	@$(SIM) $(CELL_MODELS) $(MEMORY_MODELS) $(PART_NETLIST) $(NETLIST_SIM)/scan_probe_srf_part.sv tb/scan_shift_tb.sv \
		--timescale 1ns/1ps --top srf_part_scan_tb --seed 1 +part_flops=$(call scan_flops,$(PART_NETLIST)) \
		+chains=$(call scan_chain_file,srf_part) $(SCAN_SIM_ARGS) > $(NETLIST_SIM)/scan_srf_part.log 2>&1; status=$$?; \
		grep '^chain' $(NETLIST_SIM)/scan_srf_part.log; \
		if $(call sim_failed,$(NETLIST_SIM)/scan_srf_part.log,SCAN PASS); then \
			echo "$@: FAIL, exit $$status, see $(NETLIST_SIM)/scan_srf_part.log"; exit 1; fi; \
		echo "$@: PASS"

# the top with its six partitions, test mode from the TAP
scan-sim-scad_srf: $(CELL_MODELS) $(SCAN_CHAINS_scad_srf)
	@$(call need_netlist,$(TOP_NETLIST),$@)
	@$(call need_netlist,$(PART_NETLIST),$@)
	@$(call scan_probe,scad_srf)
	@$(SIM) $(CELL_MODELS) $(MEMORY_MODELS) $(TOP_NETLIST) $(PART_NETLIST) $(NETLIST_SIM)/scan_probe_scad_srf.sv \
		tb/scan_shift_tb.sv --timescale 1ns/1ps --top scad_srf_scan_tb --seed 1 \
		+part_flops=$(call scan_flops,$(PART_NETLIST)) +top_flops=$(call scan_flops,$(TOP_NETLIST)) \
		+chains=$(call scan_chain_file,scad_srf) $(SCAN_SIM_ARGS) > $(NETLIST_SIM)/scan_scad_srf.log 2>&1; status=$$?; \
		grep '^chain' $(NETLIST_SIM)/scan_scad_srf.log; \
		if $(call sim_failed,$(NETLIST_SIM)/scan_scad_srf.log,SCAN PASS); then \
			echo "$@: FAIL, exit $$status, see $(NETLIST_SIM)/scan_scad_srf.log"; exit 1; fi; \
		echo "$@: PASS"

# the testbench's BIST test on the netlists, clean and with the memories of one partition faulty;
# the fail bits are partitions 5 to 0
NETLIST_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/scad_srf.json"))["bench"]["files"]))')
BIST_RUNS = clean part3
BIST_FAULT_part3 = u_part3.
BIST_EXPECT_clean = 000000
BIST_EXPECT_part3 = 001000

bist-sim: $(BIST_RUNS:%=bist-sim-%)
	@echo "bist-sim: PASS"

bist-sim-%: $(CELL_MODELS)
	@$(call need_netlist,$(TOP_NETLIST),$@)
	@$(call need_netlist,$(PART_NETLIST),$@)
	@$(SIM) $(CELL_MODELS) $(MEMORY_MODELS) $(TOP_NETLIST) $(PART_NETLIST) $(NETLIST_BENCH_FILES) \
		--timescale 1ns/1ps --top scad_srf_tb --seed 1 +test=bist \
		$(if $(BIST_FAULT_$*),+srf_sram_fault=$(BIST_FAULT_$*)) +period_ns=0.689655 \
		> $(NETLIST_SIM)/bist_$*.log 2>&1; status=$$?; \
		grep -E '^(BIST|BENCH FAIL)' $(NETLIST_SIM)/bist_$*.log; \
		if $(call sim_failed,$(NETLIST_SIM)/bist_$*.log,BENCH PASS); then \
			echo "$@: FAIL, exit $$status, see $(NETLIST_SIM)/bist_$*.log"; exit 1; fi; \
		if ! grep -qx 'BIST STATUS done 111111 fail $(BIST_EXPECT_$*)' $(NETLIST_SIM)/bist_$*.log; then \
			echo "$@: FAIL, expected done 111111 fail $(BIST_EXPECT_$*)"; exit 1; fi; \
		echo "$@: PASS"

# a netlist of the top's placed database, for these simulations ahead of the final netlist
# (make scan-sim-scad_srf TOP_NETLIST=build/netlist_sim/scad_srf_place.v)
place-netlist-scad_srf:
	@mkdir -p $(NETLIST_SIM)
	@test -s build/scad_srf/3_place.odb || { echo "$@: FAIL, no build/scad_srf/3_place.odb"; exit 1; }
	cp build/scad_srf/3_place.odb $(NETLIST_SIM)/scad_srf_place.odb
	DATABASE=$(NETLIST_SIM)/scad_srf_place.odb NETLIST=$(NETLIST_SIM)/scad_srf_place.v \
		BLOCK_LEFS=build/srf_part/views/srf_part.lef \
		$(PNR) -log $(NETLIST_SIM)/scad_srf_place.log scripts/write_netlist.tcl
