#!/usr/bin/env python3
# B0 flag latency across core periods

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys

ICG_MODEL = """\
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

EXACT = re.compile(r"(\d+) captures at exactly the fourth ring_clk edge")
JUDGED = re.compile(r"flag judged (\d+) times before and (\d+) times after saturating beat (-?\d+)")
FIELDS = ["label", "period_ns", "verdict", "exact_captures", "judged_before", "judged_after",
          "plans", "first_error"]


def say(message):
    print(f"flag_periods: {message}", flush=True)


def periods_from(text):
    periods = []
    for part in text.split(","):
        if ":" in part:
            start, stop, step = (float(value) for value in part.split(":"))
            count = int(round((stop - start) / step)) + 1
            periods += [round(start + index * step, 3) for index in range(count)]
        else:
            periods.append(float(part))
    return periods


def run(command, log, source=None):
    with open(log, "w") as handle:
        if source is None:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        with open(source) as feed:
            return subprocess.run(command, stdin=feed, stdout=handle, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description="Run the B0 bench's b0_flag test at a list of core periods")
    parser.add_argument("--design", required=True, help="design file that lists the RTL")
    parser.add_argument("--rtl", help="take every RTL file from this folder instead")
    parser.add_argument("--patch", help="apply this patch to a copy of the RTL first")
    parser.add_argument("--bench", default="tb/cieza_ce_b0_tb.sv", help="bench file")
    parser.add_argument("--bench-rev", help="take the bench file from this git revision")
    parser.add_argument("--periods", required=True, help="comma list of periods and START:STOP:STEP ranges, in ns")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--expect", choices=["pass", "fail"], help="exit 1 unless every run gives this verdict")
    parser.add_argument("--expect-error", help="with --expect fail, a regular expression each run's first error must match")
    options = parser.parse_args()

    for tool in ("verilator", "make", "patch", "git"):
        if shutil.which(tool) is None:
            say(f"{tool} not found")
            return 1
    if os.path.exists(options.out):
        shutil.rmtree(options.out)
    os.makedirs(options.out)

    # Collect the RTL
    with open(options.design) as handle:
        design = json.load(handle)
    files = design["files"]
    if options.rtl:
        files = [os.path.join(options.rtl, os.path.basename(name)) for name in files]
    if options.patch:
        copy = os.path.join(options.out, "rtl")
        os.makedirs(copy)
        for name in files:
            shutil.copy(name, copy)
        if run(["patch", "-d", copy, "-p1", "--fuzz=0", "--batch", "--forward"],
               os.path.join(options.out, "patch.log"), options.patch) != 0:
            say(f"{options.patch} does not apply")
            return 1
        files = [os.path.join(copy, os.path.basename(name)) for name in files]
    for name in files:
        if not os.path.isfile(name):
            say(f"{name} missing")
            return 1
    say(f"{options.label}: {len(files)} RTL files from {os.path.dirname(files[0])}")

    # Take the bench
    bench = os.path.join(options.out, "cieza_ce_b0_tb.sv")
    if options.bench_rev:
        text = subprocess.run(["git", "show", f"{options.bench_rev}:{options.bench}"],
                              capture_output=True, text=True)
        if text.returncode != 0:
            say(f"no {options.bench} at {options.bench_rev}")
            return 1
        with open(bench, "w") as handle:
            handle.write(text.stdout)
        say(f"bench {options.bench} at {options.bench_rev}")
    else:
        shutil.copy(options.bench, bench)
        say(f"bench {options.bench} as checked out")
    cells = os.path.join(options.out, "cells.sv")
    with open(cells, "w") as handle:
        handle.write(ICG_MODEL)

    # Build the bench
    objects = os.path.abspath(os.path.join(options.out, "obj"))
    macros = [f"tb/models/{name}.v" for name in design["macros"]]
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--Mdir", objects, "--cc", "--main", "--exe", "--prefix", "Vbench",
               "--top-module", "cieza_ce_b0_tb", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "-Itb/models", "-Itb", cells] + files + macros + [bench]
    say("verilating")
    if run(command, os.path.join(options.out, "verilate.log")) != 0:
        say("verilator failed, see verilate.log")
        return 1
    say("compiling")
    if run(["make", "-s", "-C", objects, "-f", "Vbench.mk", f"-j{options.jobs}", "OPT_FAST=-O1",
            "OPT_GLOBAL=-O1", "OBJCACHE="], os.path.join(options.out, "compile.log")) != 0:
        say("compile failed, see compile.log")
        return 1

    # Run every period
    def one(period):
        log = os.path.join(options.out, f"b0_flag_{period:.3f}.log")
        try:
            with open(log, "w") as handle:
                subprocess.run([os.path.join(objects, "bench"), "+verilator+seed+1", "+test=b0_flag",
                                f"+period_ns={period:.3f}"], stdout=handle, stderr=subprocess.STDOUT,
                               timeout=600)
        except subprocess.TimeoutExpired:
            return {"label": options.label, "period_ns": f"{period:.3f}", "verdict": "time-out"}
        with open(log) as handle:
            text = handle.read()
        plans = JUDGED.findall(text)
        exact = EXACT.search(text)
        errors = [line.split("ERROR ", 1)[1] for line in text.splitlines() if "ERROR " in line]
        if "BENCH FAIL" in text or errors:
            verdict = "fail"
        elif "BENCH PASS" in text:
            verdict = "pass"
        else:
            verdict = "no verdict"
        return {"label": options.label, "period_ns": f"{period:.3f}", "verdict": verdict,
                "exact_captures": exact.group(1) if exact else "",
                "judged_before": sum(int(before) for before, _, _ in plans),
                "judged_after": sum(int(after) for _, after, _ in plans),
                "plans": len(plans), "first_error": errors[0] if errors else ""}

    periods = periods_from(options.periods)
    say(f"running b0_flag at {len(periods)} periods, {options.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        rows = list(pool.map(one, periods))

    # Report and judge
    broken = 0
    missed = 0
    for row in rows:
        say(f"{row['period_ns']} ns: {row['verdict']}, {row.get('exact_captures', '')} exact captures, "
            f"judged {row.get('judged_before', '')} before and {row.get('judged_after', '')} after"
            + (f", {row['first_error']}" if row.get("first_error") else ""))
        if row["verdict"] in ("time-out", "no verdict"):
            broken += 1
        elif row["verdict"] == "pass" and row["exact_captures"] == "":
            broken += 1
        if options.expect and row["verdict"] != options.expect:
            missed += 1
        elif options.expect == "fail" and options.expect_error \
                and not re.search(options.expect_error, row.get("first_error", "")):
            missed += 1
    new_file = not os.path.exists(options.csv)
    with open(options.csv, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        if new_file:
            writer.writeheader()
        writer.writerows(rows)
    if broken:
        say(f"FAIL: {broken} runs gave no verdict or no count")
        return 1
    if missed:
        say(f"FAIL: {missed} of {len(rows)} runs did not give the expected {options.expect}")
        return 1
    say(f"{options.label}: done, {sum(row['verdict'] == 'pass' for row in rows)} of {len(rows)} pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
