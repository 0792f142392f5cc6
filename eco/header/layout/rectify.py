#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "layout"))
import netlist  # noqa: E402
import patch as patching  # noqa: E402
from equivalent import Signatures, read_functions  # noqa: E402


class Rectify(patching.Patch):
    """A patch of a flat top that keeps the frozen gates of a changed register's input where the new netlist has a
    gate of the same kind in the same place: the frozen gate stays, and only those of its inputs whose function
    changed are connected again. A frozen gate is kept so only where it drives that one input alone, and where no
    new cone takes its net as an equivalent, so that nothing else sees its function change."""

    def __init__(self, old, new, same, patched, macros, liberty, patterns=16384):
        super().__init__(old, new, same, patched, macros)
        top = old.top
        outputs = old.outputs
        functions = read_functions(liberty)
        self.old_values = Signatures(old.modules[top], outputs, functions, macros, patterns).values
        self.new_values = Signatures(new.modules[top], outputs, functions, macros, patterns).values
        self.old_loads = {}
        for cell, (cell_type, pins) in old.modules[top].cells.items():
            for pin, bits in pins.items():
                if pin not in outputs[cell_type]:
                    for bit in bits:
                        self.old_loads.setdefault(bit, []).append((cell, pin))
        self.reused = set()
        self.targets = None
        self.exact = set()        # registers whose cones are copied without the shortcuts
        self.exact_bits = set()

    def make_exact(self, registers):
        """The registers whose inputs the check found wrong: their cones rest on the SAT proof alone."""
        top = self.new.top
        module = self.new.modules[top]
        self.exact = set(registers)
        stack = [pins["D"][0] for cell, (cell_type, pins) in module.cells.items() if cell in self.exact and "D" in pins]
        while stack:
            bit = stack.pop()
            if bit in self.exact_bits or bit[0] == "const":
                continue
            self.exact_bits.add(bit)
            found = self.new.drivers[top].get(bit)
            if found is None or found[0] != "cell":
                continue
            cell_type, pins = module.cells[found[1]]
            if netlist.is_register(cell_type) or netlist.is_clock_gate(cell_type) or cell_type in self.macros:
                continue
            stack.extend(bits[0] for pin, bits in pins.items() if pin not in self.new.outputs[cell_type] and bits)

    def resolve(self, path, bit):
        if path or bit not in self.exact_bits or ((), bit) not in self.equivalent:
            return super().resolve(path, bit)
        match = self.equivalent.pop(((), bit))
        try:
            return super().resolve(path, bit)
        finally:
            self.equivalent[((), bit)] = match

    def schedule(self, path, cell):
        # a copied gate keeps its module's prefix ahead of eco_, as the stage finds the home of a new cell by it
        if path or self.is_register(path, cell) or "." not in cell:
            return super().schedule(path, cell)
        prefix, _, rest = cell.rpartition(".")
        name = patching.database_name([], f"{prefix}.eco_{rest}")
        if name not in self.cells:
            self.cells[name] = None
            self.queue.append((path, cell, name))

    def driver(self, design, bit):
        """The gate behind a net, passing synthesis' buffers, as the database holds it."""
        top = design.top
        while True:
            found = design.drivers[top].get(bit)
            if found is None or found[0] != "cell":
                return None, bit
            cell_type, pins = design.modules[top].cells[found[1]]
            if not patching.is_buffer(cell_type):
                return found[1], bit
            bit = pins["A"][0]

    def only_load(self, bit):
        """The one gate input that a frozen net feeds, through synthesis' buffers, or None."""
        loads = []
        stack = [bit]
        while stack:
            for cell, pin in self.old_loads.get(stack.pop(), []):
                cell_type, pins = self.old.modules[self.old.top].cells[cell]
                if patching.is_buffer(cell_type):
                    stack.append(pins["X"][0])
                else:
                    loads.append((cell, pin))
        return loads[0] if len(loads) == 1 else None

    def connect(self, path, cell, pin, bit, kept=False):
        top = self.old.top
        if path or self.old.modules[top].cells[cell][0] in self.macros or cell in self.exact:
            return super().connect(path, cell, pin, bit)
        if self.targets is None:
            # nets that copied cones take from the frozen netlist, as equivalents or as named nets proved equal
            self.targets = {self.driver(self.old, target)[1] for target in self.equivalent.values()}
            self.targets |= {self.driver(self.old, bit)[1] for path_key, bit in self.same if not path_key}
        # an input of a kept gate stays where the patterns find its function unchanged. A register's own input is
        # always connected, since SAT found it changed, which the patterns can miss where the change is rare.
        was = self.old.modules[top].cells[cell][1][pin][0]
        if kept and was[0] != "const" and bit[0] != "const" and self.old_values.get(was) is not None \
                and self.old_values.get(was) == self.new_values.get(bit):
            return
        if ((), bit) in self.same or ((), bit) in self.equivalent:
            return super().connect(path, cell, pin, bit)
        new_cell, new_bit = self.driver(self.new, bit)
        old_cell, old_bit = self.driver(self.old, was)
        if new_cell is not None and old_cell is not None and old_cell not in self.reused:
            new_type, new_pins = self.new.modules[top].cells[new_cell]
            old_type, old_pins = self.old.modules[top].cells[old_cell]
            plain = not (netlist.is_register(new_type) or netlist.is_clock_gate(new_type) or new_type in self.macros)
            if plain and new_type == old_type and set(new_pins) == set(old_pins) and old_bit not in self.targets \
                    and self.only_load(old_bit) == (cell, pin):
                self.reused.add(old_cell)
                for input_pin, bits in sorted(new_pins.items()):
                    if input_pin not in self.new.outputs[new_type]:
                        self.connect(path, old_cell, input_pin, bits[0], kept=True)
                return
        super().connect(path, cell, pin, bit)


def main():
    parser = patching.arguments_parser()
    parser.add_argument("--functions", required=True, help="Liberty file with the cells' functions")
    parser.add_argument("--exact", help="registers, one a line, whose cones are copied without the shortcuts")
    arguments = parser.parse_args()

    def factory(*common):
        rectify = Rectify(*common, arguments.functions)
        if arguments.exact:
            rectify.make_exact(line.strip() for line in open(arguments.exact) if line.strip())
        return rectify

    patch = patching.make(arguments, factory)
    print(f"rectify: {len(patch.reused)} frozen gates kept with some of their inputs connected again")


if __name__ == "__main__":
    main()
