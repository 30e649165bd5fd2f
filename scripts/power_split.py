#!/usr/bin/env python3
# Power split of a sign-off run

import csv
import json
import math
import re
import sys
from pathlib import Path

FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "pad_power_mw")
COLUMNS = ("instance", "cell", "internal_w", "total_w")
FLOP = re.compile(r"(SDF|DFF|DHL|DLL)")
SPATIAL = "u_spatial."
DELAY_BUFFER = "delaybuf_"


def fail(message):
    print(f"power_split: FAIL {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{where}: not a number: {text!r}")
    if not math.isfinite(value):
        fail(f"{where}: not a finite number: {text!r}")
    return value


if len(sys.argv) != 2:
    fail("usage: power_split.py SIGNOFF_RUN_FOLDER (for example build/signoff/cieza_ce)")
run = Path(sys.argv[1])
report_path = run / "report.json"
table_path = run / "power" / "instances.tsv"

# Read the command's power groups
if not report_path.is_file():
    fail(f"{report_path} is missing")
print(f"power_split: read {report_path}")
report = json.loads(report_path.read_text())
figures = report.get("figures", {})
for name in FIGURES:
    if name not in figures:
        fail(f"{report_path} has no figure {name}")
mw = {name: number(figures[name], f"{report_path} {name}") for name in FIGURES}

# Sum the memories, spatial flops and delay buffers per instance
if not table_path.is_file():
    fail(f"{table_path} is missing")
print(f"power_split: read {table_path}")
memories = {"count": 0, "internal": 0.0, "total": 0.0}
spatial = {"count": 0, "total": 0.0}
delay = {"count": 0, "total": 0.0}
rows = 0
with table_path.open(newline="") as table:
    reader = csv.DictReader(table, delimiter="\t")
    missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
    if missing:
        fail(f"{table_path} has no column {', '.join(missing)}")
    for row in reader:
        rows += 1
        where = f"{table_path} line {reader.line_num}"
        name = row["instance"]
        cell = row["cell"]
        if not name or not cell:
            fail(f"{where}: empty instance or cell")
        total = number(row["total_w"], where) * 1e3
        if "_ASAP7_75t_" not in cell:
            memories["count"] += 1
            memories["internal"] += number(row["internal_w"], where) * 1e3
            memories["total"] += total
        elif FLOP.match(cell) and name.startswith(SPATIAL):
            spatial["count"] += 1
            spatial["total"] += total
        elif name.startswith(DELAY_BUFFER):
            delay["count"] += 1
            delay["total"] += total
print(f"power_split: {rows} instances")
if memories["count"] == 0:
    fail(f"{table_path} has no memory row")
if spatial["count"] == 0:
    fail(f"{table_path} has no flop under {SPATIAL}")

# Split the total
own = mw["power_mw"] - mw["macro_power_mw"]
specified = mw["macro_power_mw"] - memories["total"]
groups = mw["combinational_power_mw"] + mw["sequential_power_mw"] + mw["clock_power_mw"] + mw["pad_power_mw"]
if abs(groups - own) > 0.01:
    fail(f"the groups add up to {groups:.3f} mW, not to the design's own {own:.3f} mW")

lines = [
    ("total (power_mw)", mw["power_mw"]),
    ("memories (macro_power_mw)", mw["macro_power_mw"]),
    ("  specified per memory", specified),
    (f"  kit models, {memories['count']} memories", memories["total"]),
    ("    of which internal", memories["internal"]),
    ("design's own", own),
    ("  combinational", mw["combinational_power_mw"]),
    ("  flops (sequential)", mw["sequential_power_mw"]),
    (f"    {spatial['count']} flops under {SPATIAL[:-1]}", spatial["total"]),
    ("  clock network", mw["clock_power_mw"]),
    (f"    {delay['count']} delay buffers ({DELAY_BUFFER}*)", delay["total"]),
]
if mw["pad_power_mw"]:
    lines.append(("  pads", mw["pad_power_mw"]))
for label, value in lines:
    print(f"power_split: {label:<36} {value:8.3f} mW")
print("power_split: done")
