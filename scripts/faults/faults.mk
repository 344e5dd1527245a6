include tools/tools.mk

LEVEL = srf_part
DATABASE = build/$(LEVEL)/6_final.odb
FAULTS = slvt hold_buffers outline scan_wirelength clock_tree

.PHONY: $(FAULTS)

# Each one writes over the database it reads, so it is run on a copy of the build.
$(FAULTS):
	LEVEL=$(LEVEL) BUILD=$(patsubst %/,%,$(dir $(DATABASE))) DATABASE=$(DATABASE) \
		$(PNR) -log $(dir $(DATABASE))fault_$@.log scripts/faults/$@.tcl
