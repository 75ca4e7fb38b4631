#!/usr/bin/env python3
"""Equivalence proofs of surviving mutants"""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "formal"
PACKAGE = ROOT / "rtl" / "fsync_pkg.sv"


def replace_once(text, old, new, start=0):
    index = text.index(old, start)
    return text[:index] + new + text[index + len(old):]


def rename(text, module, suffix):
    return text.replace(f"module {module}", f"module {module}_{suffix}", 1)


# Mutant 24, where committed_pointer of the answer FIFO loses its reset
# Each storage entry becomes an enabled flop in place of its clock gate, which takes its enable in the cycle
# of the word, so gold and changes stand without a model of the gate cell.
def answer_write(text, suffix):
    start = text.index("    fsync_clock_gate #(")
    text = text[:start] + text[text.index(");\n", start) + len(");\n"):]
    text = replace_once(text, "    always_ff @(posedge entry_clk) begin\n      entry_data <= entry_word;\n    end\n",
                        "    always_ff @(posedge clk) begin\n      if (entry_write) begin\n        entry_data <= entry_word;\n"
                        "      end\n    end\n")
    text = text.replace("    logic entry_clk;\n", "")
    if not suffix:
        return text
    text = rename(text, "fsync_config_answer_write", suffix)
    clear = text.index("    end else if (clear) begin")
    if suffix == "mutant":
        text = replace_once(text, "      committed_pointer <= '0;\n", "")
        text = replace_once(text, "      committed_pointer <= '0;\n", "")
        text = replace_once(text, "        committed_pointer <= write_pointer;\n", "")
        text = replace_once(text, "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      answer_count_gray",
                            "  always_ff @(posedge clk) begin\n    if (clear) begin\n      committed_pointer <= '0;\n"
                            "    end else if (!rewind && commit) begin\n      committed_pointer <= write_pointer;\n    end\n  end\n\n"
                            "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      answer_count_gray")
    else:
        # The control keeps the pointer through a clear instead, which a rewind then shows
        text = replace_once(text, "      committed_pointer <= '0;\n", "", clear)
    return text


# Mutant 0, where a clear of flow 4 keeps the failed flags of its buffers
def frame_pointers_flow(text, suffix):
    text = rename(text, "fsync_frame_pointers_flow", suffix)
    if suffix == "mutant":
        clear = text.index("    end else if (clear) begin")
        text = replace_once(text, "      failed <= '0;", "      failed <= failed_next;", clear)
    else:
        # The control keeps a failed flag through the allocation that starts a new frame in its buffer
        text = replace_once(text, "      failed_next[allocate_index] = 1'b0;\n", "")
    return text


# Mutant 23, where bit 1 of the pulse stretch count reads inverted
# The count and the level are read nowhere else in fsync_video_out, so their process stands alone here.
def pulse_stretch(text, suffix):
    start = text.index("  logic [1:0] pulse_cycles;")
    end = text.index("\n  end\n", text.index("always_ff", start)) + len("\n  end\n")
    body = text[start:end].replace("  logic       pulse_level;\n", "")
    name = "pulse_stretch" if suffix == "" else f"pulse_stretch_{suffix}"
    if suffix:
        mask = "2'b10" if suffix == "mutant" else "2'b01"
        body = body.replace("  logic [1:0] pulse_cycles;",
                            f"  logic [1:0] stored;\n  logic [1:0] pulse_cycles;\n\n  assign pulse_cycles = stored ^ {mask};")
        body = body.replace("pulse_cycles <=", "stored <=")
    return (f"module {name} (\n  input  logic clk,\n  input  logic rst_n,\n  input  logic reference_pulse,\n"
            f"  output logic pulse_level\n);\n\n{body}\nendmodule\n")


