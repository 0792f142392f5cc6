#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "layout"))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("reference")
    parser.add_argument("liberty")
    parser.add_argument("work")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[])
    arguments = parser.parse_args()

    outputs = netlist.read_directions(arguments.liberty)
    macros = {}
    for path in arguments.macro:
        macros.update(netlist.read_directions(path))
    outputs.update(macros)
    old = netlist.read(arguments.patched)[arguments.top]
    new = netlist.read(arguments.reference)[arguments.top]
    named = sorted(netlist.named_nets(old, outputs, macros) & netlist.named_nets(new, outputs, macros))
    gold_inputs, gold_outputs, gold_cells, gold_wires = netlist.combinational(old, outputs, "gold_", named, macros)
    gate_inputs, gate_outputs, gate_cells, gate_wires = netlist.combinational(new, outputs, "gate_", named, macros)
    inputs = list(dict.fromkeys(gold_inputs + gate_inputs))
    # a frozen register that the new netlist lacks stays in the patched one, with nothing to compare it to
    kept = [port.strip() for port in gold_outputs if port not in gate_outputs]
    missing = [port.strip() for port in gate_outputs if port not in gold_outputs]
    common = [port for port in gate_outputs if port in gold_outputs]
    os.makedirs(arguments.work, exist_ok=True)

    # both sides get the same ports in the same order, so that the AIGs pair up by position
    for side, ports, cells, wires in (("gold", gold_outputs, gold_cells, gold_wires),
                                      ("gate", gate_outputs, gate_cells, gate_wires)):
        path = f"{arguments.work}/{side}.v"
        with open(path, "w") as output:
            output.write(netlist.write_combinational(side, inputs, {port: ports[port] for port in common}, cells,
                                                     wires))
        script = f"""read_liberty -ignore_miss_func {arguments.liberty}
read_verilog {path}
hierarchy -top {side}
flatten -wb
delete t:$scopeinfo
techmap
opt_clean
aigmap
write_aiger -map {arguments.work}/{side}.map {arguments.work}/{side}.aig
"""
        with open(f"{arguments.work}/{side}.ys", "w") as output:
            output.write(script)
        subprocess.run(["yosys", "-q", "-l", f"{arguments.work}/{side}.log", f"{arguments.work}/{side}.ys"],
                       check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    maps = [open(f"{arguments.work}/{side}.map").read().split("\n") for side in ("gold", "gate")]
    if maps[0] != maps[1]:
        sys.exit("prove: the two sides' ports differ in order")

    # ABC's equivalence checker sweeps equal nodes before SAT, which plain SAT on the combiner's sums does not
    result = subprocess.run(["yosys-abc", "-c", f"&r {arguments.work}/gold.aig; &cec -v {arguments.work}/gate.aig"],
                            capture_output=True, text=True)
    with open(f"{arguments.work}/cec.log", "w") as output:
        output.write(result.stdout + result.stderr)
    names = {}
    for line in maps[0]:
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "output":
            names[int(fields[1])] = fields[-1]
    # ABC names the first output that it disproves, by its place
    differing = sorted({names.get(int(index), index) for index in re.findall(r"zero-based number (\d+)", result.stdout)})
    equivalent = "Networks are equivalent" in result.stdout
    print(f"prove: {len(common)} inputs, outputs and nets compared by ABC, "
          f"{'all equal' if equivalent and not missing else 'not all equal'}; {len(kept)} inputs of frozen registers "
          f"that the new netlist lacks")
    for name in missing:
        print(f"prove: {name} is on one side only")
    for name in differing:
        print(f"differs\t{name}")
    sys.exit(0 if equivalent and not missing else 1)


if __name__ == "__main__":
    main()
