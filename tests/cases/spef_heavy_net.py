"""Copy a SPEF with the capacitance of the net that reaches one pin scaled up.

usage: spef_heavy_net.py SPEF_IN SPEF_OUT INSTANCE:PIN FACTOR
"""
import re
import sys

source, target, pin, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

with open(source) as handle:
    lines = handle.read().split("\n")

# names may stand in the name map as *N
names = {}
for line in lines:
    match = re.match(r"^(\*\d+) (\S+)$", line)
    if match:
        names[match.group(1)] = match.group(2)


def plain(token):
    head, _, tail = token.partition(":")
    return names.get(head, head) + (":" + tail if tail else "")


# the net whose connections name the pin
start = None
for index, line in enumerate(lines):
    if line.startswith("*D_NET "):
        net_start = index
    elif line.startswith("*I ") and plain(line.split()[1]) == pin:
        start = net_start
        break
if start is None:
    sys.exit(f"no net reaches {pin} in {source}")

# every capacitance of that net, and its total, scaled
section = None
index = start
while not lines[index].startswith("*END"):
    line = lines[index]
    if line.startswith("*D_NET "):
        fields = line.split()
        fields[2] = f"{float(fields[2]) * factor:g}"
        lines[index] = " ".join(fields)
    elif line.startswith("*"):
        section = line.split()[0]
    elif section == "*CAP" and line.strip():
        fields = line.split()
        fields[-1] = f"{float(fields[-1]) * factor:g}"
        lines[index] = " ".join(fields)
    index += 1

with open(target, "w") as handle:
    handle.write("\n".join(lines))
print(f"{plain(lines[start].split()[1])}: capacitance scaled by {factor:g} in {target}")
