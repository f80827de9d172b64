#!/usr/bin/env python3
# Netlist copy without one output port
#   remove_port.py PORT IN.v OUT.v
# The port's drivers stay in place on a wire of their own, so the copy keeps every cell of the netlist.

import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# Split off the module header
if len(re.findall(r'^\s*module\s', text, re.M)) != 1:
    sys.exit(f"remove_port: {source} must hold exactly one module")
header, semicolon, body = text.partition(';')

# Drop the port from the header
header, count = re.subn(rf'\s*\b{port}\b\s*,|,\s*\b{port}\b(?=\s*\))', '', header)
if count != 1:
    sys.exit(f"remove_port: {port} found {count} times in the port list of {source}")

# Turn the declaration into a wire
declaration = re.compile(rf'^\s*output\s*(\[[^\]]*\])?\s*{port}\s*;', re.M)
match = declaration.search(body)
if match is None:
    sys.exit(f"remove_port: no output declaration of {port} in {source}")
wire = f'{port}_removed'
body = body[:match.start()] + f'\n wire {match.group(1) or ""} {wire};' + body[match.end():]

# Move the drivers onto the wire, leaving pin names of instances alone
body, count = re.subn(rf'(?<![.\w\\]){port}\b', wire, body)
if re.search(rf'(?<![.\w\\]){port}\b', body):
    sys.exit(f"remove_port: {port} is still referenced in {source}")

open(target, 'w').write(header + semicolon + body)
print(f"remove_port: {port} taken off {source}, {count} references moved to {wire}")
