include = "signoff/srf_part.limits.toml"
design = "designs/srf_part.json"

[files]
synth = "build/srf_part/synth.v"
def = "build/srf_part/6_final.def"
gds = "build/srf_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srf_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srf_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/srf_part/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/srf_part/bist.sdc"]

# port budgets, derived in the specification from the top's relay registers
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "in_*", "out_*", "status_*", "bist_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.2069]
output_ns = [0.0, 0.2069]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each scan chain, ahead of scan_out, on the clock of the chain's last flop"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after placement"

# no macro_mw: at a full clock the Liberty view alone gives each macro 4.03 mW, which already reaches
# the 4.0 mW counted for a 256x128 and exceeds the 2.0 mW counted for a 256x64
[power]
mode = "func"

# a bank macro of the west column turned from MY to R0 in the placed DEF
[[fault]]
name = "turned_bank"
build = '''sed -i -E "0,/(fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) FN ;/s//\1 N ;/" build/srf_part/3_place.def'''
command = "make check-floorplan-srf_part"
says = "FAIL srf_part pairs"
needs = ["build/srf_part/synth.v", "build/srf_part/2_floorplan.def", "build/srf_part/3_place.def"]

# the project's own layout checks, each against a damaged copy of the final database
# two in five cells swapped to the SLVT flavour
[[fault]]
name = "slvt_cells"
build = "make -s -f scripts/faults/faults.mk slvt"
command = "make check-flow-srf_part"
says = "FAIL srf_part   slvt"
needs = ["build/srf_part/6_final.odb"]

# two hold buffers stacked in front of an address pin of three SRAMs
[[fault]]
name = "stacked_hold_buffers"
build = "make -s -f scripts/faults/faults.mk hold_buffers"
command = "make check-flow-srf_part"
says = "FAIL srf_part   hold_buffers"
needs = ["build/srf_part/6_final.odb"]

# the core outline cleared
[[fault]]
name = "no_core"
build = "make -s -f scripts/faults/faults.mk outline"
command = "make check-flow-srf_part"
says = "FAIL srf_part   outline"
needs = ["build/srf_part/6_final.odb"]

# every other scan flop mirrored through the die centre
[[fault]]
name = "scattered_scan_flops"
build = "make -s -f scripts/faults/faults.mk scan_wirelength"
command = "make check-flow-srf_part"
says = "FAIL srf_part   scan_wirelength"
needs = ["build/srf_part/6_final.odb"]

# the clock port cut from its tree
[[fault]]
name = "cut_clock_port"
build = "make -s -f scripts/faults/faults.mk clock_tree"
command = "make check-flow-srf_part"
says = "FAIL srf_part   clock_tree/func"
needs = ["build/srf_part/6_final.odb"]

# a clock-path slew limit in the functional constraints
[[fault]]
name = "clock_slew_limit"
patch = "scripts/faults/clock_slew_limit.patch"
command = "make check-flow-srf_part"
says = "FAIL srf_part   clock_slew"
needs = ["build/srf_part/6_final.odb"]

# one scan input of the routed partition cut
[[fault]]
name = "cut_scan_input"
build = '''sed -i '0,/\.SI([^)]*)/s//.SI()/' build/srf_part/6_final.v'''
command = "make scan-sim-srf_part"
says = "scan-sim-srf_part: FAIL"
needs = ["build/srf_part/6_final.v"]
