#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "layout"))
import netlist  # noqa: E402
import patch as patching  # noqa: E402


class Flat:
    """A netlist opened down to its leaf cells, named as the database names them, with one number for each net.
    Register and macro outputs and ports give their nets the names that two flat netlists share."""

    def __init__(self, path, top, outputs, kept=()):
        self.kept = kept         # names of the top's nets that keep them, as cut points that both netlists share
        self.modules = netlist.read(path)
        self.top = top
        self.outputs = outputs
        self.cells = {}      # database name: [type, {pin: [net]}]
        self.order = []
        self.names = {}      # net: name
        self.count = 0
        module = self.modules[top]
        self.ports = module.ports
        self.directions = module.directions
        self.widths = module.widths
        nets = {}
        for port in module.ports:
            for bit in module.bits(port):
                nets[bit] = self.net(netlist.bit_name(bit))
        self.port_nets = dict(nets)
        self.open([], top, nets)

    def net(self, name=None):
        self.count += 1
        if name is not None:
            self.names[self.count] = name
        return self.count

    def open(self, path, name, nets):
        module = self.modules[name]

        def net_of(bit):
            if bit[0] == "const":
                return bit
            if bit not in nets:
                kept = not path and netlist.bit_name(bit) in self.kept
                nets[bit] = self.net(netlist.bit_name(bit) if kept else None)
            return nets[bit]

        for cell in module.order:
            cell_type, pins = module.cells[cell]
            if cell_type in self.modules:
                sub = self.modules[cell_type]
                inner = {}
                for port in sub.ports:
                    for inner_bit, bit in zip(sub.bits(port), pins.get(port, [])):
                        inner[inner_bit] = net_of(bit)
                self.open(path + [cell], cell_type, inner)
                continue
            database = patching.database_name(path, cell)
            self.cells[database] = [cell_type, {pin: [net_of(bit) for bit in bits] for pin, bits in pins.items()}]
            self.order.append(database)

    def drivers(self):
        found = {}
        for cell, (cell_type, pins) in self.cells.items():
            for pin, nets in pins.items():
                if pin in self.outputs[cell_type]:
                    for index, net in enumerate(nets):
                        found[net] = (cell, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]")
        return found

    def loads(self):
        found = {}
        for cell, (cell_type, pins) in self.cells.items():
            for pin, nets in pins.items():
                if pin not in self.outputs[cell_type]:
                    for net in nets:
                        if not isinstance(net, tuple):
                            found.setdefault(net, []).append((cell, pin))
        return found

    def pin_net(self, cell, pin):
        cell_type, pins = self.cells[cell]
        if pin in pins:
            return pins[pin][0]
        base, _, index = pin.partition("[")
        nets = pins[base]
        return nets[len(nets) - 1 - int(index[:-1])]

    def set_pin(self, cell, pin, net):
        cell_type, pins = self.cells[cell]
        if pin in pins or "[" not in pin:
            pins[pin] = [net]
            return
        base, _, index = pin.partition("[")
        nets = pins[base]
        nets[len(nets) - 1 - int(index[:-1])] = net

    def write(self, path, macros):
        """Flat Verilog; a register's or macro's output net is named after its pin, so that two flat netlists of one
        design share those names."""
        drivers = self.drivers()
        names = {}
        for net, name in self.names.items():
            names[net] = name
        for net, (cell, pin) in drivers.items():
            cell_type = self.cells[cell][0]
            if netlist.is_register(cell_type) or netlist.is_clock_gate(cell_type) or cell_type in macros:
                if net not in self.port_nets.values():
                    names[net] = f"{cell.replace(chr(92), '')}.{pin}"

        def escape(name):
            return name if re.match(r"[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name + " "

        port_bits = {net: bit for bit, net in self.port_nets.items()}
        # nets and cells share a module's names in Verilog, so a numbered net whose name a cell takes (the tie
        # net _34784_ beside cell _34784_ in the top) takes a number beyond any net's or cell's, and stays
        # unnamed for the comparison, which pairs named nets only
        cell_names = {cell.replace(chr(92), '') for cell in self.cells}

        def anonymous(net):
            name = f"_{net}_"
            return f"_{net + 100000000}_" if name in cell_names else name

        def reference(net):
            if isinstance(net, tuple):
                return f"1'b{net[1]}"
            if net in port_bits and port_bits[net][1] is not None:
                return f"{port_bits[net][0]}[{port_bits[net][1]}]"
            return escape(names.get(net, anonymous(net)))

        used = set()
        for cell_type, pins in self.cells.values():
            for nets in pins.values():
                used.update(net for net in nets if not isinstance(net, tuple))
        lines = [f"module {self.top}({', '.join(self.ports)});"]
        for port in self.ports:
            span = self.widths[port]
            lines.append(f"  {self.directions[port]} {f'[{span[0]}:{span[1]}] ' if span else ''}{port};")
        for net in sorted(used):
            if net not in port_bits:
                lines.append(f"  wire {reference(net)};")
        for cell in self.order:
            if cell not in self.cells:
                continue
            cell_type, pins = self.cells[cell]
            connections = []
            for pin, nets in pins.items():
                if not nets:
                    connections.append(f"    .{pin}()")
                elif len(nets) == 1:
                    connections.append(f"    .{pin}({reference(nets[0])})")
                else:
                    connections.append(f"    .{pin}({{ {', '.join(reference(net) for net in nets)} }})")
            lines.append(f"  {cell_type} {escape(cell.replace(chr(92), ''))} (\n" + ",\n".join(connections) + "\n  );")
        lines.append("endmodule")
        with open(path, "w") as output:
            output.write("\n".join(lines) + "\n")


def apply(design, patch_path, macros):
    """The patch on the flat netlist, as the insertion stage makes it on the database: new cells and nets, the
    connections, new registers on the clock and reset of a register beside them, and dead gates swept back to
    registers, macros and ports. Returns the figures of the change."""
    drivers = design.drivers()
    new_nets = {}
    added = []
    registers = []
    touched = set()
    loosened = set()
    for line in open(patch_path):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "cell":
            name, master = fields[1], fields[2]
            # the netlist is the one before scan replacement
            if master.startswith("sg13g2_sdfrbp"):
                master = "sg13g2_" + master[len("sg13g2_s"):]
            design.cells[name] = [master, {}]
            design.order.append(name)
            added.append(name)
        elif kind == "net":
            new_nets[fields[1]] = design.net(fields[1].replace("\\", ""))
        elif kind == "pin":
            cell, pin, source = fields[1], fields[2], fields[3]
            if source == "new":
                net = new_nets[fields[4]]
            else:
                net = None
                for choice in fields[4:]:
                    name, pin_name = choice.split(" ")
                    if pin_name == "@port":
                        bits = [bit for bit in design.port_nets if netlist.bit_name(bit) == name]
                        net = design.port_nets[bits[0]]
                        break
                    if name in design.cells:
                        net = design.pin_net(name, pin_name)
                        break
                if net is None:
                    sys.exit(f"apply: no net for {cell} {pin}")
            if cell not in added:
                old = design.pin_net(cell, pin)
                if old == net:
                    continue
                loosened.add(old)
            design.set_pin(cell, pin, net)
            touched.add(net)
        elif kind == "register":
            name = fields[1]
            sibling = next(other for other in fields[2:] if other in design.cells)
            for pin in ("CLK", "RESET_B"):
                net = design.pin_net(sibling, pin)
                design.set_pin(name, pin, net)
                touched.add(net)
            registers.append(name)

    # dead gates, back to registers, macros and ports
    loads = design.loads()
    ports = set(design.port_nets.values())
    drivers = design.drivers()
    removed = []
    queue = list(loosened)
    while queue:
        net = queue.pop()
        if net in ports or loads.get(net) or net not in drivers:
            continue
        cell, _ = drivers[net]
        if cell not in design.cells:
            continue
        cell_type, pins = design.cells[cell]
        if netlist.is_register(cell_type) or netlist.is_clock_gate(cell_type) or cell_type in macros:
            continue
        if any(loads.get(other) or other in ports for pin, nets in pins.items() if pin in design.outputs[cell_type]
               for other in nets if other != net):
            continue
        for pin, nets in pins.items():
            if pin in design.outputs[cell_type]:
                continue
            for other in nets:
                if isinstance(other, tuple):
                    continue
                loads[other] = [load for load in loads.get(other, []) if load[0] != cell]
                loosened.add(other)
                queue.append(other)
        del design.cells[cell]
        del drivers[net]
        removed.append(cell)
    loosened = {net for net in loosened if net in drivers or net in ports}
    return {
        "cells_added": len(added),
        "registers_added": len(registers),
        "cells_removed": len(removed),
        "new_nets": len(new_nets),
        "existing_nets": len((touched | loosened) - set(new_nets.values())),
        "removed_names": removed,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("patch")
    parser.add_argument("output", help="the patched netlist, flat")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", nargs=2, metavar=("NETLIST", "FLAT"),
                        help="also writes NETLIST flat, named as the patched netlist, for the comparison")
    parser.add_argument("--figures", help="file for the figures of the change")
    parser.add_argument("--kept", help="changed.txt of the netlist step, whose nets proved equal keep their names")
    arguments = parser.parse_args()
    kept = set()
    if arguments.kept:
        for line in open(arguments.kept):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "same":
                kept.add(fields[2] if fields[3] == "-" else f"{fields[2]}[{fields[3]}]")

    outputs = {}
    for path in arguments.liberty:
        outputs.update(netlist.read_directions(path))
    macros = set()
    for path in arguments.macro:
        pins = netlist.read_directions(path)
        outputs.update(pins)
        macros.update(pins)

    design = Flat(arguments.frozen, arguments.top, outputs, kept)
    figures = apply(design, arguments.patch, macros)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    design.write(arguments.output, macros)
    if arguments.reference:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.reference[1])), exist_ok=True)
        Flat(arguments.reference[0], arguments.top, outputs, kept).write(arguments.reference[1], macros)

    text = "".join(f"{key} {value}\n" for key, value in figures.items() if key != "removed_names")
    print("apply: " + text.strip().replace("\n", ", "))
    if arguments.figures:
        with open(arguments.figures, "w") as output:
            output.write(text)
            output.writelines(f"removed {name}\n" for name in figures["removed_names"])


if __name__ == "__main__":
    main()
