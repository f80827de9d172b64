# Routing of one net taken out of a DEF

import sys

source, changed = sys.argv[1:3]
with open(source) as handle:
    lines = handle.readlines()

# Find the first routed signal net of two connections or more
inside = False
start = None
chosen = None
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        inside = True
        continue
    if line.startswith("END NETS"):
        break
    if not inside:
        continue
    if line.lstrip().startswith("- "):
        start = number
    if start is not None and line.rstrip().endswith(";"):
        text = "".join(lines[start:number + 1])
        head = text.split("+", 1)[0]
        if "+ ROUTED" in text and "+ USE SIGNAL" in text and head.count("( ") >= 2:
            chosen = (start, number, text.split()[1])
            break
        start = None
if chosen is None:
    print(f"drop_routing: no routed signal net of two connections in the NETS section of {source}")
    sys.exit(1)

# Cut the net's statement at its routing and close it there
first, last, net = chosen
routing = next(number for number in range(first, last + 1) if "+ ROUTED" in lines[number])
kept = lines[first:routing]
prefix = lines[routing].split("+ ROUTED", 1)[0]
if prefix.strip():
    kept.append(prefix.rstrip() + " ;\n")
else:
    kept[-1] = kept[-1].rstrip("\n") + " ;\n"
lines[first:last + 1] = kept
with open(changed, "w") as handle:
    handle.writelines(lines)
print(f"drop_routing: took out the routing of net {net}")
