"""The partition's share of each boundary path, read from its slow timing view, as a table for the integration notes.

usage: python3 scripts/budget_table.py build/drx_rx/abstract/drx_rx_slow.lib [--load-ff 20]
"""
import argparse
import re
import sys

PERIOD_NS = 8.51
PARTITION_SHARE = 0.40
ADC_PERIOD_NS = 62.5
ADC_BUDGET_NS = 37.5

GROUPS = [
    ("configuration request", "in", "clk", ["cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata"]),
    ("slot release", "in", "clk", ["release_valid", "release_slot"]),
    ("buffer read request", "in", "clk", ["rd_en", "rd_addr"]),
    ("time base", "in", "clk", ["time_count"]),
    ("scan input, functional mode", "in", "clk", ["scan_in"]),
    ("configuration response", "out", "clk", ["cfg_ready", "cfg_rvalid", "cfg_rdata"]),
    ("descriptor", "out", "clk", ["desc_valid", "desc_data"]),
    ("buffer read data", "out", "clk", ["rd_data"]),
    ("scan output, functional mode", "out", "clk", ["scan_out"]),
    ("ADC samples", "in", "adc_clk", ["adc_i", "adc_q"]),
]


def blocks(text, keyword):
    # name and body of every group of the given keyword, matched by brace depth
    for match in re.finditer(rf'\b{keyword}\s*\(\s*"?([\w\[\]]*)"?\s*\)\s*\{{', text):
        depth, position = 1, match.end()
        while depth:
            position = re.compile(r"[{}]").search(text, position).end()
            depth += 1 if text[position - 1] == "{" else -1
        yield match.group(1), text[match.end():position - 1]


def numbers(body, table):
    found = re.search(rf'{table}\s*\(\s*\w+\s*\)\s*\{{(.*?)\}}', body, re.S)
    if not found:
        return None, None
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', found.group(1))
    values = re.search(r'values\s*\(\s*"([^"]*)"', found.group(1))
    return ([float(v) for v in index.group(1).split(",")] if index else None,
            [float(v) for v in values.group(1).split(",")])


def at_load(index, values, load):
    if index is None:
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return first + (second - first) * (load - low) / (high - low)
    raise ValueError(f"load {load} pF outside the table {index}")


def arcs(body):
    for _, timing in blocks(body, "timing"):
        kind = re.search(r'timing_type\s*:\s*(\w+)', timing)
        related = re.search(r'related_pin\s*:\s*"(\w+)"', timing)
        yield (kind.group(1) if kind else ""), (related.group(1) if related else ""), timing


parser = argparse.ArgumentParser()
parser.add_argument("liberty")
parser.add_argument("--load-ff", type=float, default=20.0)
arguments = parser.parse_args()

text = open(arguments.liberty, encoding="utf-8").read()
pins = {}
for name, body in blocks(text, "pin"):
    pins.setdefault(name.split("[")[0], []).append(body)
for name, body in blocks(text, "bus"):
    pins.setdefault(name, []).append(body)

insertion = {}
for clock in ("clk", "adc_clk"):
    if clock not in pins:
        sys.exit(f"budget_table: no pin {clock} in {arguments.liberty}")
    paths = [max(numbers(body, table)[1]) for kind, _, body in arcs(pins[clock][0])
             if kind.endswith("clock_tree_path") for table in ("cell_rise", "cell_fall")]
    insertion[clock] = (min(paths) + max(paths)) / 2

load = arguments.load_ff / 1000
budget = PERIOD_NS * PARTITION_SHARE
print(f"insertion delay, midpoint: clk {insertion['clk']:.3f} ns, adc_clk {insertion['adc_clk']:.3f} ns")
print(f"{'group':30} {'dir':4} {'used (ns)':>9} {'share':>6}  worst port")
for group, direction, clock, ports in GROUPS:
    worst, worst_port = None, None
    for port in ports:
        if port not in pins:
            sys.exit(f"budget_table: no port {port} in {arguments.liberty}")
        for body in pins[port]:
            for kind, related, arc in arcs(body):
                if related != clock:
                    continue
                if direction == "in" and kind == "setup_rising":
                    used = max(max(numbers(arc, table)[1]) for table in ("rise_constraint", "fall_constraint")
                               if numbers(arc, table)[1]) + insertion[clock]
                elif direction == "out" and kind == "rising_edge":
                    used = max(at_load(*numbers(arc, table), load) for table in ("cell_rise", "cell_fall")) - insertion[clock]
                else:
                    continue
                if worst is None or used > worst:
                    worst, worst_port = used, port
    if worst is None:
        sys.exit(f"budget_table: no {direction} arc against {clock} for {group}")
    period = ADC_PERIOD_NS if clock == "adc_clk" else PERIOD_NS
    print(f"{group:30} {direction:4} {worst:9.2f} {worst / period:6.0%}  {worst_port}")
