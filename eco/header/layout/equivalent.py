#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "layout"))
import netlist  # noqa: E402


def read_functions(liberty):
    """Each cell's output functions, as Python expressions over its input pins."""
    functions = {}
    cell = None
    pin = None
    for line in open(liberty):
        stripped = line.strip()
        found = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
        if found:
            cell = found.group(1)
            functions[cell] = {}
            continue
        found = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'function\s*:\s*"([^"]*)"', stripped)
        if found and cell and pin:
            text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[cell][pin] = compile(text, f"{cell}.{pin}", "eval")
    return functions


class Signatures:
    """Values of every net under random patterns at the register, macro and port boundary, whose nets are named
    as cones.py names them, so that two netlists of one design get the same patterns there."""

    def __init__(self, module, outputs, functions, macros, patterns):
        self.module = module
        self.mask = (1 << patterns) - 1
        self.patterns = patterns
        self.values = {}
        drivers = {}
        for cell, (cell_type, pins) in module.cells.items():
            sequential = netlist.is_register(cell_type) or netlist.is_clock_gate(cell_type) or cell_type in macros
            for pin, bits in pins.items():
                if pin not in outputs[cell_type]:
                    continue
                for bit in bits:
                    if sequential:
                        if re.match(r"_\d+_$", re.split(r"[./]", bit[0])[-1]) and len(bits) == 1:
                            self.values[bit] = self.pattern(f"q.{cell}")
                        else:
                            self.values[bit] = self.pattern("q." + netlist.bit_name(bit))
                    else:
                        drivers[bit] = (cell, pin)
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    self.values[bit] = self.pattern("in." + netlist.bit_name(bit))
        self.drivers = drivers
        self.functions = functions
        sys.setrecursionlimit(max(10000, 4 * len(module.cells)))
        for bit in drivers:
            self.value(bit)

    def pattern(self, name):
        return random.Random(name).getrandbits(self.patterns)

    def value(self, bit):
        if bit[0] == "const":
            return self.mask if bit[1] else 0
        if bit in self.values:
            return self.values[bit]
        if bit not in self.drivers:
            self.values[bit] = self.pattern("open." + netlist.bit_name(bit))
            return self.values[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            cell, pin = self.drivers[top]
            cell_type, pins = self.module.cells[cell]
            waiting = [inputs[0] for name, inputs in pins.items()
                       if name != pin and inputs and inputs[0] not in self.values and inputs[0][0] != "const"
                       and inputs[0] in self.drivers]
            if waiting:
                stack.extend(waiting)
                continue
            environment = {}
            for name, inputs in pins.items():
                if name == pin or not inputs:
                    continue
                source = inputs[0]
                if source[0] == "const":
                    environment[name] = self.mask if source[1] else 0
                elif source in self.values:
                    environment[name] = self.values[source]
                else:
                    environment[name] = self.pattern("open." + netlist.bit_name(source))
            self.values[top] = eval(self.functions[cell_type][pin], {}, environment) & self.mask
            stack.pop()
        return self.values[bit]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--changed", nargs=2, metavar=("IN", "OUT"),
                        help="changed.txt of the SAT step, written again with the registers whose inputs the patterns "
                             "find changed added")
    arguments = parser.parse_args()

    outputs = netlist.read_directions(arguments.liberty)
    macros = set()
    for path in arguments.macro:
        pins = netlist.read_directions(path)
        outputs.update(pins)
        macros.update(pins)
    functions = read_functions(arguments.liberty)
    old = netlist.read(arguments.frozen)[arguments.top]
    new = netlist.read(arguments.eco)[arguments.top]
    old_values = Signatures(old, outputs, functions, macros, arguments.patterns)
    new_values = Signatures(new, outputs, functions, macros, arguments.patterns)

    # a net that is seldom 0 or 1 under the patterns could match another by chance, so it is left out
    least = 16
    table = {}
    for bit in old_values.drivers:
        value = old_values.values[bit]
        ones = bin(value).count("1")
        if least <= ones <= arguments.patterns - least and value not in table:
            table[value] = bit
    found = 0
    with open(arguments.output, "w") as output:
        for bit in new_values.drivers:
            match = table.get(new_values.values[bit])
            if match is None:
                continue
            fields = [bit[0], "-" if bit[1] is None else bit[1], match[0], "-" if match[1] is None else match[1]]
            output.write("\t".join(str(field) for field in fields) + "\n")
            found += 1
    print(f"equivalent: {found} of {len(new_values.drivers)} nets of the new netlist match a frozen net under "
          f"{arguments.patterns} patterns")

    # the SAT step proves each input with the named nets' frozen values standing for both sides, so a register
    # behind a named net that changed can pass it; the patterns catch those whose change is not rare
    if arguments.changed:
        lines = open(arguments.changed[0]).read().splitlines()
        listed = {line.split("\t")[2] for line in lines if line.startswith("input\t")}
        added = 0
        for cell, (cell_type, pins) in new.cells.items():
            if not netlist.is_register(cell_type) or cell not in old.cells or f"D.{cell}" in listed:
                continue
            if old_values.value(old.cells[cell][1]["D"][0]) != new_values.value(pins["D"][0]):
                lines.append(f"input\t{arguments.top}\tD.{cell}")
                added += 1
        with open(arguments.changed[1], "w") as output:
            output.write("\n".join(lines) + "\n")
        print(f"equivalent: {added} more registers whose inputs the patterns find changed")


if __name__ == "__main__":
    main()
