#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

# release 1.0's partition ECO
PATCHED = {"drx_aa_detect$drx_rx.u_aa_detect", "drx_rx_regs$drx_rx.u_regs"}
TOP = "drx_rx"


def database_name(path, cell):
    """OpenROAD's flat name: instances joined by '/', with brackets of escaped names escaped."""
    return "/".join(part.replace("[", "\\[").replace("]", "\\]") for part in path + [cell])


def is_buffer(cell_type):
    return re.match(r"sg13g2_buf_\d+$", cell_type) is not None


class Design:
    def __init__(self, path, outputs, top=TOP):
        self.modules = netlist.read(path)
        self.top = top
        self.outputs = outputs
        self.drivers = {}
        for name, module in self.modules.items():
            drivers = {}
            for cell, (cell_type, pins) in module.cells.items():
                if cell_type in self.modules:
                    sub = self.modules[cell_type]
                    for pin, bits in pins.items():
                        if sub.directions.get(pin) == "output":
                            for bit, inner in zip(bits, sub.bits(pin)):
                                drivers[bit] = ("module", cell, inner)
                    continue
                for pin, bits in pins.items():
                    if pin in outputs[cell_type]:
                        for index, bit in enumerate(bits):
                            drivers[bit] = ("cell", cell, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]")
            self.drivers[name] = drivers

    def module_at(self, path):
        module = self.top
        for instance in path:
            module = self.modules[module].cells[instance][0]
        return module

    def parent_bit(self, path, bit):
        parent = self.module_at(path[:-1])
        cell_type, pins = self.modules[parent].cells[path[-1]]
        port_bits = self.modules[cell_type].bits(bit[0])
        return pins[bit[0]][port_bits.index(bit)]


