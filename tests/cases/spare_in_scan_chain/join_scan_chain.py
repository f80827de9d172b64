# Spare flip-flop joined to a scan chain

import re
import sys

source, changed, spare = sys.argv[1:4]
with open(source) as handle:
    lines = handle.readlines()

# Find the spare's SI on its tie net and a functional register's SI net
pin = f"( {spare} SI )"
register = re.compile(r"\( (?!spare_)(\S+) SI \)")
inside = False
net_line = None
tie_line = None
target = None
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        inside = True
    elif line.startswith("END NETS"):
        break
    if not inside:
        continue
    if line.lstrip().startswith("- "):
        net_line = number
    if pin in line:
        tie_line = number
    if target is None:
        match = register.search(line)
        if match:
            target = (net_line, lines[net_line].split()[1], match.group(1))
if tie_line is None or target is None:
    print(f"join_scan_chain: no {pin} in a net, or no register SI pin in the NETS section of {source}")
    sys.exit(1)

# Move the pin onto the scan net
lines[tie_line] = lines[tie_line].replace(pin + " ", "", 1).replace(pin, "", 1)
first = lines[target[0]]
name_end = first.index(target[1]) + len(target[1])
lines[target[0]] = f"{first[:name_end]} {pin}{first[name_end:]}"
with open(changed, "w") as handle:
    handle.writelines(lines)
print(f"join_scan_chain: moved {spare}/SI to net {target[1]}, which holds {target[2]}/SI")
