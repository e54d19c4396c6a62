#!/bin/sh
# Count the flops of each top unit with Yosys, banks and macros left out
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/top/count"
mkdir -p "$out"

# Empty stand-ins for the banks, the buffer macros and the clock gate cell
python3 - "$root" "$out" <<'PY'
import re, sys
root, out = sys.argv[1], sys.argv[2]
for path in ("rtl/l2s_bank.sv", "sim/macros/fakeregfile_128x64.sv", "sim/cells/ICGx2_ASAP7_75t_R.sv"):
    text = open(f"{root}/{path}").read()
    header = text[text.index("module"):text.index(");") + 2]
    name = re.search(r"module\s+(\w+)", header).group(1)
    open(f"{out}/{name}_stub.sv", "w").write(header + "\nendmodule\n")
PY

echo "reading the top with stand-ins for the banks and macros"
files=$(ls "$root"/rtl/l2s_*.sv | grep -v -e l2s_bank -e l2s_sram_256 -e l2s_sram_64 | tr "\n" " ")
TMPDIR=/tmp yosys -q -p "read_slang --top l2s_slice $files $out/*_stub.sv; hierarchy -top l2s_slice; proc; flatten; memory_collect; write_json $out/slice.json" > "$out/yosys.log" 2>&1

python3 - "$out/slice.json" <<'PY'
import json, re, sys
design = json.load(open(sys.argv[1]))
cells = design["modules"]["l2s_slice"]["cells"]
units = {}
instances = {}
for name, cell in cells.items():
    kind = cell["type"]
    if "dff" in kind:
        bits = int(cell["parameters"]["WIDTH"], 2)
    elif kind == "$mem_v2":
        bits = int(cell["parameters"]["SIZE"], 2) * int(cell["parameters"]["WIDTH"], 2)
    else:
        continue
    first = re.sub(r"^\$?(driver\$)?", "", name).split(".")[0]
    unit = re.sub(r"\[\d+\]$", "", first)
    units[unit] = units.get(unit, 0) + bits
    instances.setdefault(unit, set()).add(first)
total = 0
print(f"{'unit':16s} {'instances':>9s} {'flops':>6s}")
for unit in sorted(units):
    print(f"{unit:16s} {len(instances[unit]):9d} {units[unit]:6d}")
    total += units[unit]
print(f"{'total':16s} {'':9s} {total:6d}")
PY
