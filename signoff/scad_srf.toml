include = ["signoff/scad_srf.limits.toml", "signoff/scad_srf.power.toml"]
design = "designs/scad_srf.json"

[files]
synth = "build/scad_srf/synth.v"
def = "build/scad_srf/6_final.def"
gds = "build/scad_srf/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scad_srf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scad_srf/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/scad_srf/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/scad_srf/bist.sdc"]

# the bump feed points, committed from the floorplan stage's own file
[[rebuilt]]
committed = "signoff/scad_srf.power.toml"
built = "build/scad_srf/power_sources.toml"

[[macro]]
name = "srf_part"
lef = "build/srf_part/views/srf_part.lef"
gds = "build/srf_part/6_final.gds"
lib = { slow = "build/srf_part/views/srf_part_ss.lib", typical = "build/srf_part/views/srf_part_tt.lib", fast = "build/srf_part/views/srf_part_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the registers hold no bits there: CTRL has bit 0 and ERROR bits 5:0, 8 and 9, and a transfer is taken on ahb_htrans[1] alone, as NONSEQ and SEQ are served alike"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "every AHB-Lite transfer completes in its data phase without wait states and with an OKAY response"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches in the scan chains where a chain passes from one clock tree to the next, on the clock of the flop before"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after placement"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "outside pin into the two-flop reset synchronizer, which asserts and releases on core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizer, and the tester drives core_rst_n against tck"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP asynchronously; the release is bounded by set_max_delay and the TAP leaves Test-Logic-Reset only on tms"

# hclk and core_clk handshakes
[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_ahb_regs.u_to_core.meta*"]
reason = "bus reset into the core side of the handshake"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "AHB-Lite's HRESETn is asserted and released on hclk and timed with the bus input budget, so the hclk registers take it as a synchronous reset; the SDC bounds only its way into the core synchronizer, which makes it asynchronous for this check"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request*"]
reason = "toggle request into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.core_link_up*", "u_ahb_regs.acknowledge*"]
reason = "core reset state and toggle acknowledge into the hclk side"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.sent_enable*"]
reason = "control word, held until the synchronized request is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.phase_snapshot*", "u_ahb_regs.patches_snapshot*", "u_ahb_regs.samples_snapshot*", "u_ahb_regs.error_snapshot*"]
reason = "status words, held from the acknowledge until the next synchronized request"

# tck and core_clk
# BIST select reaches the core through a two-flop synchronizer, but every mode holds it by case analysis
# (0 in func, 1 in bist, and one clock in the scan modes), so it is a crossing of no mode and has no entry
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.done_status*", "u_bist_ctrl.fail_status*"]
reason = "BIST done and fail into the TAP's STATUS register; done rises a cycle after fail"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode*"]
reason = "set by the SCAN instruction, which changes only while the tester holds the functional clocks"

# whole bursts of both frame kinds with the upstream's rotation rule; 1,579 at LANES = 4
[[goal]]
figure = "bench_burst_msps"
min = 1500.0

# the project's own checks of the final netlists
# scan inputs of the first and last scan flops of the top swapped
[[fault]]
name = "swapped_scan_inputs"
build = '''awk 'NR == FNR { if (match($0, /\.SI\([^)]*\)/)) { count++; net[count] = substr($0, RSTART, RLENGTH) } next } /\.SI\(/ { seen++; if (seen == 1) sub(/\.SI\([^)]*\)/, net[count]); else if (seen == count) sub(/\.SI\([^)]*\)/, net[1]) } 1' build/scad_srf/6_final.v build/scad_srf/6_final.v > build/scad_srf/6_final.swapped && mv build/scad_srf/6_final.swapped build/scad_srf/6_final.v'''
command = "make scan-sim-scad_srf"
says = "scan-sim-scad_srf: FAIL"
needs = ["build/scad_srf/6_final.v", "build/srf_part/6_final.v"]

# BIST done and fail outputs of the partition swapped at their port buffers
[[fault]]
name = "swapped_bist_outputs"
build = '''sed -i -e 's/\.Y(bist_fail))/.Y(bist_swap))/' -e 's/\.Y(bist_done))/.Y(bist_fail))/' -e 's/\.Y(bist_swap))/.Y(bist_done))/' build/srf_part/6_final.v'''
command = "make bist-sim"
says = "bist-sim-clean: FAIL"
needs = ["build/scad_srf/6_final.v", "build/srf_part/6_final.v"]

# one output of a partition cut in the top's netlist, for flat timing
[[fault]]
name = "flat_cut_partition_output"
build = '''sed -i '/srf_part u_part0 /,/;/s/\.out_valid([^)]*)/.out_valid()/' build/scad_srf/6_final.v'''
command = "make flat-timing FLAT_MODES=func FLAT_CORNERS=ss"
says = "the parasitics disagree with the netlists"
needs = ["build/srf_part/6_final.odb", "build/srf_part/6_final.v", "build/srf_part/views/srf_part.lef", "build/scad_srf/6_final.odb", "build/scad_srf/6_final.v"]
