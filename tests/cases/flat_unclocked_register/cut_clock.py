# Tie the clock pin of a netlist's first functional register low

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Take the first scan flop that is not a spare, and its clock connection up to the end of the instance
found = None
for match in re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\(", text, re.M):
    if not match.group(1).lstrip("\\").startswith("spare_"):
        found = match
        break
if found is None:
    sys.exit("cut_clock: no functional scan flop in " + source)
end = text.index(";", found.end())
body = text[found.end():end]
cut, count = re.subn(r"\.CLK\([^)]*\)", ".CLK(1'b0)", body)
if count != 1:
    sys.exit(f"cut_clock: {found.group(1)} has {count} clock pins")
open(target, "w").write(text[:found.end()] + cut + text[end:])
print(found.group(1).lstrip("\\"))
