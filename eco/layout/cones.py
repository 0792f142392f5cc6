#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import netlist

# release 1.0's partition ECO: the modules whose RTL it patches and that synthesis keeps as modules of their own
PATCHED = ["drx_aa_detect$drx_rx.u_aa_detect", "drx_rx_regs$drx_rx.u_regs"]
TOP = "drx_rx"
INSTANCES = {"drx_aa_detect$drx_rx.u_aa_detect": "u_aa_detect", "drx_rx_regs$drx_rx.u_regs": "u_regs"}


def parse_modules(values, top):
    """--module NAME=INSTANCE pairs. A module given without an instance is the top itself, as in a flat netlist."""
    if not values:
        return list(PATCHED), dict(INSTANCES)
    patched = []
    instances = {}
    for value in values:
        name, _, instance = value.partition("=")
        patched.append(name)
        instances[name] = instance or top
    return patched, instances


def instance_block(text, instance):
    found = re.search(r"^  \S+\s+" + re.escape(instance) + r" \(\n.*?^  \);\n", text, re.S | re.M)
    if not found:
        sys.exit(f"cones: no instance {instance} in the top module")
    return found


def connections(block):
    return dict(re.findall(r"^    \.(\w+)\((.*?)\),?$", block, re.M))


def compose(frozen_path, synthesized_path, output_path, patched=PATCHED, top_name=TOP, instances=INSTANCES):
    """Frozen netlist with the patched modules taken from the new synthesis. The top module changes only in the
    connections of the patched instances, each to a named wire of the new top; its other logic is the frozen
    synthesis, since its RTL is unchanged."""
    frozen_text = open(frozen_path).read()
    old = netlist.read(frozen_path)
    new = netlist.read(synthesized_path)
    for name in old:
        if name not in new:
            sys.exit(f"cones: module {name} is missing from the new synthesis")
    result = frozen_text
    for name in patched:
        result = result.replace(old[name].text, new[name].text)

    # connections of the patched instances in the top
    top_old = old[top_name].text
    top_new = new[top_name].text
    top = top_old
    declarations = []
    for name in patched:
        instance = instances[name]
        block_old = instance_block(top_old, instance).group(0)
        block_new = instance_block(top_new, instance).group(0)
        was = connections(block_old)
        now = connections(block_new)
        block = block_old
        for pin, expression in now.items():
            if was.get(pin) == expression:
                continue
            for escaped_name, plain_name in re.findall(r"\\(\S+)|\b([A-Za-z_]\w*)\b", expression):
                wire = escaped_name or plain_name
                if re.match(r"_\d+_$", wire):
                    sys.exit(f"cones: {instance}.{pin} takes an unnamed net of the new top ({expression})")
                if wire in old[top_name].widths:
                    continue
                span = new[top_name].widths.get(wire)
                width = f"[{span[0]}:{span[1]}] " if span else ""
                declaration = f"  wire {width}\\{wire} ;\n" if escaped_name else f"  wire {width}{wire};\n"
                if declaration not in declarations:
                    declarations.append(declaration)
            if pin in was:
                block = re.sub(r"^    \." + pin + r"\(.*?\)(,?)$", lambda match: f"    .{pin}({expression}){match.group(1)}",
                               block, flags=re.M)
            else:
                block = block.replace(" (\n", f" (\n    .{pin}({expression}),\n", 1)
            print(f"cones: {instance}.{pin} now takes {expression}")
        top = top.replace(block_old, block)
    header_end = top.index(");\n") + 3
    top = top[:header_end] + "".join(declarations) + top[header_end:]
    result = result.replace(top_old, top)
    with open(output_path, "w") as output:
        output.write(result)
    netlist.read(output_path)