# Mutant 26, where the request tag of the configuration unit loses its reset
# Only the request control of fsync_config stands here, with its inputs from the parser, the answer FIFO's room
# and the register read data, and every signal that it passes on as an output. The banks behind its three clock
# gates become enabled flops, which is what a gate that takes its enable in the cycle of the data does.
def config_control(text, suffix):
    body = text[text.index("  typedef enum"):text.index("  // Registers\n")]
    while "  fsync_clock_gate #(" in body:
        start = body.index("  fsync_clock_gate #(")
        body = body[:start] + body[body.index(");\n", start) + len(");\n"):]
    for clock, enable in (("header_clk", "take_header"), ("data_clk", "take_data"), ("read_clk", "take_read")):
        start = body.index(f"always_ff @(posedge {clock} or negedge rst_n)")
        body = body.replace(f"posedge {clock} ", "posedge clk ", 1)
        body = replace_once(body, "    end else begin\n", f"    end else if ({enable}) begin\n", start)
    if suffix == "mutant":
        body = replace_once(body, "      tag <= '0;\n", "")
        body = replace_once(body, "      tag <= word[31:16];\n", "")
        body += "  always_ff @(posedge clk) begin\n    if (take_header) begin\n      tag <= word[31:16];\n    end\n  end\n\n"
    elif suffix == "control":
        # The control lets only the second and later headers after a reset load the tag, so the first
        # answer after a reset carries the reset value
        body = replace_once(body, "      tag <= word[31:16];\n", "      if (tag_loaded) begin\n        tag <= word[31:16];\n      end\n")
        body = replace_once(body, "  assign take_read = state == READ;\n",
                            "  assign take_read = state == READ;\n\n  logic tag_loaded;\n\n"
                            "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n"
                            "      tag_loaded <= 1'b0;\n    end else if (take_header) begin\n      tag_loaded <= 1'b1;\n"
                            "    end\n  end\n")
    name = "config_control" if suffix == "" else f"config_control_{suffix}"
    inputs = [("room", "logic"), ("read_data", "logic [31:0]")]
    outputs = [("take_command", "logic"), ("word", "logic [31:0]"), ("write_strobe", "logic"), ("write_data", "logic [31:0]"),
               ("answer_idle", "logic"), ("command_count", "logic [7:0]"), ("answer_write", "logic"),
               ("answer_word", "logic [31:0]"), ("answer_last", "logic"), ("commit", "logic"), ("rewind", "logic"),
               ("config_drop_event", "logic")]
    ports = ["  input  logic         clk", "  input  logic         rst_n", "  input  logic         cfgreq_valid",
             "  output logic         cfgreq_ready", "  input  logic [127:0] cfgreq_data", "  input  logic [4:0]   cfgreq_bytes",
             "  input  logic         cfgreq_first", "  input  logic         cfgreq_last", "  input  logic [31:0]  cfgreq_src_ip",
             "  input  logic [15:0]  cfgreq_src_port", "  input  logic [15:0]  cfgreq_length"]
    ports += [f"  input  {kind} port_{signal}" for signal, kind in inputs]
    ports += [f"  output {kind} port_{signal}" for signal, kind in outputs]
    links = "".join(f"  assign {signal} = port_{signal};\n" for signal, _ in inputs)
    links += "".join(f"  assign port_{signal} = {signal};\n" for signal, _ in outputs)
    return f"module {name}\n  import fsync_pkg::*;\n(\n" + ",\n".join(ports) + "\n);\n\n" + body + links + "\nendmodule\n"


CASES = [
    ("answer_write", "rtl/fsync_config_answer_write.sv", "fsync_config_answer_write", answer_write, True),
    ("frame_pointers_flow", "rtl/fsync_frame_pointers_flow.sv", "fsync_frame_pointers_flow", frame_pointers_flow, False),
    ("pulse_stretch", "rtl/fsync_video_out.sv", "pulse_stretch", pulse_stretch, True),
    ("config_control", "rtl/fsync_config.sv", "config_control", config_control, True),
]


def prove(name, source, gold, gold_text, gate, gate_text):
    folder = BUILD / f"{name}_{gate.rsplit('_', 1)[1]}"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "gold.sv").write_text(gold_text)
    (folder / "gate.sv").write_text(gate_text)

    # Miter from a start of zeros, assertions removed, asynchronous resets as synchronous ones
    (folder / "miter.ys").write_text(f"""read_slang {PACKAGE} gold.sv --top {gold}
read_slang {PACKAGE} gate.sv --top {gate}
proc
chformal -remove
async2sync
setundef -undriven -zero
setundef -init -zero
opt_clean
miter -equiv -flatten -make_assert {gold} {gate} miter
hierarchy -top miter
opt -fast
write_rtlil miter.il
""")
    (folder / "prove.sby").write_text("""[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il
""")
    with open(folder / "yosys.log", "w") as log:
        if subprocess.run(["yosys", "-q", "miter.ys"], cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode:
            return "ERROR"
    with open(folder / "sby.log", "w") as log:
        subprocess.run(["sby", "-f", "prove.sby"], cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    status = (folder / "prove" / "status")
    return status.read_text().split()[0] if status.exists() else "ERROR"


def main():
    failures = 0
    for name, source, module, mutate, extract in CASES:
        text = (ROOT / source).read_text()
        gold_text = mutate(text, "") if extract else text
        for suffix, expected in (("mutant", "PASS"), ("control", "FAIL")):
            print(f"{name}: proving the {suffix} against {source}", flush=True)
            result = prove(name, source, module, gold_text, f"{module}_{suffix}", mutate(text, suffix))
            verdict = "as expected" if result == expected else f"expected {expected}"
            print(f"{name}: {suffix} {result}, {verdict}", flush=True)
            failures += result != expected
    print("equivalent mutants: " + ("all proved, every control fails" if failures == 0 else f"{failures} unexpected results"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
