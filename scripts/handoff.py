#!/usr/bin/env python3
# Hand-off folder and manifest

import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

build = os.environ.get("BUILD", "build")
handoff = os.environ.get("HANDOFF", os.path.join(build, "handoff"))
flat_work = os.environ.get("FLAT_WORK", os.path.join(build, "checks", "flat"))
levels = os.environ.get("LEVELS", "lane adapt slice").split()
sessions = os.environ.get("FLAT_SESSIONS", "func_SS func_FF shift_SS shift_FF").split()
allow_changes = os.environ.get("HANDOFF_CHANGES", "") == "allow"
release = os.environ.get("RELEASE", "1.0")
report_names = dict(pair.split("=", 1) for pair in os.environ.get("REPORTS", "").split())

# Files that rest on an estimated view, by the start of their name in the hand-off folder
ESTIMATES = [
    ("lane/mlsd_lane_", ".lib", "estimate: SRAM arcs from the macro's typical-only view"),
    ("adapt/mlsd_adapt_", ".lib", "estimate: SRAM arcs from the macro's typical-only view"),
    ("slice/mlsd_slice_", ".lib", "estimate: SRAM arcs inside the partitions from the macro's typical-only view"),
    ("timing/", "", "estimate: SRAM delays from the typical-only view with a 10% derate"),
    ("supply/", "", "estimate: each partition's power at its own workload, SRAMs at the typical view"),
]


def fail(message):
    print(f"handoff: FAIL, {message}")
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def step_name(stamp, name):
    if stamp == "commit":
        return "repository"
    if name == "timing/port_budgets.tsv":
        return "port budget report"
    if stamp.startswith(flat_work):
        return "flat timing"
    level = os.path.basename(os.path.dirname(stamp))
    stage = os.path.basename(stamp)[: -len(".stamp")]
    if level == "budgets":
        return f"{stage.split('_')[0]} budget set"
    if level.endswith("_eco") and stage == "final":
        return f"{level[:-4]} LLR saturation ECO"
    if level.endswith("_spare") and stage == "final":
        return f"{level[:-6]} spare cells"
    return {"gds": f"{level} GDS", "views": f"{level} views", "handoff_sdc": f"{level} hand-off constraints",
            "spare_map": f"{level[:-6]} spare map"}.get(
        stage, f"{level} {stage} stage"
    )


def made_by(source, stamp):
    if stamp == "commit":
        return git("log", "-1", "--format=%h", "--abbrev=7", "--", source)
    record = stamp + ".commit"
    if not os.path.isfile(record):
        fail(f"no commit is recorded for {source} ({record} is missing); rebuild it from a clean checkout")
    with open(record) as handle:
        return handle.read().strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def note_for(name, commit):
    notes = []
    for start, end, note in ESTIMATES:
        if name.startswith(start) and name.endswith(end):
            notes.append(note)
    if commit.endswith("+changes"):
        notes.append("made with uncommitted changes")
    return "; ".join(notes)


def read_key_values(path):
    values = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                key, _, value = line.rstrip("\n").partition("=")
                values[key] = value
    return values


# Read the list of files
with open(sys.argv[1]) as handle:
    entries = [line.strip().split("=") for line in handle if line.strip()]
for entry in entries:
    if len(entry) != 3:
        fail(f"unparsed entry {'='.join(entry)} in {sys.argv[1]}")
print(f"handoff: {len(entries)} files listed")

# Check the checkout
head = git("rev-parse", "--short=7", "HEAD")
changes = git("status", "--porcelain", "--untracked-files=no")
if changes and not allow_changes:
    fail(f"the checkout has uncommitted changes; commit them or set HANDOFF_CHANGES=allow:\n{changes}")

# Check that every flat timing session finished
for session in sessions:
    status_file = os.path.join(flat_work, session, "status")
    status = open(status_file).read().strip() if os.path.isfile(status_file) else "missing"
    if status != "0":
        fail(f"flat timing session {session} did not finish (status {status})")
flat_result = open(os.path.join(flat_work, "result")).read().strip()
budget_result = open(os.path.join(flat_work, "port_budgets.result")).read().strip()

# Copy the files
if os.path.isdir(handoff):
    shutil.rmtree(handoff)
rows = []
for source, name, stamp in entries:
    if not os.path.isfile(source):
        fail(f"missing {source}")
    commit = made_by(source, stamp)
    target = os.path.join(handoff, name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)
    made = datetime.datetime.fromtimestamp(os.path.getmtime(source), datetime.timezone.utc)
    rows.append([name, sha256(target), str(os.path.getsize(target)), step_name(stamp, name), commit,
                 made.strftime("%Y-%m-%dT%H:%M:%SZ"), note_for(name, commit)])
    print(f"handoff: {name} from {source}, made at {commit}")

