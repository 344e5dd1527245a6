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
