"""Proves mutants of the RTL equivalent, and checks that each proof fails on a design that it must reject.

Usage: python3 tests/formal/run.py [--build DIR] [--jobs N] [NAME ...]   (every proof and self-test when none is named)

A proof passes on DONE (PASS). A self-test passes only on a counterexample, so an undecided result, an error or a
time-out never counts for either. FORMAL_FAULT=NAME runs proof NAME on a design with a planted fault.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "formal")
RTL = os.path.join(ROOT, "rtl")


def edited(name, edits):
    """An RTL file with each (old, new) edit applied; every old text must occur exactly once."""
    text = open(os.path.join(RTL, name)).read()
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit("%s: expected one occurrence of %r" % (name, old.splitlines()[0]))
        text = text.replace(old, new)
    return text


def appended(name, block_files):
    """An RTL file with the assertions of block_files placed before its last endmodule."""
    text = open(os.path.join(RTL, name)).read()
    block = "".join(open(os.path.join(HERE, block_file)).read() + "\n" for block_file in block_files)
    end = text.rindex("endmodule")
    return text[:end] + block + text[end:]


# the start of the dewhitening stuck at 0 as the condition of byte_out's update
DEWHITEN_MUTANT = [
    ("module drx_dewhiten_crc (", "module drx_dewhiten_crc_mutant ("),
    ("""            if (start) begin
                whitening <= {1'b1, channel_index};
            end else if (byte_valid) begin
                whitening <= whiten_next[14:8];
                byte_out  <= byte_in ^ whiten_next[7:0];
            end
""", """            if (start) begin
                whitening <= {1'b1, channel_index};
            end else if (byte_valid) begin
                whitening <= whiten_next[14:8];
            end
            if (byte_valid) begin
                byte_out  <= byte_in ^ whiten_next[7:0];
            end
"""),
]

# the record ends with its first byte, so the next group can be set up while bytes are still kept
EARLY_END = [
    ("""                    if (out_valid && last_byte) begin
                        state <= HEAD0;
                    end""", """                    if (out_valid) begin
                        state <= HEAD0;
                    end"""),
]

DRAIN_SBY = """[options]
mode {mode}
depth {depth}

[engines]
smtbmc yices

[script]
read_verilog -DFUNCTIONAL drx_dewhiten_crc.v
read_verilog -formal drx_combiner_check.v
prep -top drx_combiner
flatten
cutpoint w:u_dewhiten_crc.byte_out w:u_dewhiten_crc.crc w:hard w:rd_data_in w:pair_sum w:write_data w:pack
async2sync
setundef -zero -init
setundef -zero

[files]
drx_dewhiten_crc.v
drx_combiner_check.v
"""

EQUIV_YS = """read_verilog -DSTART_GUARD={guard} drx_dewhiten_crc.v drx_dewhiten_crc_mutant.v dewhiten_wrap.v
proc
flatten
opt_clean
async2sync
equiv_make dewhiten_gold dewhiten_gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
"""

# without the guard, a start that comes with a byte must tell the two apart within a few cycles
DIFFER_YS = """read_verilog -DSTART_GUARD=1'b1 drx_dewhiten_crc.v drx_dewhiten_crc_mutant.v dewhiten_wrap.v
proc
flatten
opt_clean
async2sync
miter -equiv -flatten -make_assert dewhiten_gold dewhiten_gate differ
hierarchy -top differ
sat -verify -prove-asserts -set-init-zero -seq 4 -show-inputs differ
"""


# results: PASS, FAIL (a counterexample) or UNDECIDED (induction failed, error, crash or time-out)
TIMEOUT_S = 3600


def run_sby(directory, text):
    with open(os.path.join(directory, "proof.sby"), "w") as out:
        out.write(text)
    try:
        # one solver process at a time, so that --jobs bounds the threads
        result = subprocess.run(["sby", "-j", "1", "-f", "proof.sby"], cwd=directory, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
        log = result.stdout
    except subprocess.TimeoutExpired as expired:
        log = expired.stdout or b""
        log = (log.decode(errors="replace") if isinstance(log, bytes) else log) + "\ntime-out after %d s\n" % TIMEOUT_S
    with open(os.path.join(directory, "sby.log"), "w") as out:
        out.write(log)
    if re.search(r"DONE \(PASS, rc=0\)", log):
        return "PASS"
    if re.search(r"DONE \(FAIL, rc=2\)", log) and "counterexample trace" in log and "[induction]" not in log:
        return "FAIL"
    return "UNDECIDED"


def run_yosys(directory, text, failure):
    """PASS when the script ends cleanly, FAIL when the log shows the failure text, else UNDECIDED."""
    with open(os.path.join(directory, "proof.ys"), "w") as out:
        out.write(text)
    try:
        result = subprocess.run(["yosys", "-q", "-l", "yosys.log", "proof.ys"], cwd=directory, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return "UNDECIDED"
    if result.returncode == 0:
        return "PASS"
    log = open(os.path.join(directory, "yosys.log")).read()
    return "FAIL" if failure in log else "UNDECIDED"


def combiner_drain(directory, combiner_edits, blocks, mode, depth):
    with open(os.path.join(directory, "drx_dewhiten_crc.v"), "w") as out:
        out.write(edited("drx_dewhiten_crc.v", []))
    text = appended("drx_combiner.v", blocks)
    for old, new in combiner_edits:
        if text.count(old) != 1:
            raise SystemExit("drx_combiner.v: expected one occurrence of %r" % old.splitlines()[0])
        text = text.replace(old, new)
    with open(os.path.join(directory, "drx_combiner_check.v"), "w") as out:
        out.write(text)
    return run_sby(directory, DRAIN_SBY.format(mode=mode, depth=depth))


def dewhiten_files(directory):
    with open(os.path.join(directory, "drx_dewhiten_crc.v"), "w") as out:
        out.write(edited("drx_dewhiten_crc.v", []))
    with open(os.path.join(directory, "drx_dewhiten_crc_mutant.v"), "w") as out:
        out.write(edited("drx_dewhiten_crc.v", DEWHITEN_MUTANT))
    shutil.copy(os.path.join(HERE, "dewhiten_wrap.v"), directory)


def dewhiten_equiv(directory, guard):
    dewhiten_files(directory)
    return run_yosys(directory, EQUIV_YS.format(guard=guard), "unproven $equiv cells")


def dewhiten_differ(directory):
    dewhiten_files(directory)
    return run_yosys(directory, DIFFER_YS, "proof did fail")

# slot 3's square total loses its reset
SQUARE_MUTANT = [
    ("module drx_capture #(", "module drx_capture_mutant #("),
    ("""                    sum          <= 14'd0;
                    square_total <= 17'd0;
                end else begin
                    count        <= count_next;
                    length       <= length_next;
                    pack         <= word[27:0];
                    sum          <= sum_next;
                    square_total <= square_next;
                end
            end
""", """                    sum          <= 14'd0;
                end else begin
                    count        <= count_next;
                    length       <= length_next;
                    pack         <= word[27:0];
                    sum          <= sum_next;
                end
            end

            if (k == 3) begin : unreset
                always @(posedge stats_clock)
                    square_total <= square_next;
            end else begin : reset
                always @(posedge stats_clock or negedge rst_n) begin
                    if (!rst_n)
                        square_total <= 17'd0;
                    else
                        square_total <= square_next;
                end
            end
"""),
]

# as above, and the first soft bit of a packet adds to the slot's old total
SQUARE_STALE = SQUARE_MUTANT + [
    ("assign square_base = fresh ? 17'd0 : read_square;", "assign square_base = read_square;"),
]

# a slot-in-use bit inverted, which the miter must see at once
SLOTS_INVERTED = SQUARE_MUTANT + [
    ("assign slots_in_use = slot_busy;", "assign slots_in_use = slot_busy ^ 8'h08;"),
]



def ungate(design):
    """Every flop clocked through a kit clock gate becomes a flop with an enable on the gate's own clock."""
    enabled = {"$dff": "$dffe", "$adff": "$adffe"}
    for module in design["modules"].values():
        cells = module.get("cells", {})
        gates = {cell["connections"]["GCLK"][0]: (name, cell) for name, cell in cells.items()
                 if cell["type"] == "sg13g2_slgcp_1"}
        if not gates:
            continue
        next_bit = 2 + max(b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int))
        for name, cell in list(cells.items()):
            if cell["type"] not in enabled or cell["connections"]["CLK"][0] not in gates:
                continue
            gate = gates[cell["connections"]["CLK"][0]][1]
            cells[name + "$enable"] = {
                "hide_name": 1, "type": "$or",
                "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": gate["connections"]["GATE"], "B": gate["connections"]["SCE"], "Y": [next_bit]},
            }
            cell["type"] = enabled[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["connections"]["CLK"] = gate["connections"]["CLK"]
            cell["connections"]["EN"] = [next_bit]
            cell["port_directions"]["EN"] = "input"
            next_bit += 1
        for name, _ in gates.values():
            del cells[name]
    return design


def capture_miter(ports):
    """Both captures side by side: every output and register equal, slot 3's square total once written."""
    inputs = [p for p in ports if ports[p]["direction"] == "input"]
    outputs = [p for p in ports if ports[p]["direction"] == "output"]

    def width(p):
        return "" if len(ports[p]["bits"]) == 1 else "[%d:0] " % (len(ports[p]["bits"]) - 1)

    def local(p):
        return re.sub(r"[\[\].]", "_", p)

    def port(p):
        return p if re.fullmatch(r"\w+", p) else "\\%s " % p

    lines = ["module miter ("]
    lines.append(",\n".join("    input wire %s%s" % (width(p), p) for p in inputs))
    lines.append(");")
    for p in outputs:
        lines.append("    wire %sgold_%s, gate_%s;" % (width(p), local(p), local(p)))
    for tag, module in (("gold", "drx_capture"), ("gate", "drx_capture_mutant")):
        connections = [".%s(%s)" % (port(p), p) for p in inputs]
        connections += [".%s(%s_%s)" % (port(p), tag, local(p)) for p in outputs]
        lines.append("    %s %s (\n        %s);" % (module, tag, ",\n        ".join(connections)))
    lines.append("""
    // slot 3's square total written since the last reset
    reg written;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            written <= 1'b0;
        else if (gold_update_hit && gold_update_slot == 3'd3)
            written <= 1'b1;

    integer k;

    always @* begin
        assume (!scan_en);""")
    for p in outputs:
        if p == "slot[3].square_total":
            lines.append("        assert (!written || gold_%s == gate_%s);" % (local(p), local(p)))
        else:
            lines.append("        assert (gold_%s == gate_%s);" % (local(p), local(p)))
    lines.append("""
        // until it is written, slot 3 is fresh wherever it is read
        assert (written || !gold_slot_done[3]);
        assert (written || !(gold_update_hit && gold_update_slot == 3'd3) || gold_slot_fresh[3]);
        for (k = 0; k < 8; k = k + 1)
            assert (written || !(gold_open_mask[k] && gold_map_slot[3*k +: 3] == 3'd3) || gold_slot_fresh[3]);
    end

endmodule""")
    return "\n".join(lines) + "\n"


def capture_square(directory, mutant_edits, mode="prove", depth=3):
    for name in ("drx_clock_gate.v", "drx_snr.v", "drx_capture.v"):
        with open(os.path.join(directory, name), "w") as out:
            out.write(edited(name, []))
    with open(os.path.join(directory, "drx_capture_mutant.v"), "w") as out:
        out.write(edited("drx_capture.v", mutant_edits))
    shutil.copy(os.path.join(HERE, "kit_gate.v"), directory)
    modules = exposed(directory, ["drx_clock_gate.v", "drx_snr.v", "drx_capture.v", "drx_capture_mutant.v"],
                      ["drx_snr", "drx_clock_gate"], ["drx_capture", "drx_capture_mutant"])
    with open(os.path.join(directory, "miter.sv"), "w") as out:
        out.write(capture_miter(modules["drx_capture"]["ports"]))
    return run_sby(directory, EXPOSED_SBY.format(mode=mode, depth=depth))


# the held freeze mask also reloaded by a channel 0 entry without valid
FREEZE_MUTANT = [
    ("module drx_demod #(", "module drx_demod_mutant #("),
    ("    wire       take_mask = corr_valid & (corr_channel == 3'd0);", "    wire       take_mask = corr_channel == 3'd0;"),
]

# as above, and the held mask also reloaded by a valid entry of channel 1
FREEZE_AT_ONE = [
    ("module drx_demod #(", "module drx_demod_mutant #("),
    ("    wire       take_mask = corr_valid & (corr_channel == 3'd0);",
     "    wire       take_mask = corr_channel[2:1] == 2'd0;"),
]

EXPOSED_SBY = """[options]
mode {mode}
depth {depth}

[engines]
smtbmc yices

[script]
read_verilog exposed.v
read_verilog -formal miter.sv
prep -top miter
async2sync
setundef -undriven -zero
setundef -zero -init
setundef -zero

[files]
exposed.v
miter.sv
"""


def exposed(directory, files, deleted, modules, cuts=""):
    """Flattens and ungates the modules, then gives every register of them a port of its own. Wires in cuts
    are driven freely in every cycle, and the logic that only they read is removed."""
    if cuts:
        cuts = "cutpoint -noscopeinfo %s; opt_clean -purge; " % cuts
    removed = "delete %s; " % " ".join(deleted) if deleted else ""
    subprocess.run(["yosys", "-q", "-l", "read.log", "-p",
                    "read_verilog -DFUNCTIONAL kit_gate.v %s; hierarchy; proc; flatten; opt_clean; %s%s"
                    "write_json flat.json" % (" ".join(files), cuts, removed)],
                   cwd=directory, check=True)
    design = ungate(json.load(open(os.path.join(directory, "flat.json"))))
    json.dump(design, open(os.path.join(directory, "ungated.json"), "w"))
    subprocess.run(["yosys", "-q", "-l", "expose.log", "-p",
                    "read_json ungated.json; hierarchy; expose -dff %s; opt_clean; "
                    "write_json exposed.json; write_verilog -noattr exposed.v" % " ".join(modules)],
                   cwd=directory, check=True)
    return json.load(open(os.path.join(directory, "exposed.json")))["modules"]


def demod_miter(fft_ports, demod_ports):
    """One FFT feeding the demodulator and its mutant: every output and register equal but the held freeze
    mask, which may differ only while no valid entry of channels 1 to 7 is at the last stage."""

    def width(ports, p):
        return "" if len(ports[p]["bits"]) == 1 else "[%d:0] " % (len(ports[p]["bits"]) - 1)

    def local(p):
        return re.sub(r"[\[\].]", "_", p)

    def port(p):
        return p if re.fullmatch(r"\w+", p) else "\\%s " % p

    fft_inputs = [p for p in fft_ports if fft_ports[p]["direction"] == "input"]
    fft_outputs = [p for p in fft_ports if fft_ports[p]["direction"] == "output"]
    demod_outputs = [p for p in demod_ports if demod_ports[p]["direction"] == "output"]
    lines = ["module miter ("]
    lines.append(",\n".join(["    input wire %s%s" % (width(fft_ports, p), p) for p in fft_inputs]
                            + ["    input wire [7:0] freeze_mask"]))
    lines.append(");")
    for p in fft_outputs:
        lines.append("    wire %sfft_%s;" % (width(fft_ports, p), local(p)))
    connections = [".%s(%s)" % (port(p), p) for p in fft_inputs] + [".%s(fft_%s)" % (port(p), local(p)) for p in fft_outputs]
    lines.append("    drx_fft u_fft (\n        %s);" % ",\n        ".join(connections))
    for p in demod_outputs:
        lines.append("    wire %sgold_%s, gate_%s;" % (width(demod_ports, p), local(p), local(p)))
    for tag, module in (("gold", "drx_demod"), ("gate", "drx_demod_mutant")):
        connections = [".clk(clk)", ".rst_n(rst_n)", ".rx_clear(rx_clear)", ".scan_en(1'b0)", ".chan_valid(fft_chan_valid)",
                       ".chan_index(fft_chan_index)", ".chan_i(fft_chan_i)", ".chan_q(fft_chan_q)", ".freeze_mask(freeze_mask)"]
        connections += [".%s(%s_%s)" % (port(p), tag, local(p)) for p in demod_outputs]
        lines.append("    %s %s (\n        %s);" % (module, tag, ",\n        ".join(connections)))

    # stages from the demodulator's last to the FFT's first: valid and channel
    stages = [("gold_corr_valid", "gold_corr_channel"), ("gold_step_valid", "gold_step_channel")]
    for k in range(9, -1, -1):
        stages.append(("gold_u_cordic_valid_chain[%d]" % k, "gold_u_cordic_tag_chain[%d:%d]" % (3 * k + 2, 3 * k)))
    stages += [("gold_u_cordic_norm_valid", "gold_u_cordic_norm_tag"), ("fft_chan_valid", "fft_chan_index"),
               ("fft_pick_valid", "fft_pick_index"), ("fft_out_active", "fft_out_index")]
    lines.append("\n    always @* begin")
    for p in demod_outputs:
        if p != "freeze_held":
            lines.append("        assert (gold_%s == gate_%s);" % (local(p), local(p)))
    lines.append("")
    lines.append("        assert (gold_freeze_held == gate_freeze_held || !(gold_corr_valid && gold_corr_channel != 3'd0));")
    lines.append("")
    lines.append("        // a valid entry of channel c > 0 has channel c - 1 one stage ahead of it")
    for (ahead_valid, ahead_tag), (valid, tag) in zip(stages, stages[1:]):
        lines.append("        assert (!(%s && %s != 3'd0) || (%s && %s == %s - 3'd1));" % (valid, tag, ahead_valid, ahead_tag, tag))
    lines.append("    end\n\nendmodule")
    return "\n".join(lines) + "\n"


def demod_freeze(directory, mutant_edits, mode="prove", depth=2):
    for name in ("drx_clock_gate.v", "drx_fft_butterfly.v", "drx_fft.v", "drx_cordic.v", "drx_demod.v"):
        with open(os.path.join(directory, name), "w") as out:
            out.write(edited(name, []))
    with open(os.path.join(directory, "drx_demod_mutant.v"), "w") as out:
        out.write(edited("drx_demod.v", mutant_edits))
    shutil.copy(os.path.join(HERE, "kit_gate.v"), directory)
    modules = exposed(directory, ["drx_clock_gate.v", "drx_fft_butterfly.v", "drx_fft.v", "drx_cordic.v", "drx_demod.v",
                                  "drx_demod_mutant.v"],
                      ["drx_clock_gate", "drx_cordic", "drx_fft_butterfly"], ["drx_fft", "drx_demod", "drx_demod_mutant"])
    with open(os.path.join(directory, "miter.sv"), "w") as out:
        out.write(demod_miter(modules["drx_fft"]["ports"], modules["drx_demod"]["ports"]))
    return run_sby(directory, EXPOSED_SBY.format(mode=mode, depth=depth))


# the FFT's output registers also loaded in cycles without pick_valid
PICK_MUTANT = [
    ("module drx_fft #(", "module drx_fft_mutant #("),
    ("""        end else if (pick_valid) begin
            chan_index <= pick_index;""", """        end else begin
            chan_index <= pick_index;"""),
]

# as above, and a channel sample one unit off while it is valid
PICK_WRONG = [
    ("module drx_fft #(", "module drx_fft_mutant #("),
    ("""        end else if (pick_valid) begin
            chan_index <= pick_index;
            chan_i     <= last_i[OUTPUT_SHIFT +: 16];""", """        end else begin
            chan_index <= pick_index;
            chan_i     <= last_i[OUTPUT_SHIFT +: 16] + 16'sd1;"""),
]


def pair_lemma(name, modules, gold, gate, free_when, qualified):
    """Two copies of a unit side by side. An input in free_when may differ between them while the valid bit
    that it names is 0. Every output and register is asserted equal, those in qualified only while the
    valid bit that they name is 1."""
    ports = modules[gold]["ports"]

    def width(p):
        return "" if len(ports[p]["bits"]) == 1 else "[%d:0] " % (len(ports[p]["bits"]) - 1)

    def local(p):
        return re.sub(r"[\[\].]", "_", p)

    def port(p):
        return p if re.fullmatch(r"\w+", p) else "\\%s " % p

    inputs = [p for p in ports if ports[p]["direction"] == "input"]
    outputs = [p for p in ports if ports[p]["direction"] == "output"]
    declared = []
    for p in inputs:
        if p in free_when:
            declared += ["    input wire %sa_%s" % (width(p), p), "    input wire %sb_%s" % (width(p), p)]
        else:
            declared.append("    input wire %s%s" % (width(p), p))
    lines = ["module %s (" % name, ",\n".join(declared), ");"]
    for p in outputs:
        lines.append("    wire %sga_%s, gb_%s;" % (width(p), local(p), local(p)))
    for tag, module in (("a", gold), ("b", gate)):
        connections = [".%s(%s)" % (port(p), "%s_%s" % (tag, p) if p in free_when else p) for p in inputs]
        connections += [".%s(g%s_%s)" % (port(p), tag, local(p)) for p in outputs]
        lines.append("    %s copy_%s (\n        %s);" % (module, tag, ",\n        ".join(connections)))
    lines.append("\n    always @* begin")
    if "scan_en" in inputs:
        lines.append("        assume (!scan_en);")
    for p, valid in free_when.items():
        lines.append("        assume (!%s || a_%s == b_%s);" % (valid, p, p))
    for p in outputs:
        for valid, low, high in qualified(p):
            part = "" if high is None else "[%d:%d]" % (high, low)
            condition = "!ga_%s || " % valid if valid else ""
            lines.append("        assert (%sga_%s%s == gb_%s%s);" % (condition, local(p), part, local(p), part))
    lines.append("    end\n\nendmodule\n")
    return "\n".join(lines)


def by_stage(stages, chains=None):
    """The qualification of each register: the valid bit of its pipeline stage, or none."""
    chains = chains or {}

    def qualified(p):
        if p in chains:
            width, count = chains[p]
            return [("u_cordic_valid_chain[%d]" % k, width * k, width * k + width - 1) for k in range(count)]
        for valid, names in stages.items():
            if p in names or any(p.startswith(prefix) for prefix in names if prefix.endswith("[")):
                return [(valid, 0, None)]
        return [(None, 0, None)]
    return qualified


# step_wide, recent, recent_count and stale_count are the names that the exposed netlist gives to corr_step and
# the fields of corr_track
DEMOD_STAGES = {
    "u_cordic_norm_valid": ["u_cordic.norm_i", "u_cordic.norm_q", "u_cordic.norm_shift", "u_cordic.norm_tag"],
    "step_valid": ["step_channel", "step_phase", "step_filled", "step_value", "step_offset", "step_mean_one",
                   "step_mean_zero"],
    "corr_valid": ["corr_channel", "corr_phase", "corr_filled", "corr_value", "corr_step", "corr_mean_one",
                   "corr_mean_zero", "negative", "level_down", "corr_magnitude", "corr_recent_bound",
                   "corr_stale_bound", "corr_wide", "corr_track", "step_wide", "recent", "recent_count",
                   "stale_count"],
    "u_metric_gate_enable": ["soft_channel", "soft_phase", "soft_filled", "soft_value", "soft_hard"],
    "sym_valid": ["sym_channel", "sym_phase", "sym_soft", "sym_hard", "sym_metric"],
}
CORDIC_CHAINS = {"u_cordic.tag_chain": (3, 10), "u_cordic.x_chain": (11, 9), "u_cordic.y_chain": (11, 9),
                 "u_cordic.z_chain": (12, 10)}
DETECT_STAGES = {"u_state_gate_enable": ["cand_channel", "cand_errors", "cand_hits", "cand_metric", "cand_phase"]}
CAPTURE_STAGES = {
    "lookup_valid": ["lookup_channel", "lookup_phase", "lookup_soft", "lookup_hard"],
    "update_hit": ["update_channel", "update_hard", "update_slot", "update_soft", "whitening["],
    "wr_en": ["wr_addr", "wr_data"],
}

LEMMA_SBY = """[options]
mode {mode}
depth {depth}

[engines]
smtbmc z3

[script]
read_verilog exposed.v
read_verilog -formal lemmas.sv
prep -top {top}
async2sync
setundef -undriven -zero
setundef -zero -init
setundef -zero

[files]
../exposed.v
../lemmas.sv
"""


def fft_pick(directory, mutant_edits, lemmas, mode="prove", depth=1):
    names = ["drx_clock_gate.v", "drx_fft_butterfly.v", "drx_fft.v", "drx_cordic.v", "drx_demod.v", "drx_aa_compare.v",
             "drx_aa_detect.v", "drx_snr.v", "drx_capture.v"]
    for name in names:
        with open(os.path.join(directory, name), "w") as out:
            out.write(edited(name, []))
    with open(os.path.join(directory, "drx_fft_mutant.v"), "w") as out:
        out.write(edited("drx_fft.v", mutant_edits))
    shutil.copy(os.path.join(HERE, "kit_gate.v"), directory)
    modules = exposed(directory, names + ["drx_fft_mutant.v"],
                      ["drx_clock_gate", "drx_cordic", "drx_fft_butterfly", "drx_aa_compare", "drx_snr"],
                      ["drx_fft", "drx_fft_mutant", "drx_demod", "drx_aa_detect", "drx_capture"])
    text = [
        pair_lemma("lemma_fft", modules, "drx_fft", "drx_fft_mutant", {},
                   by_stage({"chan_valid": ["chan_index", "chan_i", "chan_q"]})),
        pair_lemma("lemma_demod", modules, "drx_demod", "drx_demod",
                   {"chan_index": "chan_valid", "chan_i": "chan_valid", "chan_q": "chan_valid"},
                   by_stage(DEMOD_STAGES, CORDIC_CHAINS)),
        pair_lemma("lemma_detect", modules, "drx_aa_detect", "drx_aa_detect",
                   {"sym_channel": "sym_valid", "sym_phase": "sym_valid", "sym_hard": "sym_valid", "sym_metric": "sym_valid"},
                   by_stage(DETECT_STAGES)),
        pair_lemma("lemma_capture", modules, "drx_capture", "drx_capture",
                   {"sym_channel": "sym_valid", "sym_phase": "sym_valid", "sym_soft": "sym_valid", "sym_hard": "sym_valid"},
                   by_stage(CAPTURE_STAGES)),
    ]
    with open(os.path.join(directory, "lemmas.sv"), "w") as out:
        out.write("\n".join(text))
    results = []
    for lemma in lemmas:
        step = os.path.join(directory, lemma)
        os.makedirs(step)
        results.append(run_sby(step, LEMMA_SBY.format(top=lemma, mode=mode, depth=depth)))
    if all(result == "PASS" for result in results):
        return "PASS"
    return "FAIL" if "FAIL" in results else "UNDECIDED"


# the detector's open mask also taken with channel 1, since bit 0 of the channel compare is lost
TAKE_MUTANT = [
    ("module drx_aa_detect #(", "module drx_aa_detect_mutant #("),
    ("    wire       take_mask = cand_valid & (cand_channel == 3'd0);",
     "    wire       take_mask = cand_valid & ({cand_channel[2:1], 1'b0} == 3'd0);"),
]

# the channelizer's takes without their guard, so that frames can follow each other at once
UNGUARDED = [
    ("    assign sample_take = sample_valid & (guard == 3'd0) & ~rx_clear;",
     "    assign sample_take = sample_valid & ~rx_clear;"),
]

# Frame rule at the channelizer's output, with the previous cycle held in the check's own registers: channel
# c > 0 comes in the cycle after channel c - 1, channel 0 comes after an idle cycle (the gap), and no channel
# sample follows a cycle in reset or receive clear. The channelizer is proved to keep it, and the detector proof
# takes it as given.
FRAME_RULE = """
    reg       prev_valid;
    reg [2:0] prev_index;
    reg       prev_blocked;

    always @(posedge clk) begin
        prev_valid <= chan_valid;
        prev_index <= chan_index;
        prev_blocked <= rx_clear | ~rst_n;
    end

    always @* begin
        {check} (!chan_valid || (rst_n && !prev_blocked));
        {gap} (!(chan_valid && chan_index == 3'd0) || !prev_valid);
        {check} (!(chan_valid && chan_index != 3'd0) || (prev_valid && prev_index == chan_index - 3'd1));
    end
"""

FRAMES_SBY = """[options]
mode {mode}
depth {depth}

[engines]
{engine}

[script]
read_verilog -DFUNCTIONAL kit_gate.v drx_clock_gate.v drx_pfb_coeff.v drx_pfb_mac.v drx_pfb_rotation.v drx_pfb.v
read_verilog -DFUNCTIONAL drx_fft_butterfly.v drx_fft.v drx_channelizer.v
read_verilog -formal frames.sv
prep -top frames
flatten
opt_clean
async2sync
setundef -undriven -zero
setundef -zero -init
setundef -zero

[files]
kit_gate.v
drx_clock_gate.v
drx_pfb_coeff.v
drx_pfb_mac.v
drx_pfb_rotation.v
drx_pfb.v
drx_fft_butterfly.v
drx_fft.v
drx_channelizer.v
frames.sv
"""


def channelizer_frames(directory, edits, mode, depth, engine):
    """The channelizer's output keeps the frame rule, from any samples and any receive clears."""
    names = ["drx_clock_gate.v", "drx_pfb_coeff.v", "drx_pfb_mac.v", "drx_pfb_rotation.v", "drx_pfb.v",
             "drx_fft_butterfly.v", "drx_fft.v"]
    for name in names:
        with open(os.path.join(directory, name), "w") as out:
            out.write(edited(name, []))
    with open(os.path.join(directory, "drx_channelizer.v"), "w") as out:
        out.write(edited("drx_channelizer.v", edits))
    shutil.copy(os.path.join(HERE, "kit_gate.v"), directory)
    with open(os.path.join(directory, "frames.sv"), "w") as out:
        out.write("""`default_nettype none
module frames (
    input wire        clk,
    input wire        rst_n,
    input wire        rx_clear,
    input wire        sample_valid,
    input wire [9:0]  sample_i,
    input wire [9:0]  sample_q
);
    wire        sample_take;
    wire        chan_valid;
    wire [2:0]  chan_index;
    wire [15:0] chan_i;
    wire [15:0] chan_q;

    drx_channelizer u_channelizer (
        .clk          (clk),
        .rst_n        (rst_n),
        .rx_clear     (rx_clear),
        .scan_en      (1'b0),
        .sample_valid (sample_valid),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .sample_take  (sample_take),
        .chan_valid   (chan_valid),
        .chan_index   (chan_index),
        .chan_i       (chan_i),
        .chan_q       (chan_q));
%s
endmodule
""" % FRAME_RULE.format(check="assert", gap="assert"))
    return run_sby(directory, FRAMES_SBY.format(mode=mode, depth=depth, engine=engine))


# under the whole frame rule, channel 1's candidate meets an open packet on channel 1 after a decision; the
# counterexample shows that the proof's assumptions leave that case reachable
REACH_GOAL = "!(gold_cand_valid && gold_cand_channel == 3'd1 && capture_open_mask[1])"


def take_miter(modules, gap, helpers, goal=None):
    """The demodulator feeding the detector, its mutant and the capture, which answers the detector. Every
    output and register of the two detectors is asserted equal, while the channelizer's output is free under
    the frame rule; gap is assume, or a comment to leave the idle cycle out. The helpers are the invariants that
    the induction needs. A goal is asserted alone, in place of all that."""

    def width(ports, p):
        return "" if len(ports[p]["bits"]) == 1 else "[%d:0] " % (len(ports[p]["bits"]) - 1)

    def local(p):
        return re.sub(r"[\[\].]", "_", p)

    def port(p):
        return p if re.fullmatch(r"\w+", p) else "\\%s " % p

    demod = modules["drx_demod"]["ports"]
    detect = modules["drx_aa_detect"]["ports"]
    capture = modules["drx_capture"]["ports"]
    shared = {"clk": "clk", "rst_n": "rst_n", "rx_clear": "rx_clear", "scan_en": "1'b0"}
    demod_in = dict(shared, chan_valid="chan_valid", chan_index="chan_index", chan_i="chan_i", chan_q="chan_q",
                    freeze_mask="gold_freeze_mask")
    sym = {"sym_valid": "demod_sym_valid", "sym_channel": "demod_sym_channel", "sym_phase": "demod_sym_phase",
           "sym_hard": "demod_sym_hard", "sym_metric": "demod_sym_metric", "sym_soft": "demod_sym_soft"}
    detect_in = dict(shared, open_mask="capture_open_mask", **sym)
    capture_in = dict(shared, **sym)
    for p in ("match_valid", "match_channel", "match_phase", "match_aa_index", "match_timestamp"):
        capture_in[p] = "gold_" + p

    # inputs that no unit drives are the check's own, one for each unit
    free = []
    for prefix, ports, connected in (("detect", detect, detect_in), ("capture", capture, capture_in)):
        for p in ports:
            if ports[p]["direction"] == "input" and p not in connected:
                connected[p] = "%s_%s" % (prefix, p)
                free.append("    input wire %s%s_%s" % (width(ports, p), prefix, p))

    lines = ["`default_nettype none", "module miter (", ",\n".join(["    input wire clk", "    input wire rst_n", "    input wire rx_clear",
                                           "    input wire chan_valid", "    input wire [2:0] chan_index",
                                           "    input wire [15:0] chan_i", "    input wire [15:0] chan_q"] + free), ");"]
    instances = (("demod", "drx_demod", demod, demod_in), ("gold", "drx_aa_detect", detect, detect_in),
                 ("gate", "drx_aa_detect_mutant", detect, detect_in), ("capture", "drx_capture", capture, capture_in))
    for tag, module, ports, connected in instances:
        outputs = [p for p in ports if ports[p]["direction"] == "output"]
        for p in outputs:
            lines.append("    wire %s%s_%s;" % (width(ports, p), tag, local(p)))
        connections = [".%s(%s)" % (port(p), connected[p]) for p in ports if ports[p]["direction"] == "input"]
        connections += [".%s(%s_%s)" % (port(p), tag, local(p)) for p in outputs]
        lines.append("    %s u_%s (\n        %s);" % (module, tag, ",\n        ".join(connections)))

    lines.append(FRAME_RULE.format(check="assume", gap=gap))
    lines.append("    always @* begin")
    if goal:
        lines.append("        assert (%s);\n    end\n\nendmodule" % goal)
        return "\n".join(lines) + "\n"
    for p in detect:
        if detect[p]["direction"] == "output":
            lines.append("        assert (gold_%s == gate_%s);" % (local(p), local(p)))
    if not helpers:
        lines.append("    end\n\nendmodule")
        return "\n".join(lines) + "\n"

    lines.append("")
    lines.append("        // the first stage holds the previous cycle's channel sample")
    lines.append("        assert (demod_u_cordic_norm_valid == (rst_n && prev_valid && !prev_blocked));")
    lines.append("        assert (!demod_u_cordic_norm_valid || demod_u_cordic_norm_tag == prev_index);")

    # stages from the first to the detector's candidate, each with its valid bit and channel, under the names
    # that the cut netlist gives them
    stages = [("demod_u_cordic_norm_valid", "demod_u_cordic_norm_tag"), ("demod_u_cordic_rot_valid", "demod_u_cordic_rot_tag")]
    for k in range(8):
        stages.append(("demod_u_cordic_step_%d__valid" % k, "demod_u_cordic_step_%d__tag" % k))
    stages += [("demod_phase_valid", "demod_phase_channel"), ("demod_step_valid", "demod_step_channel"),
               ("demod_corr_valid", "demod_corr_channel"), ("demod_soft_valid", "demod_soft_channel"),
               ("demod_sym_valid", "demod_sym_channel"), ("gold_cand_valid", "gold_cand_channel")]
    lines.append("")
    lines.append("        // channel c > 0 has channel c - 1 one stage ahead of it, and channel 0 an empty stage")
    for (valid, tag), (ahead_valid, ahead_tag) in zip(stages, stages[1:]):
        lines.append("        assert (!(%s && %s != 3'd0) || (%s && %s == %s - 3'd1));" % (valid, tag, ahead_valid, ahead_tag, tag))
        lines.append("        assert (!(%s && %s == 3'd0) || !%s);" % (valid, tag, ahead_valid))

    lines.append("""
        // the capture's lookup is the detector's candidate stage; behind channel 0 neither a decision nor a write
        assert (capture_lookup_valid == gold_cand_valid);
        assert (!gold_cand_valid || capture_lookup_channel == gold_cand_channel);
        assert (!(gold_cand_valid && gold_cand_channel == 3'd0) || !gold_match_valid);
        assert (!(gold_cand_valid && gold_cand_channel == 3'd0) || !capture_update_hit);

        // so the open mask that channel 1 meets is the one that channel 0 took
        assert (!(gold_cand_valid && gold_cand_channel == 3'd1) || capture_open_mask == gold_open_held);
    end

endmodule""")
    return "\n".join(lines) + "\n"


TAKE_SBY = """[options]
mode {mode}
depth {depth}

[engines]
smtbmc {solver}

[script]
read_json exposed.json
read_verilog -formal miter.sv
prep -top miter
flatten
opt_clean
async2sync
setundef -undriven -zero
setundef -zero -init
setundef -zero

[files]
exposed.json
miter.sv
"""


def detect_take(directory, gap, helpers, mode, depth, goal=None):
    names = ["drx_clock_gate.v", "drx_cordic.v", "drx_demod.v", "drx_aa_compare.v", "drx_aa_detect.v", "drx_snr.v",
             "drx_capture.v"]
    for name in names:
        with open(os.path.join(directory, name), "w") as out:
            out.write(edited(name, []))
    with open(os.path.join(directory, "drx_aa_detect_mutant.v"), "w") as out:
        out.write(edited("drx_aa_detect.v", TAKE_MUTANT))
    shutil.copy(os.path.join(HERE, "kit_gate.v"), directory)
    # the demodulator's symbol data are cut free, since no control of the detector or capture depends on them
    modules = exposed(directory, names + ["drx_aa_detect_mutant.v"],
                      ["drx_clock_gate", "drx_cordic", "drx_aa_compare", "drx_snr"],
                      ["drx_demod", "drx_aa_detect", "drx_aa_detect_mutant", "drx_capture"],
                      "drx_demod/w:sym_soft drx_demod/w:sym_hard drx_demod/w:sym_metric")
    with open(os.path.join(directory, "miter.sv"), "w") as out:
        out.write(take_miter(modules, gap, helpers, goal))
    # z3 closes the induction in seconds where yices runs for hours, and yices finds the counterexample faster
    return run_sby(directory, TAKE_SBY.format(mode=mode, depth=depth, solver="z3" if mode == "prove" else "yices"))



# group entry 13 left live in the cycle in which its hold passes
CLOSING_MUTANT = [
    ("module drx_matcher (", "module drx_matcher_mutant ("),
    ("    wire [15:0] closing_mask = closing ? (16'd1 << close[3:0]) : 16'd0;",
     "    wire [15:0] closing_mask = (closing ? (16'd1 << close[3:0]) : 16'd0) & 16'hDFFF;"),
]

# the hold also decided in the cycle before an update. Entry 0 takes the stuck bit in the self-test, since a
# short run reaches it, where entry 13 needs thirteen groups opened first.
CLOSING_BEFORE_UPDATE = [
    ("& (elapsed >= {hold_time, 4'd0}) & (state != COMPARE) & ~retry;", "& (elapsed >= {hold_time, 4'd0}) & ~retry;"),
]
CLOSING_AT_ZERO = [
    ("module drx_matcher (", "module drx_matcher_mutant ("),
    ("    wire [15:0] closing_mask = closing ? (16'd1 << close[3:0]) : 16'd0;",
     "    wire [15:0] closing_mask = (closing ? (16'd1 << close[3:0]) : 16'd0) & 16'hFFFE;"),
]

# The closing mask is read only through live, and live only in an update, where closing is always 0 because the
# hold is never decided in the cycle before one. Looking back one cycle is enough for equiv_simple to see that.
# The selection wires that read live are left unmatched, since they differ outside an update.
CLOSING_EQUIV_YS = """read_verilog drx_matcher.v drx_matcher_mutant.v
proc
flatten
opt_clean
async2sync
equiv_make -blacklist unmatched.txt drx_matcher drx_matcher_mutant equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
"""


def matcher_files(directory, base_edits, mutant_edits):
    with open(os.path.join(directory, "drx_matcher.v"), "w") as out:
        out.write(edited("drx_matcher.v", base_edits))
    with open(os.path.join(directory, "drx_matcher_mutant.v"), "w") as out:
        out.write(edited("drx_matcher.v", base_edits + mutant_edits))


def matcher_closing(directory, base_edits, mutant_edits):
    matcher_files(directory, base_edits, mutant_edits)
    with open(os.path.join(directory, "unmatched.txt"), "w") as out:
        out.write("live\nolder\npick\npick_any\npick_older\nclosing_mask\n")
    return run_yosys(directory, CLOSING_EQUIV_YS, "unproven $equiv cells")


def matcher_differ(directory, base_edits, mutant_edits, depth):
    """The matcher and its mutant side by side from reset, every register exposed and asserted equal."""
    matcher_files(directory, base_edits, mutant_edits)
    shutil.copy(os.path.join(HERE, "kit_gate.v"), directory)
    modules = exposed(directory, ["drx_matcher.v", "drx_matcher_mutant.v"], [], ["drx_matcher", "drx_matcher_mutant"])
    with open(os.path.join(directory, "miter.sv"), "w") as out:
        out.write(pair_lemma("miter", modules, "drx_matcher", "drx_matcher_mutant", {}, by_stage({})))
    return run_sby(directory, EXPOSED_SBY.format(mode="bmc", depth=depth))


# name: (step, expected result); proofs first, then the self-tests that must give a counterexample
PROOFS = {
    "capture_square": (lambda d: capture_square(d, SQUARE_MUTANT), "PASS"),
    "demod_freeze": (lambda d: demod_freeze(d, FREEZE_MUTANT), "PASS"),
    "fft_pick": (lambda d: fft_pick(d, PICK_MUTANT, ["lemma_fft", "lemma_demod", "lemma_detect", "lemma_capture"]), "PASS"),
    "combiner_drain": (lambda d: combiner_drain(d, [], ["combiner_setup.sv", "combiner_drain.sv"], "prove", 16), "PASS"),
    "dewhiten_equiv": (lambda d: dewhiten_equiv(d, "~byte_valid"), "PASS"),
    "channelizer_frames": (lambda d: channelizer_frames(d, [], "prove", 1, "abc pdr"), "PASS"),
    "detect_take": (lambda d: detect_take(d, "assume", True, "prove", 2), "PASS"),
    "matcher_closing": (lambda d: matcher_closing(d, [], CLOSING_MUTANT), "PASS"),
    "combiner_drain_early_end": (lambda d: combiner_drain(d, EARLY_END, ["combiner_setup.sv"], "bmc", 32), "FAIL"),
    "dewhiten_differ_unguarded": (dewhiten_differ, "FAIL"),
    "capture_square_stale": (lambda d: capture_square(d, SQUARE_STALE, "bmc", 12), "FAIL"),
    "capture_slots_inverted": (lambda d: capture_square(d, SLOTS_INVERTED, "bmc", 3), "FAIL"),
    "demod_freeze_at_one": (lambda d: demod_freeze(d, FREEZE_AT_ONE, "bmc", 40), "FAIL"),
    "fft_pick_wrong": (lambda d: fft_pick(d, PICK_WRONG, ["lemma_fft"], "bmc", 12), "FAIL"),
    "channelizer_frames_unguarded": (lambda d: channelizer_frames(d, UNGUARDED, "bmc", 40, "smtbmc yices"), "FAIL"),
    "detect_take_back_to_back": (lambda d: detect_take(d, "//", False, "bmc", 48), "FAIL"),
    "detect_take_reach": (lambda d: detect_take(d, "assume", False, "bmc", 48, REACH_GOAL), "FAIL"),
    "matcher_closing_before_update": (lambda d: matcher_differ(d, CLOSING_BEFORE_UPDATE, CLOSING_AT_ZERO, 24), "FAIL"),
}

# FORMAL_FAULT=NAME: the proof runs on a design with this fault and must then be reported wrong
FAULTS = {
    "channelizer_frames": lambda d: channelizer_frames(d, UNGUARDED, "prove", 1, "abc pdr"),
    "capture_square": lambda d: capture_square(d, SQUARE_STALE),
    "matcher_closing": lambda d: matcher_closing(d, CLOSING_BEFORE_UPDATE, CLOSING_MUTANT),
}


def run_one(name, build, fault):
    step, expected = PROOFS[name]
    if name == fault:
        step = FAULTS[name]
    directory = os.path.join(build, name)
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(directory)
    start = time.time()
    try:
        result = step(directory)
    except (subprocess.SubprocessError, OSError, SystemExit) as error:
        with open(os.path.join(directory, "error.log"), "w") as out:
            out.write("%s\n" % error)
        result = "UNDECIDED"
    return result, expected, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "formal"))
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    names = args.names or list(PROOFS)
    unknown = [name for name in names if name not in PROOFS]
    fault = os.environ.get("FORMAL_FAULT", "")
    if unknown or (fault and fault not in FAULTS):
        print("unknown proof: %s" % " ".join(unknown + ([fault] if fault and fault not in FAULTS else [])))
        return 1
    if fault:
        print("FORMAL_FAULT: %s runs on a design with a planted fault" % fault)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(run_one, name, args.build, fault): name for name in names}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            results[name] = future.result()
            result, expected, seconds = results[name]
            print("%-30s %-9s (expected %s) %6.0f s%s" % (name, result, expected, seconds,
                                                         "" if result == expected else "  <-- wrong"), flush=True)
    failed = [name for name in names if results[name][0] != results[name][1]]
    print("%d passed, %d failed%s" % (len(names) - len(failed), len(failed), ": " + " ".join(failed) if failed else ""))
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
