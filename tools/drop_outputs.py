"""Turn output ports of a flat netlist into inner wires."""

import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

# Drop the names from the module's port list
head, _, rest = text.partition(");")
ports = [port.strip() for port in head[head.index("(") + 1:].split(",")]
kept = [port for port in ports if port not in names]
head = head[:head.index("(") + 1] + ", ".join(kept)

# Declare them as wires
pattern = r"^(\s*)output(\s+\[[^\]]+\])?\s+(" + "|".join(map(re.escape, names)) + r")\s*;"
rest = re.sub(pattern, r"\1wire\2 \3;", rest, flags=re.M)

sys.stdout.write(head + ");" + rest)
