# Spare groups of the levels

import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MIX = os.path.join(ROOT, "flow", "spares", "mix.tsv")
LEVELS = os.path.join(ROOT, "flow", "spares", "levels.tsv")
NAME = re.compile(r"spare_g(\d\d)_([a-z0-9]+)_(\d+)")
TIE_KINDS = {"low": "tielo", "high": "tiehi"}
TIE_OUTPUTS = {"tielo": "L", "tiehi": "H"}


class PlanError(Exception):
    pass


def rows(path, header):
    if not os.path.isfile(path):
        raise PlanError(f"no {path}")
    found = None
    result = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if found is None:
                found = fields
                if found[:len(header)] != header:
                    raise PlanError(f"{path} line {number}: header is not {' '.join(header)}")
                continue
            if len(fields) != len(found):
                raise PlanError(f"{path} line {number}: {len(fields)} fields, not {len(found)}")
            result.append((number, dict(zip(found, fields))))
    if found is None:
        raise PlanError(f"{path} has no header")
    return result


class Plan:
    def __init__(self, level):
        self.level = level

        # Mix of one group
        self.mix = {}
        for number, row in rows(MIX, ["kind", "cell", "count", "tie"]):
            kind = row["kind"]
            if not re.fullmatch(r"[a-z0-9]+", kind) or kind in self.mix:
                raise PlanError(f"{MIX} line {number}: kind '{kind}' is not a new lower-case word")
            if not row["count"].isdigit() or int(row["count"]) < 1:
                raise PlanError(f"{MIX} line {number}: count '{row['count']}' is not a positive number")
            tie = row["tie"]
            if (kind in TIE_OUTPUTS) != (tie == "-") or (tie != "-" and tie not in TIE_KINDS):
                raise PlanError(f"{MIX} line {number}: tie '{tie}' does not fit kind {kind}")
            self.mix[kind] = (row["cell"], int(row["count"]), tie)
        for kind in TIE_OUTPUTS:
            if self.mix.get(kind, (None, 0))[1] != 1:
                raise PlanError(f"{MIX} must hold exactly one {kind} in a group")

        # This level's groups
        for number, row in rows(LEVELS, ["level", "groups", "distance_um", "halo_um", "regions"]):
            if row["level"] != level:
                continue
            try:
                self.groups = int(row["groups"])
                self.distance = float(row["distance_um"])
                self.halo = float(row["halo_um"])
            except ValueError:
                raise PlanError(f"{LEVELS} line {number}: cannot read the figures of {level}")
            if not 1 <= self.groups <= 99:
                raise PlanError(f"{LEVELS} line {number}: {self.groups} groups do not fit two digits")
            break
        else:
            raise PlanError(f"{LEVELS} has no level {level}")

    def cells_in_group(self):
        return sum(count for _, count, _ in self.mix.values())

    # Group, kind and index of a spare name, or the reason it breaks the naming
    def parse(self, name, cell):
        match = NAME.fullmatch(name)
        if not match:
            return None, "does not read spare_gNN_KIND_K"
        group, kind, index = int(match.group(1)), match.group(2), int(match.group(3))
        if not 1 <= group <= self.groups:
            return None, f"is in group {match.group(1)}, outside 01 to {self.groups:02d}"
        if kind not in self.mix:
            return None, f"has kind {kind}, which the mix does not hold"
        expected, count, _ = self.mix[kind]
        if not 1 <= index <= count or match.group(3) != str(index):
            return None, f"has index {match.group(3)}, outside 1 to {count} for kind {kind}"
        if cell != expected:
            return None, f"is a {cell}, not a {expected}"
        return (group, kind, index), None