class Patch:
    def __init__(self, old, new, same, patched=PATCHED, macros=()):
        self.old = old
        self.new = new
        self.patched = patched
        self.macros = macros      # cell types of macros and hardened blocks, which stay as they are
        self.equivalent = {}      # (path, bit) of the new netlist: a frozen net with the same function
        self.same = same          # (path, bit) proved equal in both netlists
        self.cells = {}           # database name: master
        self.pins = []            # (database instance, pin, reference)
        self.nets = {}            # (path, bit): new net name
        self.queue = []
        self.new_registers = []
        self.siblings = {}

    def existing(self, design, path, bit):
        """Database pins that drive the net, first choice first: a buffer that the floorplan removed is passed."""
        module = design.module_at(path)
        if bit[0] == "const":
            sys.exit(f"patch: constant {bit} in {'/'.join(path)}")
        driver = design.drivers[module].get(bit)
        if driver is None:
            if not path:
                return [("port", netlist.bit_name(bit))]
            return self.existing(design, path[:-1], design.parent_bit(path, bit))
        kind, cell, pin = driver
        if kind == "module":
            return self.existing(design, path + [cell], pin)
        cell_type, pins = design.modules[module].cells[cell]
        choices = [("pin", database_name(path, cell), pin)]
        if is_buffer(cell_type):
            choices += self.existing(design, path, pins["A"][0])
        return choices

    def loads(self, design, path, bit, skip):
        """Database pins that a net feeds, other than those of the instance skip, through synthesis' buffers, down
        into modules and up through their outputs."""
        module = design.module_at(path)
        found = []
        for cell, (cell_type, pins) in design.modules[module].cells.items():
            if path + [cell] == skip:
                continue
            for pin, bits in pins.items():
                if bit not in bits:
                    continue
                if cell_type in design.modules:
                    sub = design.modules[cell_type]
                    if sub.directions.get(pin) == "input":
                        found += self.loads(design, path + [cell], sub.bits(pin)[bits.index(bit)], skip)
                elif pin not in design.outputs[cell_type]:
                    if is_buffer(cell_type):
                        found += self.loads(design, path, pins["X"][0], skip)
                    else:
                        found.append((database_name(path, cell), pin))
        if path and design.modules[module].directions.get(bit[0]) == "output":
            found += self.loads(design, path[:-1], design.parent_bit(path, bit), skip)
        return found

    def move_output(self, path, bit):
        """Loads of a patched module's output whose driver changed move to the new driver."""
        if self.old.modules[self.old.module_at(path)].directions.get(bit[0]) != "output":
            return 0
        now = self.resolve(path, bit)
        was = self.existing(self.old, path, bit)
        if now[0] == "old" and now[1][0] == was[0]:
            return 0
        loads = self.loads(self.old, path[:-1], self.old.parent_bit(path, bit), path)
        for instance, pin in loads:
            self.pins.append((instance, pin, now))
        return len(loads)

    def connect(self, path, cell, pin, bit):
        """An existing cell's input takes the net that the new netlist gives it."""
        self.pins.append((database_name(path, cell), pin, self.resolve(path, bit)))

    def resolve(self, path, bit):
        """A reference to the net in the ECO netlist: existing database pins, or a net that the patch makes."""
        design = self.new
        module = design.module_at(path)
        patched = module in self.patched
        if patched and (tuple(path), bit) in self.same:
            return ("old", self.existing(self.old, path, bit))
        if patched and (tuple(path), bit) in self.equivalent:
            return ("old", self.existing(self.old, path, self.equivalent[(tuple(path), bit)]))
        if bit[0] == "const":
            sys.exit(f"patch: constant in {'/'.join(path)}")
        driver = design.drivers[module].get(bit)
        if driver is None:
            if not path:
                return ("old", [("port", netlist.bit_name(bit))])
            return self.resolve(path[:-1], design.parent_bit(path, bit))
        kind, cell, pin = driver
        if kind == "module":
            return self.resolve(path + [cell], pin)
        cell_type, pins = design.modules[module].cells[cell]
        if cell_type in self.macros:
            return ("old", [("pin", database_name(path, cell), pin)])
        if not patched:
            choices = [("pin", database_name(path, cell), pin)]
            if is_buffer(cell_type):
                choices += self.existing(design, path, pins["A"][0])
            return ("old", choices)
        if is_buffer(cell_type):
            return self.resolve(path, pins["A"][0])
        if netlist.is_register(cell_type) or netlist.is_clock_gate(cell_type):
            old_module = self.old.modules[self.old.module_at(path)]
            if cell in old_module.cells and old_module.cells[cell][0] == cell_type:
                return ("old", [("pin", database_name(path, cell), pin)])
        key = (tuple(path), bit)
        if key not in self.nets:
            self.nets[key] = f"{database_name(path, '')}eco_net_{len(self.nets)}"
            self.schedule(path, cell)
        return ("new", self.nets[key])

    def schedule(self, path, cell):
        name = database_name(path, cell if self.is_register(path, cell) else "eco_" + cell)
        if name not in self.cells:
            self.cells[name] = None
            self.queue.append((path, cell, name))

    def is_register(self, path, cell):
        cell_type = self.new.modules[self.new.module_at(path)].cells[cell][0]
        return netlist.is_register(cell_type) or netlist.is_clock_gate(cell_type)

    def build(self):
        while self.queue:
            path, cell, name = self.queue.pop()
            module = self.new.modules[self.new.module_at(path)]
            cell_type, pins = module.cells[cell]
            master = cell_type
            if netlist.is_register(cell_type):
                if not re.match(r"sg13g2_dfrbpq?_\d$", cell_type):
                    sys.exit(f"patch: no scan twin for {cell_type}")
                master = "sg13g2_s" + cell_type[len("sg13g2_"):]
                self.new_registers.append(name)
                self.siblings[name] = self.find_siblings(path, module, cell)
            elif netlist.is_clock_gate(cell_type):
                sys.exit(f"patch: new clock gate {name}, which the stage does not place in the clock tree")
            self.cells[name] = master
            for pin, bits in sorted(pins.items()):
                if pin in self.new.outputs[cell_type]:
                    for bit in bits:
                        key = (tuple(path), bit)
                        if key not in self.nets:
                            self.nets[key] = f"{database_name(path, '')}eco_net_{len(self.nets)}"
                        self.pins.append((name, pin, ("new", self.nets[key])))
                    continue
                if netlist.is_register(cell_type) and pin in ("CLK", "RESET_B"):
                    continue
                self.pins.append((name, pin, self.resolve(path, bits[0])))

    def find_siblings(self, path, module, cell):
        """Existing registers of the module on the same clock and reset, whose leaf nets a new register joins."""
        pins = module.cells[cell][1]
        old_module = self.old.modules[self.old.module_at(path)]
        found = []
        for other, (other_type, other_pins) in module.cells.items():
            if not netlist.is_register(other_type) or other not in old_module.cells:
                continue
            if other_pins.get("CLK") == pins["CLK"] and other_pins.get("RESET_B") == pins["RESET_B"]:
                found.append(database_name(path, other))
        if not found:
            sys.exit(f"patch: no register beside {cell} on its clock and reset")
        return found


