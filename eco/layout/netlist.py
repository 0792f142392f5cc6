import re

ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
COMMENT = re.compile(r"/\*.*?\*/", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[{}()\[\]:,.;#=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []        # names in header order
        self.directions = {}   # port name: input, output
        self.widths = {}       # wire name: (msb, lsb) or None for a scalar
        self.cells = {}        # cell name: (type, {pin: [bits]})
        self.order = []        # cell names in file order
        self.text = ""         # the module's source, attributes included

    def bits(self, name):
        span = self.widths.get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def parse_expression(tokens, position, module):
    """Bits of one connection, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
        number = int(value[1:].replace("_", ""), base)
        return [("const", (number >> index) & 1) for index in reversed(range(int(width)))], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position += 5
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)], position
        return [(name, high)], position + 3
    return module.bits(name), position


def read(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name = match.group(1)
        name = name[1:] if name.startswith("\\") else name
        module = Module(name)
        module.text = match.group(0)
        module.ports = [port.strip().lstrip("\\") for port in match.group(2).replace("\n", " ").split(",")]
        body = COMMENT.sub(" ", ATTRIBUTE.sub(" ", match.group(3)))
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                rest = tokens[1:]
                if rest and rest[0] == "[":
                    span = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                wire = rest[0][1:] if rest[0].startswith("\\") else rest[0]
                module.widths[wire] = span
                if keyword != "wire":
                    module.directions[wire] = keyword
                continue
            if keyword == "assign":
                raise ValueError(f"{path}: assign statements are not handled ({statement.strip()[:80]})")
            cell_type = keyword[1:] if keyword.startswith("\\") else keyword
            cell_name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
            if tokens[2] != "(":
                raise ValueError(f"{path}: cannot read the statement {statement.strip()[:80]}")
            pins = {}
            position = 3
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ValueError(f"{path}: cell {cell_name} has a connection by position")
                pin = tokens[position + 1].lstrip("\\")
                position += 3
                if tokens[position] == ")":
                    pins[pin] = []
                    position += 1
                    continue
                bits, position = parse_expression(tokens, position, module)
                if tokens[position] != ")":
                    raise ValueError(f"{path}: cell {cell_name} pin {pin} ends at {tokens[position]}")
                pins[pin] = bits
                position += 1
            module.cells[cell_name] = (cell_type, pins)
            module.order.append(cell_name)
        modules[name] = module
    return modules


def read_directions(path):
    """Each cell's output pins, from a Liberty file, or each module's from a Verilog file's port declarations."""
    if path.endswith(".v"):
        return read_port_directions(path)
    outputs = {}
    cell = None
    pin = None
    for line in open(path):
        stripped = line.strip()
        found = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
        if found:
            cell = found.group(1)
            outputs[cell] = set()
            continue
        found = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
        if found:
            pin = found.group(2).split("[")[0]
            continue
        found = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
        if found and cell and pin and found.group(1) == "output":
            outputs[cell].add(pin)
    return outputs


def read_port_directions(path):
    """Output ports of each module of a Verilog file, declared in the header or in the body."""
    text = COMMENT.sub(" ", re.sub(r"//.*", "", open(path).read()))
    outputs = {}
    header = r"^\s*module\s+\\?(\S+?)\s*(#\s*\(.*?\)\s*)?\((.*?)\);(.*?)^\s*endmodule"
    for match in re.finditer(header, text, re.S | re.M):
        declarations = match.group(3) + ";" + match.group(4)
        outputs[match.group(1)] = set(re.findall(
            r"\boutput\s+(?:wire\s+|reg\s+)?(?:signed\s+)?(?:\[[^\]]*\]\s*)?\\?([A-Za-z_][\w$]*)", declarations))
    return outputs


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def is_register(cell_type):
    return "dfrbp" in cell_type


def is_clock_gate(cell_type):
    return "lgcp" in cell_type


def escaped(text):
    return "\\" + text + " "


def combinational(module, outputs, prefix, named=(), macros=()):
    """The module's logic between its registers: register and clock-gate outputs become inputs, and what each
    register and clock gate takes becomes outputs named after it, as do the module's outputs. Cells whose type is
    in macros are cut as registers are. Internal nets lose their names, so that only these ports can match between
    two versions. Returns inputs, outputs and cells."""
    inputs = {}
    ports_out = {}
    cells = []
    internal = {}

    def net(bit):
        if bit[0] == "const":
            return f"1'b{bit[1]}"
        if bit in inputs:
            return inputs[bit]
        if bit not in internal:
            internal[bit] = f"{prefix}{len(internal)}"
        return internal[bit]

    for port in module.ports:
        if module.directions.get(port) == "input":
            for bit in module.bits(port):
                inputs[bit] = escaped("in." + bit_name(bit))
    for cell_name in module.order:
        cell_type, pins = module.cells[cell_name]
        if is_register(cell_type) or is_clock_gate(cell_type) or cell_type in macros:
            for pin, bits in pins.items():
                if pin in outputs[cell_type]:
                    for bit in bits:
                        if bit[0] == "const":
                            continue
                        # an output net that synthesis left unnamed (a flop set on reset, behind its inverter) is
                        # named after its register, since the number differs from run to run
                        if re.match(r"_\d+_$", re.split(r"[./]", bit[0])[-1]) and len(bits) == 1:
                            inputs[bit] = escaped(f"q.{cell_name}")
                        else:
                            inputs[bit] = escaped("q." + bit_name(bit))
    for cell_name in module.order:
        cell_type, pins = module.cells[cell_name]
        if is_register(cell_type) or is_clock_gate(cell_type):
            for pin, bits in sorted(pins.items()):
                if pin in outputs[cell_type] or not bits:
                    continue
                ports_out[escaped(f"{pin}.{cell_name}")] = net(bits[0])
            continue
        if cell_type in macros:
            for pin, bits in sorted(pins.items()):
                if pin in outputs[cell_type]:
                    continue
                for index, bit in enumerate(reversed(bits)):
                    name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    ports_out[escaped(f"{name}.{cell_name}")] = net(bit)
            continue
        connections = []
        for pin, bits in sorted(pins.items()):
            if len(bits) != 1:
                raise ValueError(f"{module.name}: cell {cell_name} pin {pin} has {len(bits)} bits")
            if pin in outputs[cell_type] and bits[0] in inputs:
                raise ValueError(f"{module.name}: {bit_name(bits[0])} has two drivers")
            connections.append(f".{pin}({net(bits[0])})")
        cells.append(f"  {cell_type} {escaped(prefix + 'c' + str(len(cells)))}({', '.join(connections)});")
    for port in module.ports:
        if module.directions.get(port) == "output":
            for bit in module.bits(port):
                ports_out[escaped("out." + bit_name(bit))] = net(bit)
    for bit in named:
        if bit not in inputs:
            ports_out[escaped("net." + bit_name(bit))] = net(bit)
    return list(dict.fromkeys(inputs.values())), ports_out, cells, list(internal.values())


def write_combinational(name, inputs, outputs, cells, wires):
    lines = [f"module {name} ({', '.join(inputs + list(outputs))});"]
    lines += [f"  input {port};" for port in inputs]
    lines += [f"  output {port};" for port in outputs]
    lines += [f"  wire {wire};" for wire in wires]
    lines += cells
    lines += [f"  assign {port} = {value};" for port, value in outputs.items()]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def named_nets(module, outputs, macros=()):
    """Nets that keep a name from the RTL, other than ports and register and macro outputs."""
    driven = set()
    for cell_type, pins in module.cells.values():
        if cell_type in macros:
            continue
        for pin, bits in pins.items():
            if pin in outputs[cell_type] and not (is_register(cell_type) or is_clock_gate(cell_type)):
                driven.update(bits)
    ports = {bit for port in module.ports for bit in module.bits(port)}
    return {bit for bit in driven
            if bit not in ports and not re.match(r"_\d+_$", re.split(r"[./]", bit[0])[-1])}
