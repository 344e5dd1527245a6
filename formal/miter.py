import json
import os
import sys

from pyosys import libyosys as ys

setup = json.load(open(os.environ["MITER_SETUP"]))
formal = os.path.dirname(os.path.abspath(__file__))
design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def name(text):
    return ys.IdString("\\" + text)


def module(text):
    found = design.module(name(text))
    if found is None:
        sys.exit("no module " + text)
    return found


def cells_named(mod, text):
    return [cell for cell in mod.cells_.values() if cell.name.str() == "\\" + text]


def port_directions(cell_type):
    box = design.module(cell_type)
    return {wire.name.str()[1:]: ("input" if wire.port_input else "output")
            for wire in box.wires_.values() if wire.port_input or wire.port_output}


# elaborate the partition with the mutated module and the cut units as black boxes
target = setup["module"]
mutant = target + "_mutant"
slang = "read_slang -j 1 --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 " + \
        " ".join("-I" + folder for folder in setup["include"])
sources = " ".join(setup["files"] + [os.path.join(formal, "clock_gate_cell.sv")])
cuts = " ".join("--blackboxed-module " + cut for cut in setup["cut"])

run("read_verilog -lib " + os.path.join(formal, "macros.v"))
run(f"{slang} --top {setup['top']} --blackboxed-module {target} {cuts} {sources}")
run(f"rename {setup['top']} part")
run(f"delete ={target}")
run(f"{slang} --top {target} --top {mutant} {cuts} {sources} {setup['mutated']}")
run("proc")
run("copy part gold")
run("copy part gate")
run("delete part")

# the mutated instance, and nothing else, takes the mutant
for side in ("gold", "gate"):
    found = cells_named(module(side), setup["instance"])
    if len(found) != 1 or found[0].type.str() != "\\" + target:
        sys.exit(f"instance {setup['instance']} of {target} not found in {side}")
    for parameter in list(found[0].parameters.keys()):
        found[0].unsetParam(parameter)
    if side == "gate":
        found[0].type = name(mutant)

run("flatten gold gate")
run("proc")
run("delete =" + target + " =" + mutant)
run("opt_clean")

# clock gates become enables, and no latch may remain
run("formalff -declockgate gold gate")
run("opt_clean")
run("select -assert-none " + " ".join(side + "/t:" + kind for side in ("gold", "gate")
                                     for kind in ("$dlatch", "$adlatch", "$dlatchsr")))
run("memory -nomap gold gate")
run("memory_map gold gate")

# Every macro and cut unit is compared at its pins: its inputs become outputs of
# both copies, and its outputs inputs that the copies share. The macro of the
# mutated instance, whose pins the mutant may change, is left to the pair model.
modelled = setup.get("memory")
pair_pins = {}
for side in ("gold", "gate"):
    mod = module(side)
    for cell in list(mod.cells_.values()):
        box = design.module(cell.type)
        if box is None or not box.get_blackbox_attribute():
            continue
        cell_name = cell.name.str()[1:]
        directions = port_directions(cell.type)
        prefix = "pair" if cell_name == modelled else cell_name
        if cell_name == modelled:
            pair_pins[side] = {pin: directions[pin] for pin in directions if pin != "clk"}
        for pin, direction in directions.items():
            signal = cell.getPort(name(pin))
            if pin == "clk":
                continue
            wire = mod.addWire(name(prefix + "." + pin), signal.size())
            if direction == "output":
                wire.port_input = True
                mod.connect(signal, ys.SigSpec(wire))
            else:
                wire.port_output = True
                mod.connect(ys.SigSpec(wire), signal)
        mod.remove(cell)
    mod.fixup_ports()
    if modelled and side not in pair_pins:
        sys.exit(f"macro {modelled} not found in {side}")

run("opt_clean -purge gold gate")

# miter: shared inputs, held test inputs, every output compared
if modelled:
    run("read_verilog -formal " + os.path.join(formal, "macro_pair.v"))
gold = module("gold")
gate = module("gate")
miter = design.addModule(name("miter"))
copies = {"gold": miter.addCell(name("gold"), name("gold")),
          "gate": miter.addCell(name("gate"), name("gate"))}
if modelled:
    pair = miter.addCell(name("pair"), name("macro_pair"))
    pair.setParam(name("WIDTH"), ys.Const(gold.wire(name("pair.rd_out")).width, 32))

held = setup["held"]
gold_outputs = ys.SigSpec()
gate_outputs = ys.SigSpec()
clock = None
for wire in list(gold.wires_.values()):
    if not (wire.port_input or wire.port_output):
        continue
    port = wire.name.str()[1:]
    twin = gate.wire(wire.name)
    if twin is None or twin.width != wire.width or twin.port_input != wire.port_input:
        sys.exit("port " + port + " differs between the copies")
    if port.startswith("pair."):
        pin = port[len("pair."):]
        for side in ("gold", "gate"):
            link = miter.addWire(name(side + "_pair." + pin), wire.width)
            copies[side].setPort(wire.name, ys.SigSpec(link))
            pair.setPort(name(side + "_" + {"rd_out": "rd", "addr_in": "addr", "we_in": "we",
                                             "wd_in": "wd", "ce_in": "ce"}[pin]), ys.SigSpec(link))
        continue
    if wire.port_input:
        if port in held:
            signal = ys.SigSpec(ys.Const(held[port], wire.width))
        else:
            outside = miter.addWire(wire.name, wire.width)
            outside.port_input = True
            signal = ys.SigSpec(outside)
            if port == setup["clock"]:
                clock = signal
        copies["gold"].setPort(wire.name, signal)
        copies["gate"].setPort(wire.name, signal)
    else:
        for side, collected in (("gold", gold_outputs), ("gate", gate_outputs)):
            link = miter.addWire(name(side + "_out." + port), wire.width)
            copies[side].setPort(wire.name, ys.SigSpec(link))
            collected.append(ys.SigSpec(link))
if modelled:
    pair.setPort(name("clk"), clock)

# cycle 0 loads the start state, and the reset is asserted in cycle 1
run("read_verilog " + os.path.join(formal, "first_cycle.v"))
loading = miter.addWire(name("loading"), 1)
resetting = miter.addWire(name("resetting"), 1)
counter = miter.addCell(name("first"), name("first_cycle"))
counter.setPort(name("clk"), clock)
counter.setPort(name("loading"), ys.SigSpec(loading))
counter.setPort(name("resetting"), ys.SigSpec(resetting))
later = miter.addWire(name("not_resetting"), 1)
miter.addNot(name("resetting_not"), ys.SigSpec(resetting), ys.SigSpec(later))
released = miter.addWire(name("reset_released"), 1)
miter.addNot(name("reset_not"), ys.SigSpec(miter.wire(name(setup["reset"]))), ys.SigSpec(released))
reset_ok = miter.addWire(name("reset_ok"), 1)
miter.addOr(name("reset_or"), ys.SigSpec(later), ys.SigSpec(released), ys.SigSpec(reset_ok))
miter.addAssume(name("reset_first"), ys.SigSpec(reset_ok), ys.SigSpec(ys.State.S1, 1))

same = miter.addWire(name("outputs_equal"), 1)
miter.addEq(name("outputs_eq"), gold_outputs, gate_outputs, ys.SigSpec(same))
miter.addAssert(name("outputs_match"), ys.SigSpec(same), ys.SigSpec(ys.State.S1, 1))
miter.fixup_ports()

run("setattr -set keep 1 miter/w:loading")
run("hierarchy -top miter")
run("proc")
run("flatten")
run("opt_clean")

run("opt_clean")
run("write_rtlil " + setup["output"])
