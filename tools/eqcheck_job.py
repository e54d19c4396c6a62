"""Write an equivalence job of a netlist against the RTL's reference."""

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--constant", action="append", default=[])
parser.add_argument("--reset", action="append", default=[])
parser.add_argument("--hints", action="append", default=[])
parser.add_argument("--lib", action="append", default=[])
arguments = parser.parse_args()


def listed(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def mapped(pairs):
    return "{" + ", ".join(f"{name}: {value}" for name, value in (pair.split("=") for pair in pairs)) + "}"



lines = [
    "input_paths:",
    "  - ['in/reference.v']",
    "  - ['in/netlist.v']",
    f"verilog_design1_top: '{arguments.top}'",
    f"verilog_design2_top: '{arguments.top}'",
    f"liberty_files: {listed(arguments.lib)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {listed(arguments.clock)}",
    f"constants: {mapped(arguments.constant)}",
    f"reset: {mapped(arguments.reset)}",
    "reset_cycles: 2",
    f"hints: {listed(arguments.hints)}",
    "budget_wall_s: 900",
    "threads: 4",
    "report_json: report.json",
]
print("\n".join(lines))