def write_reference(reference):
    kind, value = reference
    if kind == "new":
        return ["new", value]
    return ["old"] + [f"{choice[1]} {choice[2]}" if choice[0] == "pin" else f"{choice[1]} @port" for choice in value]


def arguments_parser():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("changed")
    parser.add_argument("output")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file, or Verilog file of a hardened block's ports")
    parser.add_argument("--macro", action="append", default=[],
                        help="Liberty or Verilog file of macros and hardened blocks that a cone may reach")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--module", action="append",
                        help="a patched module; the top itself where its netlist is flat")
    parser.add_argument("--equivalent",
                        help="nets of a flat top that a frozen net computes: new name, index, frozen name, index")
    return parser


def make(arguments, factory=None):
    """The patch of arguments.changed, written to arguments.output, by a Patch or a class derived from it."""
    patched = set(arguments.module) if arguments.module else PATCHED
    top = arguments.top

    outputs = {}
    for path in arguments.liberty:
        outputs.update(netlist.read_directions(path))
    macros = set()
    for path in arguments.macro:
        pins = netlist.read_directions(path)
        outputs.update(pins)
        macros.update(pins)
    old = Design(arguments.frozen, outputs, top)
    new = Design(arguments.eco, outputs, top)
    instances = {cell: cell_type for cell, (cell_type, _) in new.modules[top].cells.items() if cell_type in patched}
    if top in patched:
        instances[top] = top

    def path_of(instance):
        return [] if instance == top else [instance]

    same = set()
    changed = []
    outputs_changed = []
    removed = []
    for line in open(arguments.changed):
        fields = line.rstrip("\n").split("\t")
        if fields == [""]:
            continue
        kind, instance, name = fields[:3]
        if instance not in instances:
            sys.exit(f"patch: unknown instance {instance}")
        if kind == "same":
            same.add((tuple(path_of(instance)), (name, None if fields[3] == "-" else int(fields[3]))))
        elif kind == "input":
            changed.append((instance, name))
        elif kind == "output":
            outputs_changed.append((instance, name))
        elif kind == "removed":
            removed.append(database_name(path_of(instance), name))

    patch = (factory or Patch)(old, new, same, patched, macros)
    if arguments.equivalent:
        for line in open(arguments.equivalent):
            fields = line.rstrip("\n").split("\t")
            bits = [(fields[index], None if fields[index + 1] == "-" else int(fields[index + 1])) for index in (0, 2)]
            patch.equivalent[((), bits[0])] = bits[1]
    for instance, name in changed:
        pin, cell = name.split(".", 1)
        path = path_of(instance)
        module = new.modules[instances[instance]]
        old_module = old.modules[instances[instance]]
        cell_type, pins = module.cells[cell]
        if not (netlist.is_register(cell_type) or netlist.is_clock_gate(cell_type)):
            # an input of a macro or a hardened block, one bit of a bus named as the database names it
            base, _, index = pin.partition("[")
            bits = pins[base]
            bit = bits[len(bits) - 1 - int(index[:-1])] if index else bits[0]
            patch.connect(path, cell, pin, bit)
            continue
        if cell in old_module.cells:
            patch.connect(path, cell, pin, module.cells[cell][1][pin][0])
        else:
            patch.schedule(path, cell)
    moved = 0
    for instance, name in outputs_changed:
        path = path_of(instance)
        if not path:
            continue
        base, _, index = name.partition("[")
        module = new.modules[instances[instance]]
        bits = module.bits(base)
        moved += patch.move_output(path, bits[len(bits) - 1 - int(index[:-1])] if index else bits[0])
    patch.build()

    with open(arguments.output, "w") as output:
        for name, master in patch.cells.items():
            output.write(f"cell\t{name}\t{master}\n")
        for net in dict.fromkeys(patch.nets.values()):
            output.write(f"net\t{net}\n")
        for instance, pin, reference in patch.pins:
            output.write("\t".join(["pin", instance, pin] + write_reference(reference)) + "\n")
        for name in patch.new_registers:
            output.write("\t".join(["register", name] + patch.siblings[name]) + "\n")
    registers = len(patch.new_registers)
    print(f"patch: {len(patch.cells)} cells to add ({registers} registers, {len(patch.cells) - registers} gates), "
          f"{len(patch.nets)} new nets, {len(patch.pins)} pins to connect")
    if moved:
        print(f"patch: {moved} loads of changed outputs move to their new drivers")
    for name in removed:
        print(f"patch: register {name} is not in the new netlist; the stage keeps it")
    return patch


def main():
    make(arguments_parser().parse_args())


if __name__ == "__main__":
    main()
