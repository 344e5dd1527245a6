# hand-off views against the final netlist, database and routed timing
VIEWS_OUT = build/views_check
VIEWS_THREADS = 3
VIEWS_CORNERS = ss ff

VIEWS_LEF_srf_part = build/srf_part/views/srf_part.lef
VIEWS_LEF_scad_srf = build/scad_srf/views/scad_srf.lef
VIEWS_LIB_srf_part = build/srf_part/views/srf_part_CORNER.lib
VIEWS_LIB_scad_srf = build/scad_srf/views/scad_srf_CORNER.lib
VIEWS_PART_LEF = build/srf_part/views/srf_part.lef
VIEWS_PART_LIB = build/srf_part/views/srf_part_CORNER.lib

views_lib = $(subst CORNER,$(2),$(VIEWS_LIB_$(1)))
# the constraints that the views were written from, as the views session left them
views_sdc = build/$(1)/views/$(1)_views.sdc
views_inputs = $(VIEWS_LEF_$(1)) $(foreach corner,$(VIEWS_CORNERS),$(call views_lib,$(1),$(corner)) \
	build/$(1)/6_final_$(corner).spef) build/$(1)/6_final.odb build/$(1)/6_final.v $(call views_sdc,$(1))

.PHONY: check-views-srf_part check-views-scad_srf

# Nothing here is made from the layout: a missing input fails the check. The parasitics come from make spef.
check-views-srf_part check-views-scad_srf: check-views-%:
	@for file in $(call views_inputs,$*); do test -s $$file || { echo "views FAIL: no $$file"; exit 1; }; done
	@mkdir -p $(VIEWS_OUT)/$*
	@python3 scripts/compare_views.py sample --level $* --liberty $(call views_lib,$*,ss) --out $(VIEWS_OUT)/$*/arcs.tsv
	@LEVEL=$* OUT=$(VIEWS_OUT)/$* FIGURES=pins DATABASE=build/$*/6_final.odb PART_LEF=$(VIEWS_PART_LEF) \
		THREADS=$(VIEWS_THREADS) $(PNR) -log $(VIEWS_OUT)/$*/pins.log scripts/view_figures.tcl > /dev/null \
		|| { tail -5 $(VIEWS_OUT)/$*/pins.log; echo "views FAIL: pins of the database"; exit 1; }
	@for corner in $(VIEWS_CORNERS); do \
		LEVEL=$* OUT=$(VIEWS_OUT)/$* FIGURES=timing CORNER=$$corner NETLIST=build/$*/6_final.v \
			SPEF=build/$*/6_final_$$corner.spef SDC=$(call views_sdc,$*) ARCS=$(VIEWS_OUT)/$*/arcs.tsv \
			PART_LIB=$(subst CORNER,$$corner,$(VIEWS_PART_LIB)) THREADS=$(VIEWS_THREADS) \
			$(PNR) -log $(VIEWS_OUT)/$*/timing_$$corner.log scripts/view_figures.tcl > /dev/null \
			|| { tail -5 $(VIEWS_OUT)/$*/timing_$$corner.log; echo "views FAIL: routed timing at $$corner"; exit 1; }; \
	done
	@python3 scripts/compare_views.py compare --level $* --lef $(VIEWS_LEF_$*) --netlist build/$*/6_final.v \
		--pins $(VIEWS_OUT)/$*/pins.tsv \
		$(foreach corner,$(VIEWS_CORNERS),--liberty $(corner) $(call views_lib,$*,$(corner)) \
		--timing $(corner) $(VIEWS_OUT)/$*/timing_$(corner).tsv) \
		--report $(VIEWS_OUT)/$*/report.txt --pin-table $(VIEWS_OUT)/$*/pins.rst