def changed(frozen_path, eco_path, liberty, work, output_path, patched=PATCHED, instances=INSTANCES, macros=(),
            merge=False):
    """Inputs of registers and clock gates of the patched modules that differ as functions of register outputs and
    module inputs, each proved equal or not by SAT in Yosys, and those of new registers. Nets that keep their RTL
    name in both netlists are compared too, so that the ECO can keep the frozen logic behind them. Macros and hardened
    blocks (their pins read from the files in macros) are cut as registers are. With merge, gates of the same kind on
    the same inputs are merged across the two netlists first, which keeps identical multipliers out of SAT."""
    outputs = netlist.read_directions(liberty)
    blocks = {}
    for path in macros:
        blocks.update(netlist.read_directions(path))
    outputs.update(blocks)
    old = netlist.read(frozen_path)
    new = netlist.read(eco_path)
    os.makedirs(work, exist_ok=True)
    lines = []
    for name in patched:
        instance = instances[name]
        named = sorted(netlist.named_nets(old[name], outputs, blocks) & netlist.named_nets(new[name], outputs, blocks))
        gold_inputs, gold_outputs, gold_cells, gold_wires = netlist.combinational(old[name], outputs, "gold_", named,
                                                                                  blocks)
        gate_inputs, gate_outputs, gate_cells, gate_wires = netlist.combinational(new[name], outputs, "gate_", named,
                                                                                  blocks)
        inputs = list(dict.fromkeys(gold_inputs + gate_inputs))
        common = [port for port in gate_outputs if port in gold_outputs]
        removed_registers = sorted(cell for cell in old[name].cells if cell not in new[name].cells
                                   and netlist.is_register(old[name].cells[cell][0]))
        for port in gold_outputs:
            if port not in gate_outputs and port.strip().lstrip("\\").split(".", 1)[1] not in removed_registers:
                sys.exit(f"cones: {instance} loses {port.strip()}, which the ECO does not handle")
        open(f"{work}/{instance}_gold.v", "w").write(netlist.write_combinational(
            "gold", inputs, {port: gold_outputs[port] for port in common}, gold_cells, gold_wires))
        open(f"{work}/{instance}_gate.v", "w").write(netlist.write_combinational(
            "gate", inputs, {port: gate_outputs[port] for port in common}, gate_cells, gate_wires))

        # scope cells of the flattened library cells are not SAT models, and equiv_simple leaves their cones unproved
        script = f"""read_liberty -ignore_miss_func {liberty}
read_verilog {work}/{instance}_gold.v
read_verilog {work}/{instance}_gate.v
hierarchy -check
flatten -wb
delete t:$scopeinfo
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
{"opt_merge t:$equiv %n" + chr(10) if merge else ""}equiv_simple
equiv_status
"""
        open(f"{work}/{instance}.ys", "w").write(script)
        log = f"{work}/{instance}.log"
        subprocess.run(["yosys", "-q", "-l", log, f"{work}/{instance}.ys"], check=True, stdout=subprocess.DEVNULL)
        text = open(log).read()
        found = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
        if not found:
            sys.exit(f"cones: no equiv_status in {log}")
        proven, unproven = int(found.group(1)), int(found.group(2))
        if proven + unproven != len(common):
            sys.exit(f"cones: {instance} has {len(common)} common ports and {proven + unproven} equiv cells")
        differing = set(re.findall(r"^\s*Unproven \$equiv \S+ \\(\S+)_gold ", text, re.M))
        differing.update(port.strip().lstrip("\\") for port in gate_outputs if port not in gold_outputs)

        new_registers = sorted(cell for cell in new[name].cells if cell not in old[name].cells
                               and (netlist.is_register(new[name].cells[cell][0])
                                    or netlist.is_clock_gate(new[name].cells[cell][0])))
        inputs_changed = sorted(port for port in differing if not port.startswith(("out.", "net.")))
        outputs_changed = sorted(port.split(".", 1)[1] for port in differing if port.startswith("out."))
        same = [bit for bit in named if "net." + netlist.bit_name(bit) not in differing]
        registers = {port.split(".", 1)[1] for port in inputs_changed}
        print(f"cones: {instance}: {len(common)} inputs and nets compared, {unproven} differ; {len(registers)} "
              f"registers changed ({len(new_registers)} new), {len(outputs_changed)} outputs changed, "
              f"{len(same)} of {len(named)} named nets kept")
        for port in inputs_changed:
            lines.append(f"input\t{instance}\t{port}")
        for port in outputs_changed:
            lines.append(f"output\t{instance}\t{port}")
        for bit in same:
            lines.append(f"same\t{instance}\t{bit[0]}\t{'-' if bit[1] is None else bit[1]}")
        for cell in removed_registers:
            lines.append(f"removed\t{instance}\t{cell}")
    with open(output_path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    step = sub.add_parser("compose")
    step.add_argument("frozen")
    step.add_argument("synthesized")
    step.add_argument("output")
    step = sub.add_parser("changed")
    step.add_argument("frozen")
    step.add_argument("eco")
    step.add_argument("liberty")
    step.add_argument("work")
    step.add_argument("output")
    step.add_argument("--macro", action="append", default=[],
                      help="Liberty or Verilog file whose cells are cut as registers are")
    step.add_argument("--merge", action="store_true", help="merge identical gates of both netlists before SAT")
    for step in sub.choices.values():
        step.add_argument("--top", default=TOP)
        step.add_argument("--module", action="append", metavar="NAME[=INSTANCE]")
    arguments = parser.parse_args()
    patched, instances = parse_modules(arguments.module, arguments.top)
    if arguments.command == "compose":
        compose(arguments.frozen, arguments.synthesized, arguments.output, patched, arguments.top, instances)
    else:
        changed(arguments.frozen, arguments.eco, arguments.liberty, arguments.work, arguments.output, patched,
                instances, arguments.macro, arguments.merge)


if __name__ == "__main__":
    main()
