"""Write an equivalence job of a netlist against the RTL's reference."""

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--constant", action="append", default=[])
parser.add_argument("--reset", action="append", default=[])
parser.add_argument("--reset-cycles", type=int, default=2)
parser.add_argument("--hints", action="append", default=[])
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
parser.add_argument("--budget", type=int, default=600)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()


def listed(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def mapped(pairs):
    return "{" + ", ".join(f"{name}: {value}" for name, value in (pair.split("=") for pair in pairs)) + "}"


# Both sides read the reference's list of black boxes
lines = [
    "input_paths:",
    "  - ['in/reference.v', 'in/reference.v.boxes']",
    "  - ['in/netlist.v', 'in/reference.v.boxes']",
    f"verilog_design1_top: '{arguments.top}'",
    f"verilog_design2_top: '{arguments.top}'",
    f"liberty_files: {listed(arguments.lib)}",
    "mode: replace",
    f"golden_x: {arguments.golden_x}",
    "coarse_cells: true",
    f"clock: {listed(arguments.clock)}",
    f"constants: {mapped(arguments.constant)}",
    f"reset: {mapped(arguments.reset)}",
    f"reset_cycles: {arguments.reset_cycles}",
    f"hints: {listed(arguments.hints)}",
    f"budget_wall_s: {arguments.budget}",
    f"threads: {arguments.threads}",
    "report_json: report.json",
    "log_file: detail.log",
]
print("\n".join(lines))
