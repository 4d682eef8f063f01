import sys
from pathlib import Path

# MUTANTS
# Each changes one path and keeps the rest of the design. The root mutants
# add one register on a root path. read_gate_late opens level 5's read gate
# one cycle late; read_gate_stale closes level 7's read gate on every other
# cycle, so its banks keep the last word read, which the plain testbench
# passes on the workload.
MUTANTS = {
    "root_copy_late": (
        "bse.sv",
        [
            ("  logic [45:0]  root_q2;\n",
             "  logic [45:0]  root_q2;\n  logic [45:0]  root_q3;\n"),
            ("    .root_skip_key(root_q2),\n",
             "    .root_skip_key(root_q3),\n"),
            ("    root_moving <= root_changed;\n  end\n",
             "    root_moving <= root_changed;\n  end\n\n"
             "  always_ff @(posedge clk) begin\n    root_q3 <= root_q2;\n  end\n"),
        ],
    ),
    "root_replace_late": (
        "bse_heap.sv",
        [
            ("  assign entry_key[1] = root_q;\n",
             "  logic [45:0] root_late_q;\n\n"
             "  always_ff @(posedge clk) begin\n    root_late_q <= root_q;\n  end\n\n"
             "  assign entry_key[1] = root_late_q;\n"),
        ],
    ),
    "read_gate_late": (
        "bse_heap.sv",
        [
            ("  // REGISTER-FILE LEVELS\n",
             "  logic read_clock_late_q;\n\n"
             "  always_ff @(posedge clk) begin\n    read_clock_late_q <= valid_q[3];\n  end\n\n"
             "  // REGISTER-FILE LEVELS\n"),
            ("        .read_clock_enable (valid_q[r-2]),\n",
             "        .read_clock_enable (r == 5 ? read_clock_late_q : valid_q[r-2]),\n"),
        ],
    ),
    "read_gate_stale": (
        "bse_heap.sv",
        [
            ("  // REGISTER-FILE LEVELS\n",
             "  logic read_clock_skip_q;\n\n"
             "  always_ff @(posedge clk) begin\n    read_clock_skip_q <= ~read_clock_skip_q;\n  end\n\n"
             "  // REGISTER-FILE LEVELS\n"),
            ("        .read_clock_enable (valid_q[r-2]),\n",
             "        .read_clock_enable (r == 7 ? valid_q[r-2] & read_clock_skip_q : valid_q[r-2]),\n"),
        ],
    ),
}

mutant, folder = sys.argv[1], Path(sys.argv[2])
name, edits = MUTANTS[mutant]
path = folder / name
text = path.read_text()

# A frozen anchor that moved would leave the copy unchanged, so stop instead.
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{mutant}: anchor not found once in {path}: {old.strip()}")
    text = text.replace(old, new)

path.write_text(text)
print(f"{mutant}: {path} changed")
