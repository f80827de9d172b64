#!/usr/bin/env python3
"""Arcs of two Liberty views of one cell, pin by pin"""

import re
import sys


def blocks(text, start, keyword):
    """Yield (argument, body) of each group KEYWORD (ARG) { BODY } at the top of TEXT[start:]"""
    for match in re.finditer(keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text[start:]):
        begin = start + match.end()
        depth, index = 1, begin
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[begin:index - 1]


def arcs(path):
    """Table values by (pin, related pin, timing type, table) for every pin of a Liberty file"""
    text = open(path).read()
    templates = {name: body for name, body in blocks(text, 0, r"\blu_table_template")}
    found = {}
    for pin, body in blocks(text, 0, r"\bpin"):
        for _, timing in blocks(body, 0, r"\btiming"):
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", timing)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)", timing)
            key = (pin, related.group(1) if related else "", kind.group(1) if kind else "combinational")
            for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                          "rise_constraint", "fall_constraint"):
                for template, values in blocks(timing, 0, r"\b" + table):
                    found[key + (table,)] = grid(values, templates.get(template, ""))
    return found


def numbers(text):
    return [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def grid(body, template):
    """Table entries by their index point; the writer picks each view's indices, so only shared points compare"""
    first = re.search(r"index_1\s*\((.*?)\)\s*;", body, re.S) or re.search(r"index_1\s*\((.*?)\)\s*;", template, re.S)
    second = re.search(r"index_2\s*\((.*?)\)\s*;", body, re.S) or re.search(r"index_2\s*\((.*?)\)\s*;", template, re.S)
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    rows = numbers(first.group(1)) if first else [0.0]
    columns = numbers(second.group(1)) if second else [0.0]
    if len(values) != len(rows) * len(columns):
        sys.exit(f"compare_liberty: a table of {len(values)} entries on a {len(rows)} x {len(columns)} index")
    return {(row, column): values[i * len(columns) + j] for i, row in enumerate(rows) for j, column in enumerate(columns)}


if len(sys.argv) != 4:
    sys.exit("usage: compare_liberty.py OLD.lib NEW.lib PIN_PREFIX")
old, new, prefix = arcs(sys.argv[1]), arcs(sys.argv[2]), sys.argv[3]
if not old or not new:
    sys.exit("compare_liberty: no arcs read")
if set(old) != set(new):
    print(f"compare_liberty: arcs differ in kind: {len(set(old) ^ set(new))} only in one view")
    sys.exit(1)
groups = {"pins " + prefix + "*": [k for k in old if k[0].startswith(prefix)],
          "other pins": [k for k in old if not k[0].startswith(prefix)]}
for name, keys in groups.items():
    delays = [k for k in keys if k[3] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
    changes = [new[k][point] - old[k][point] for k in delays for point in set(old[k]) & set(new[k])]
    if not changes:
        sys.exit(f"compare_liberty: {name}: no index point shared by both views")
    print(f"compare_liberty: {name}: {len(delays)} delay and constraint tables, {len(changes)} shared points, "
          f"change {min(changes):+.2f} to {max(changes):+.2f}")
