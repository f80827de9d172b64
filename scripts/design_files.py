#!/usr/bin/env python3
"""Design file lists"""

import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = {"lane": "mlsd_lane", "adapt": "mlsd_adapt", "slice": "mlsd_slice"}
MODEL = "model/mlsd_model_pkg.sv"
ECO_LEVELS = ("lane", "slice")
ECO_COPY = "build/eco/"
METAL_COPY = "build/eco_metal/"
CROSSING_COPY = "build/eco_crossing/"
GRADES = "constraints/grades.tcl"
GRADE = "g110"


def grade_period_ns(grade):
    text = (ROOT / GRADES).read_text()
    found = re.search(r"^set grade_periods \{([^}]*)\}", text, flags=re.M)
    if not found:
        sys.exit(f"design_files: no grade_periods in {GRADES}")
    periods = dict(zip(*[iter(found.group(1).split())] * 2))
    if grade not in periods:
        sys.exit(f"design_files: no period for {grade} in {GRADES}")
    return int(periods[grade]) / 1000.0


def code_of(path):
    text = path.read_text(errors="replace")
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def packages_first(paths, first):
    def key(path):
        return (path.name != first, "package" not in declared[path], path.name)
    return sorted(paths, key=key)


# Find the modules and packages of every source
sources = sorted((ROOT / "rtl").glob("*.sv"))
code = {path: code_of(path) for path in sources}
declared = {path: " ".join(re.findall(r"\b(module|package)\s+\w+", code[path])) for path in sources}
owner = {name: path for path in sources for name in re.findall(r"\b(?:module|package)\s+(\w+)", code[path])}

# Follow the instances down from a top
def below(top):
    found, waiting = set(), [owner[top]]
    while waiting:
        path = waiting.pop()
        if path in found:
            continue
        found.add(path)
        words = set(re.findall(r"\w+", code[path]))
        waiting += [owner[name] for name in words & owner.keys() if owner[name] not in found]
    return found


# Write each level's lists
# Declaration order: the window record, the checker class, then the bench module
bench_files = [ROOT / "tb" / name for name in ("mlsd_window_record.sv", "mlsd_slice_checker.sv", "mlsd_slice_tb.sv")]
for level, top in LEVELS.items():
    if top not in owner:
        sys.exit(f"design_files: no source defines {top}")
    design_path = ROOT / "designs" / f"{level}.json"
    design = json.loads(design_path.read_text())
    own = packages_first(below(top), "mlsd_pkg.sv")
    rest = packages_first(set(sources) - set(own), "mlsd_pkg.sv")
    design["files"] = [str(path.relative_to(ROOT)) for path in own]
    design["bench"]["files"] = [str(path.relative_to(ROOT)) for path in rest] + [MODEL] + [
        str(path.relative_to(ROOT)) for path in bench_files]
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_files: {level}: {len(own)} design files, {len(rest)} more for the bench, {len(bench_files)} bench files")

    # The ECO's levels read the patched copy under build/eco, and keep their own list of runs
    if level not in ECO_LEVELS:
        continue
    eco_path = ROOT / "designs" / f"{level}_eco.json"
    eco = json.loads(json.dumps(design))
    eco["files"] = [ECO_COPY + name for name in design["files"]]
    eco["bench"]["files"] = [ECO_COPY + name if not name.startswith("sim/") else name for name in design["bench"]["files"]]
    eco["model"] = ECO_COPY + design["model"]
    if eco_path.exists():
        eco["bench"]["plusargs"] = json.loads(eco_path.read_text())["bench"]["plusargs"]
    eco_path.write_text(json.dumps(eco, indent=2) + "\n")
    print(f"design_files: {level}_eco: the same lists in {ECO_COPY}")

    # Release 1.3 changes the top alone, from the copy with both releases' patches
    if level != "slice":
        continue
    metal_path = ROOT / "designs" / "slice_metal.json"
    metal = json.loads(json.dumps(eco).replace(ECO_COPY, METAL_COPY))
    if metal_path.exists():
        metal["bench"]["plusargs"] = json.loads(metal_path.read_text())["bench"]["plusargs"]
    metal_path.write_text(json.dumps(metal, indent=2) + "\n")
    print(f"design_files: slice_metal: the same lists in {METAL_COPY}")

# The 1.10 GHz grade of release 1.3 runs every level from the copy with both releases' patches, at the grade's period
for level in LEVELS:
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    grade_path = ROOT / "designs" / f"{level}_{GRADE}.json"
    grade = json.loads(json.dumps(design))
    grade["files"] = [METAL_COPY + name for name in design["files"]]
    grade["bench"]["files"] = [METAL_COPY + name if not name.startswith("sim/") else name for name in design["bench"]["files"]]
    grade["model"] = METAL_COPY + design["model"]
    for clock in grade["clocks"]:
        if clock["port"] == "clk_core":
            clock["period_ns"] = clock["target_ns"] = grade_period_ns(GRADE)
    if grade_path.exists():
        grade["bench"]["plusargs"] = json.loads(grade_path.read_text())["bench"]["plusargs"]
    grade_path.write_text(json.dumps(grade, indent=2) + "\n")
    print(f"design_files: {level}_{GRADE}: the same lists in {METAL_COPY}, core period {grade_period_ns(GRADE)} ns")

# Releases 1.3.1 and 1.4.1 change the top alone, from the copy with the crossing's patches, at each grade's period
slice = json.loads((ROOT / "designs" / "slice_metal.json").read_text())
for name, grade in (("slice_crossing", "g105"), ("slice_crossing_g110", GRADE)):
    crossing_path = ROOT / "designs" / f"{name}.json"
    crossing = json.loads(json.dumps(slice).replace(METAL_COPY, CROSSING_COPY))
    for clock in crossing["clocks"]:
        if clock["port"] == "clk_core":
            clock["period_ns"] = clock["target_ns"] = grade_period_ns(grade)
    if crossing_path.exists():
        crossing["bench"]["plusargs"] = json.loads(crossing_path.read_text())["bench"]["plusargs"]
    crossing_path.write_text(json.dumps(crossing, indent=2) + "\n")
    print(f"design_files: {name}: the same lists in {CROSSING_COPY}, core period {grade_period_ns(grade)} ns")