# Write the supply figures of each level from its sign-off run
figures = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
           "ir_drop_pct", "ir_drop_mv", "clock_latency_ns"]
reports = {level: os.path.join(build, "signoff", report_names.get(level, level), "report.json") for level in levels}
missing = [path for path in reports.values() if not os.path.isfile(path)]
signoff_run = read_key_values(os.path.join(build, "signoff_run.txt"))
if missing:
    print(f"handoff: no supply table, since no sign-off report is in {', '.join(missing)}")
else:
    name = "supply/levels.tsv"
    target = os.path.join(handoff, name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as table:
        table.write("\t".join(["level", "verdict"] + figures) + "\n")
        for level, path in reports.items():
            report = json.load(open(path))
            absent = [figure for figure in figures if figure not in report.get("figures", {})]
            if absent:
                fail(f"{path} has no {', '.join(absent)}")
            values = [f"{report['figures'][figure]:.4g}" for figure in figures]
            table.write("\t".join([report_names.get(level, level), report["verdict"]] + values) + "\n")
    commit = signoff_run.get("commit", "unknown")
    made = datetime.datetime.now(datetime.timezone.utc)
    rows.append([name, sha256(target), str(os.path.getsize(target)), "sign-off reports", commit,
                 made.strftime("%Y-%m-%dT%H:%M:%SZ"), note_for(name, commit)])
    print(f"handoff: {name} from the sign-off reports of {', '.join(levels)}")

# Write the manifest
if signoff_run:
    run = (f"make signoff at {signoff_run.get('commit', 'unknown')}, started {signoff_run.get('started', 'unknown')}, "
           f"{signoff_run.get('result', 'not finished')}")
else:
    run = "none in this build"
with open(os.path.join(handoff, "MANIFEST.tsv"), "w") as manifest:
    manifest.write(f"# Hand-off of Primrose-MLSD written by scripts/handoff.py (make handoff) at commit {head}"
                   f"{' with uncommitted changes' if changes else ''}\n")
    if release == "1.1":
        manifest.write("# release 1.1: release 1.0 with the LLR saturation ECO (patches in eco/, stage flow/lane/eco_llr.tcl) "
                       "on the lane; the top's layout is release 1.0's\n")
    elif release == "1.2":
        manifest.write("# release 1.2: release 1.1 with spare cells in every level (stage flow/common/spares.tcl, "
                       "plan flow/spares/), placed on release 1.1's routed layouts; the spare maps are <level>/*_spares.tsv\n")
    elif release == "1.3":
        manifest.write("# release 1.3: release 1.2 with the lockstep lane ECO (patches in eco/lockstep/, stage "
                       "flow/slice/eco_lockstep.tcl, plan flow/slice/lockstep_eco.tsv) on spares of the top, in metal alone; "
                       "slice/*_spares.tsv marks the spares it uses, slice/*_changed_layers.tsv lists the layers that changed\n")
    elif release == "1.4":
        manifest.write("# release 1.4: release 1.3's function as the 1.10 GHz speed grade (GRADE=g110), laid out again from "
                       "synthesis in release 1.3's outlines, pins and pin order, with release 1.2's spare plan; the budget set and "
                       "constraints are the grade's\n")
    elif release in ("1.3.1", "1.4.1"):
        base = {"1.3.1": "release 1.3 at 1.05 GHz", "1.4.1": "release 1.4 at 1.10 GHz (GRADE=g110)"}[release]
        manifest.write(f"# release {release}: {base} with the register crossing mended (patches in eco/crossing/); "
                       "the top is laid out again from synthesis in the outline, pins and pin order of the top it replaces, "
                       "with release 1.2's spare plan, and the partitions are the earlier release's\n")
    else:
        manifest.write(f"# release {release}\n")
    manifest.write(f"# sign-off run in this build: {run}\n")
    manifest.write(f"# flat timing: {'passed' if flat_result == '0' else 'FAILED'}; "
                   f"port budget report: {'passed' if budget_result == '0' else 'FAILED'}\n")
    manifest.write("file\tsha256\tbytes\tmade_by\tcommit\tmade_utc\tnote\n")
    for row in sorted(rows):
        manifest.write("\t".join(row) + "\n")
print(f"handoff: {len(rows)} files in {handoff}, listed in MANIFEST.tsv")
print(f"handoff: flat timing {'passed' if flat_result == '0' else 'FAILED'}, "
      f"port budgets {'passed' if budget_result == '0' else 'FAILED'}, sign-off run: {run}")
