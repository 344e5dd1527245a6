import os
import sys

from pyosys import libyosys as ys

design = ys.Design()
path = os.environ["MITER_RTLIL"]


def run(command):
    ys.run_pass(command, design)


run("read_rtlil " + path)
run("hierarchy -top miter")
run("select -assert-none t:$adff t:$aldff t:$dffsr t:$adffe t:$aldffe t:$dffsre t:$sdff t:$sdffe t:$sdffce "
    "t:$dffe t:$dlatch t:$ff")

# Both copies start from one state. Every register is zero in cycle 0 and
# loads any value at its end, and a register of the mutant loads the value of
# its twin in the design, so that the twins stay alike where their logic is.
# Registers with an initial value of their own (the models) keep it.
top = design.top_module()
if top.wire(ys.IdString("\\loading")) is None:
    sys.exit("no loading signal in the miter")
loading = ys.SigSpec(top.wire(ys.IdString("\\loading")))
start_values = {}
paired = 0
differing = [name for name in os.environ.get("MITER_DIFFERING", "").split(",") if name]
first_bits = ys.SigSpec()
second_bits = ys.SigSpec()
for number, cell in enumerate(list(top.cells_.values())):
    if cell.type.str() != "$dff":
        continue
    q = cell.getPort(ys.IdString("\\Q"))
    d = cell.getPort(ys.IdString("\\D"))
    if any(bit.wire is not None and ys.IdString("\\init") in bit.wire.attributes for bit in q.bits()):
        continue
    fresh = top.Anyseq(ys.IdString(f"$start{number}"), q.size())
    value = ys.SigSpec()
    for index, bit in enumerate(q.bits()):
        text = bit.wire.name.str() if bit.wire is not None else ""
        key = None
        for side in ("\\gold.", "\\gate."):
            if text.startswith(side):
                key = (text[len(side):], bit.offset)
        if key is not None and key in start_values:
            twin, start = start_values.pop(key)
            value.append(ys.SigSpec(start, 1))
            paired += 1
            if key[0] not in differing:
                first_bits.append(ys.SigSpec(twin, 1))
                second_bits.append(ys.SigSpec(bit, 1))
        else:
            if key is not None:
                start_values[key] = (bit, fresh[index])
            value.append(ys.SigSpec(fresh[index], 1))
    loaded = top.addWire(ys.IdString(f"$loaded{number}"), q.size())
    top.addMux(ys.IdString(f"$load{number}"), d, value, loading, ys.SigSpec(loaded))
    cell.setPort(ys.IdString("\\D"), ys.SigSpec(loaded))
print(f"START {paired} register bits paired, {len(start_values)} left free", flush=True)


# The twins stay equal after cycle 0, which makes the proof inductive.
twins_equal = top.addWire(ys.IdString("\\twins_equal"), 1)
top.addEq(ys.IdString("$twins_eq"), first_bits, second_bits, ys.SigSpec(twins_equal))
loaded_once = top.addWire(ys.IdString("\\loaded_once"), 1)
top.addNot(ys.IdString("$loaded_not"), loading, ys.SigSpec(loaded_once))
top.addAssert(ys.IdString("\\twins_match"), ys.SigSpec(twins_equal), ys.SigSpec(loaded_once))
run("setundef -zero -init")



def attach(module_name, holds_name):
    top = design.module(ys.IdString("\\miter"))
    checker = top.addCell(ys.IdString("\\" + holds_name + "_cell"), ys.IdString("\\" + module_name))
    holds = top.addWire(ys.IdString("\\" + holds_name), 1)
    for wire in design.module(ys.IdString("\\" + module_name)).wires_.values():
        if not (wire.port_input or wire.port_output):
            continue
        port = wire.name.str()[1:]
        if port == "holds":
            checker.setPort(wire.name, ys.SigSpec(holds))
            continue
        signal = top.wire(ys.IdString("\\" + (port if port.startswith("pair.") else "gold." + port)))
        if signal is None or signal.width != wire.width:
            sys.exit("no signal " + port + " of width " + str(wire.width) + " in the miter")
        checker.setPort(wire.name, ys.SigSpec(signal))
    return top, ys.SigSpec(holds)


# An invariant of the design is proved on its own, then assumed by the miter,
# and checks of the miter are proved with it. All hold from the cycle after
# the reset on.
invariant = os.environ.get("MITER_INVARIANT")
checks = os.environ.get("MITER_CHECKS")
if invariant or checks:
    run("read_verilog " + os.path.join(os.path.dirname(os.path.abspath(__file__)), "invariants.v"))
    top = design.module(ys.IdString("\\miter"))
    settled = top.addWire(ys.IdString("\\settled"), 1)
    either = top.addWire(ys.IdString("\\starting"), 1)
    top.addOr(ys.IdString("$starting_or"), ys.SigSpec(top.wire(ys.IdString("\\loading"))),
              ys.SigSpec(top.wire(ys.IdString("\\resetting"))), ys.SigSpec(either))
    top.addNot(ys.IdString("$settled_not"), ys.SigSpec(either), ys.SigSpec(settled))
if invariant:
    top, holds = attach(invariant, "invariant_holds")
    top.addAssume(ys.IdString("\\invariant_assumed"), holds, ys.SigSpec(top.wire(ys.IdString("\\settled"))))
if checks:
    top, holds = attach(checks, "checks_hold")
    top.addAssert(ys.IdString("\\checks_match"), holds, ys.SigSpec(top.wire(ys.IdString("\\settled"))))
run("flatten")

# the pair model's contents stay alike
top = design.module(ys.IdString("\\miter"))
apart = top.wire(ys.IdString("\\pair.apart"))
if apart is not None:
    together = top.addWire(ys.IdString("\\pair_together"), 1)
    top.addNot(ys.IdString("$pair_not"), ys.SigSpec(apart), ys.SigSpec(together))
    top.addAssert(ys.IdString("\\pair_match"), ys.SigSpec(together), ys.SigSpec(ys.State.S1, 1))

run("opt_clean")
run("check -assert")
run("write_rtlil " + path)

# the outputs alone, to tell a difference at the outputs from one of the twins
top = design.module(ys.IdString("\\miter"))
for cell in list(top.cells_.values()):
    if cell.name.str() in ("\\twins_match", "\\checks_match"):
        top.remove(cell)
run("write_rtlil " + os.path.join(os.path.dirname(path), "outputs.il"))

if invariant:
    top = design.module(ys.IdString("\\miter"))
    for cell in list(top.cells_.values()):
        if cell.name.str() in ("\\outputs_match", "\\pair_match", "\\checks_match", "\\invariant_assumed"):
            top.remove(cell)
    top.addAssert(ys.IdString("\\invariant_proved"), ys.SigSpec(top.wire(ys.IdString("\\invariant_holds"))),
                  ys.SigSpec(top.wire(ys.IdString("\\settled"))))
    run("opt_clean")
    run("write_rtlil " + os.path.join(os.path.dirname(path), "invariant.il"))
