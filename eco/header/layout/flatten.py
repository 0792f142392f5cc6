#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "layout"))
import netlist  # noqa: E402

# a register's name ends in the cell that synthesis mapped it from, which changes with its enable
KIND = re.compile(r"\$_[A-Z0-9_]+_$")


def base_name(name):
    return KIND.sub("", name)


def flatten(modules, top):
    """The top with every module instance in it opened, its cells and nets named INSTANCE.NAME as Yosys' flatten
    names them. Port nets of an instance take the net that the top connects."""
    cells = {}
    order = []
    for cell in modules[top].order:
        cell_type, pins = modules[top].cells[cell]
        if cell_type not in modules:
            cells[cell] = (cell_type, pins)
            order.append(cell)
            continue
        sub = modules[cell_type]
        outer = {}
        for port in sub.ports:
            bits = pins.get(port, [])
            for inner, bit in zip(sub.bits(port), bits):
                outer[inner] = bit

        def rename(bit):
            if bit[0] == "const":
                return bit
            if bit in outer:
                return outer[bit]
            return (f"{cell}.{netlist.bit_name(bit)}", None)

        for inner_cell in sub.order:
            inner_type, inner_pins = sub.cells[inner_cell]
            if inner_type in modules:
                sys.exit(f"flatten: {cell_type} holds the module instance {inner_cell}")
            name = f"{cell}.{inner_cell}"
            cells[name] = (inner_type, {pin: [rename(bit) for bit in bits] for pin, bits in inner_pins.items()})
            order.append(name)
    return cells, order


def match_registers(cells, order, frozen):
    """Registers take the frozen netlist's names where only the mapped cell kind differs, and an unnamed one takes
    the name of the frozen register that drives the same named net."""
    frozen_registers = {cell for cell, (cell_type, _) in frozen.cells.items() if netlist.is_register(cell_type)}
    by_base = {base_name(cell): cell for cell in frozen_registers}
    by_output = {}
    for cell in frozen_registers:
        for bit in frozen.cells[cell][1].get("Q", []):
            if not re.match(r"_\d+_$", bit[0].split(".")[-1]):
                by_output[bit] = cell
    names = {}
    used = set(cells)
    for cell in order:
        cell_type, pins = cells[cell]
        if not netlist.is_register(cell_type) or cell in frozen_registers:
            continue
        target = by_base.get(base_name(cell))
        if target is None and re.match(r"_\d+_$", base_name(cell).split(".")[-1]):
            target = by_output.get(pins["Q"][0])
        if target is not None and target not in used:
            names[cell] = target
            used.add(target)
    return names


def write(path, top, ports, directions, widths, cells, order, names):
    def escape(name):
        return name if re.match(r"[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name + " "

    def expression(bits):
        parts = []
        for name, index in bits:
            if name == "const":
                parts.append(f"1'b{index}")
            elif index is None:
                parts.append(escape(name))
            else:
                parts.append(f"{escape(name)}[{index}]")
        return parts[0] if len(parts) == 1 else "{ " + ", ".join(parts) + " }"

    nets = {}
    for cell in order:
        for bits in cells[cell][1].values():
            for bit in bits:
                if bit[0] != "const" and bit[0] not in widths:
                    nets[bit[0]] = None
    lines = [f"module {top}({', '.join(ports)});"]
    for port in ports:
        span = widths[port]
        lines.append(f"  {directions[port]} {f'[{span[0]}:{span[1]}] ' if span else ''}{port};")
    for wire, span in widths.items():
        if wire not in directions:
            lines.append(f"  wire {f'[{span[0]}:{span[1]}] ' if span else ''}{escape(wire)};")
    for net in nets:
        lines.append(f"  wire {escape(net)};")
    for cell in order:
        cell_type, pins = cells[cell]
        connections = ",\n".join(f"    .{pin}({expression(bits) if bits else ''})" for pin, bits in pins.items())
        lines.append(f"  {cell_type} {escape(names.get(cell, cell))} (\n{connections}\n  );")
    lines.append("endmodule")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def match_by_input(path, frozen, top, liberty, macros, names):
    """A register that synthesis named otherwise (one of two equal bits, a register that drives a port) takes the
    name of the frozen register left without a partner whose input computes the same, under random patterns
    where both netlists share the names of register outputs and ports."""
    from equivalent import Signatures, read_functions
    outputs = netlist.read_directions(liberty)
    blocks = {}
    for macro in macros:
        blocks.update(netlist.read_directions(macro))
    outputs.update(blocks)
    functions = read_functions(liberty)
    new = netlist.read(path)[top]
    old_values = Signatures(frozen, outputs, functions, set(blocks), 16384).values
    new_values = Signatures(new, outputs, functions, set(blocks), 16384).values
    spare = {}
    for cell, (cell_type, pins) in frozen.cells.items():
        if netlist.is_register(cell_type) and cell not in new.cells:
            key = (cell_type, KIND.search(cell).group(0) if KIND.search(cell) else "", old_values.get(pins["D"][0]))
            spare.setdefault(key, []).append(cell)
    renamed = {}
    for cell, (cell_type, pins) in new.cells.items():
        if not netlist.is_register(cell_type) or cell in frozen.cells:
            continue
        key = (cell_type, KIND.search(cell).group(0) if KIND.search(cell) else "", new_values.get(pins["D"][0]))
        if len(spare.get(key, [])) == 1:
            renamed[cell] = spare.pop(key)[0]
    inverse = {name: cell for cell, name in names.items()}
    for cell, target in renamed.items():
        names[inverse.get(cell, cell)] = target
    return len(renamed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synthesized")
    parser.add_argument("frozen")
    parser.add_argument("output")
    parser.add_argument("--top", default="drx_top")
    parser.add_argument("--liberty", help="cell functions, to pair registers by their inputs")
    parser.add_argument("--macro", action="append", default=[])
    arguments = parser.parse_args()

    modules = netlist.read(arguments.synthesized)
    frozen = netlist.read(arguments.frozen)[arguments.top]
    top = modules[arguments.top]
    cells, order = flatten(modules, arguments.top)
    names = match_registers(cells, order, frozen)
    write(arguments.output, arguments.top, top.ports, top.directions, top.widths, cells, order, names)
    netlist.read(arguments.output)
    paired = 0
    if arguments.liberty:
        paired = match_by_input(arguments.output, frozen, arguments.top, arguments.liberty, arguments.macro, names)
        write(arguments.output, arguments.top, top.ports, top.directions, top.widths, cells, order, names)
        netlist.read(arguments.output)
    registers = sum(1 for cell in order if netlist.is_register(cells[cell][0]))
    print(f"flatten: {len(order)} cells, {registers} registers, {len(names) - paired} registers take their frozen "
          f"names by name and {paired} by their inputs")


if __name__ == "__main__":
    main()
