#!/usr/bin/env python3
# C1 clamp setting mutants

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from dataclasses import dataclass

ICG_MODEL = """\
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


@dataclass
class Mutant:
    name: str
    group: str
    file: str
    old: str
    new: str
    equivalent: str = ""


HELD = "cieza_ring_segment.sv"
PENDING = "cieza_settings_sync.sv"
RUNNING = "cieza_sequencer.sv"
LANE = "cieza_temporal_lane.sv"
REQUANT = "cieza_temporal_requant.sv"

HELD_LOAD = """\
    if (update_accept)
      held_settings <= segment[73:0];
"""
PENDING_LOAD = """\
    if (take)
      pending_settings <= held_settings;
"""
RUNNING_LOAD = """\
    if (core_reset)
      settings_q <= '0;
    else if (apply)
      settings_q <= pending_settings;
"""
LANE_SELECT = "assign result = {symmetric[7:1], clamp_full ? full_bit0 : symmetric[0]};"
FULL_BIT0 = "assign full_bit0 = clamp_high | (value_q[0] & ~clamp_low);"
# The lane 2 instance is the only one that takes round_result[71:48]
LANE2_PORTS = """\
    .accumulator   (round_result[71:48]),
    .tp_mult       (tp_mult),
    .rounding      (rounding_q),
    .shift         (tp_shift),
    .clamp_full    (clamp_full),
"""


def lane2(select):
    return LANE2_PORTS.replace(".clamp_full    (clamp_full)", f".clamp_full    ({select})")


# Every mutant is one literal substitution that must match exactly once.
# A stuck held or pending copy is modelled at the flop's input: the copy is
# never read before its first load, so this equals a stuck output.
# A mutant marked equivalent changes no port in any cycle, for the reason
# given. It still runs, and the script fails if a run kills it.
RESET_UNSEEN = ("the running copy reaches the ports only through a layer's results, and every layer starts "
                "from idle with apply, which loads the copy, so its value between a core reset and that apply "
                "is never read")
MUTANTS = [
    Mutant("held_stuck_0", "held copy", HELD,
           "held_settings <= segment[73:0];", "held_settings <= {1'b0, segment[72:0]};"),
    Mutant("held_stuck_1", "held copy", HELD,
           "held_settings <= segment[73:0];", "held_settings <= {1'b1, segment[72:0]};"),
    Mutant("held_inverted", "held copy", HELD,
           "held_settings <= segment[73:0];", "held_settings <= {~segment[73], segment[72:0]};"),
    Mutant("held_from_bit_72", "held copy", HELD,
           "held_settings <= segment[73:0];", "held_settings <= {segment[72], segment[72:0]};"),
    Mutant("held_always_loads", "held copy", HELD, HELD_LOAD,
           "    if (update_accept)\n      held_settings[72:0] <= segment[72:0];\n"
           "    held_settings[73] <= segment[73];\n"),

    Mutant("pending_stuck_0", "pending copy", PENDING,
           "pending_settings <= held_settings;", "pending_settings <= {1'b0, held_settings[72:0]};"),
    Mutant("pending_stuck_1", "pending copy", PENDING,
           "pending_settings <= held_settings;", "pending_settings <= {1'b1, held_settings[72:0]};"),
    Mutant("pending_inverted", "pending copy", PENDING,
           "pending_settings <= held_settings;", "pending_settings <= {~held_settings[73], held_settings[72:0]};"),
    Mutant("pending_always_loads", "pending copy", PENDING, PENDING_LOAD,
           "    if (take)\n      pending_settings[72:0] <= held_settings[72:0];\n"
           "    pending_settings[73] <= held_settings[73];\n"),

    Mutant("running_stuck_0", "running copy", RUNNING,
           "assign tp_clamp_full = settings_q[73];", "assign tp_clamp_full = 1'b0;"),
    Mutant("running_stuck_1", "running copy", RUNNING,
           "assign tp_clamp_full = settings_q[73];", "assign tp_clamp_full = 1'b1;"),
    Mutant("running_inverted", "running copy", RUNNING,
           "assign tp_clamp_full = settings_q[73];", "assign tp_clamp_full = ~settings_q[73];"),
    Mutant("running_reset_to_1", "running copy", RUNNING,
           "settings_q <= '0;", "settings_q <= {1'b1, 73'd0};", RESET_UNSEEN),
    Mutant("running_reset_lost", "running copy", RUNNING, RUNNING_LOAD,
           "    if (core_reset)\n      settings_q[72:0] <= '0;\n    else if (apply)\n"
           "      settings_q[72:0] <= pending_settings[72:0];\n"
           "    if (apply)\n      settings_q[73] <= pending_settings[73];\n", RESET_UNSEEN),
    Mutant("running_always_loads", "running copy", RUNNING, RUNNING_LOAD,
           "    if (core_reset)\n      settings_q <= '0;\n    else if (apply)\n      settings_q <= pending_settings;\n"
           "    else\n      settings_q[73] <= pending_settings[73];\n"),
    Mutant("running_from_pending", "running copy", RUNNING,
           "assign tp_clamp_full = settings_q[73];", "assign tp_clamp_full = pending_settings[73];"),

    Mutant("select_inverted", "lane select", LANE,
           LANE_SELECT, "assign result = {symmetric[7:1], !clamp_full ? full_bit0 : symmetric[0]};"),
    Mutant("select_stuck_0", "lane select", LANE,
           LANE_SELECT, "assign result = {symmetric[7:1], 1'b0 ? full_bit0 : symmetric[0]};"),
    Mutant("select_stuck_1", "lane select", LANE,
           LANE_SELECT, "assign result = {symmetric[7:1], 1'b1 ? full_bit0 : symmetric[0]};"),
    Mutant("lane2_select_inverted", "lane select", REQUANT, LANE2_PORTS, lane2("~clamp_full")),
    Mutant("lane2_select_stuck_0", "lane select", REQUANT, LANE2_PORTS, lane2("1'b0")),
    Mutant("lane2_select_stuck_1", "lane select", REQUANT, LANE2_PORTS, lane2("1'b1")),
    Mutant("full_bit0_no_clamp_high", "lane select", LANE,
           FULL_BIT0, "assign full_bit0 = value_q[0] & ~clamp_low;"),
    Mutant("full_bit0_no_clamp_low", "lane select", LANE,
           FULL_BIT0, "assign full_bit0 = clamp_high | value_q[0];"),
    Mutant("full_bit0_from_value_bit_1", "lane select", LANE,
           FULL_BIT0, "assign full_bit0 = clamp_high | (value_q[1] & ~clamp_low);"),
    Mutant("select_inputs_swapped", "lane select", LANE,
           LANE_SELECT, "assign result = {symmetric[7:1], clamp_full ? symmetric[0] : full_bit0};"),
]

FIELDS = ["mutant", "group", "file", "verdict", "killed_by", "killing_runs", "first_error", "build_s", "runs_s"]
PROGRAM = "c1_mutants"


def say(message):
    print(f"{PROGRAM}: {message}", flush=True)


def run_name(plusargs):
    return ",".join(part.lstrip("+") for part in plusargs.split())


def log_name(name):
    return re.sub(r"[^A-Za-z0-9_.-]+", "_", name)


def judge(text, returncode):
    errors = [line.split("ERROR ", 1)[1] for line in text.splitlines() if "ERROR " in line]
    errors += [line for line in text.splitlines() if line.startswith("%Error")]
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if returncode != 0 or "BENCH FAIL" in text or errors or not lines or lines[-1] != "BENCH PASS":
        reason = errors[0] if errors else f"exit {returncode}, last line {lines[-1] if lines else 'none'!r}"
        return "fail", reason
    return "pass", ""


class Bench:
    def __init__(self, design):
        self.design = design
        self.period = design["clocks"][0]["period_ns"]
        self.runs = [(run_name(plusargs), plusargs) for plusargs in design["bench"]["plusargs"]]

    def build(self, folder, rtl, jobs):
        objects = os.path.abspath(os.path.join(folder, "obj"))
        cells = os.path.join(folder, "cells.sv")
        with open(cells, "w") as handle:
            handle.write(ICG_MODEL)
        bench = self.design["bench"]
        includes = [f"-I{path}" for path in bench["inc"]]
        command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
                   "-DUNIT_DELAY=", "--Mdir", objects, "--cc", "--main", "--exe", "--prefix", "Vbench",
                   "--top-module", bench["top"], "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
                   "-Itb/models", "-Itb"] + includes + [cells] + rtl + bench["files"]
        started = time.monotonic()
        with open(os.path.join(folder, "verilate.log"), "w") as handle:
            if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
                return None, "verilator failed, see verilate.log"

        # Compile without optimization
        # The bench's main file takes about 8 min at -O1 and 30 s at -O0,
        # while each run takes seconds either way.
        with open(os.path.join(folder, "compile.log"), "w") as handle:
            if subprocess.run(["make", "-s", "-C", objects, "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O0",
                               "OPT_GLOBAL=-O0", "OBJCACHE="], stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
                return None, "compile failed, see compile.log"
        return time.monotonic() - started, ""

    def run(self, folder, name, plusargs, timeout):
        log = os.path.join(folder, log_name(name) + ".log")
        command = [os.path.join(folder, "obj", "bench"), "+verilator+seed+1"] + plusargs.split() \
            + [f"+period_ns={self.period}"]
        started = time.monotonic()
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            except subprocess.TimeoutExpired:
                return "time-out", f"no verdict after {timeout:.0f} s", time.monotonic() - started
        with open(log, errors="replace") as handle:
            verdict, reason = judge(handle.read(), result.returncode)
        return verdict, reason, time.monotonic() - started


def copy_rtl(files, folder, mutant=None):
    os.makedirs(folder)
    copies = []
    for name in files:
        target = os.path.join(folder, os.path.basename(name))
        with open(name) as handle:
            text = handle.read()
        if mutant and os.path.basename(name) == mutant.file:
            text = text.replace(mutant.old, mutant.new)
        with open(target, "w") as handle:
            handle.write(text)
        copies.append(target)
    return copies


def main(mutants=MUTANTS, script="scripts/c1_mutants.py",
         description="Run C1's bench on targeted mutants of tp_clamp_full and the lane select",
         design_help="C1 design file; its RTL, bench and runs are used"):
    global PROGRAM
    PROGRAM = os.path.basename(script).removesuffix(".py")
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--design", required=True, help=design_help)
    parser.add_argument("--out", required=True, help="output folder, emptied first")
    parser.add_argument("--jobs", type=int, default=4, help="processes at a time")
    parser.add_argument("--only", help="comma list of mutant names to run")
    parser.add_argument("--timeout-factor", type=float, default=5.0,
                        help="a run's time-out as a multiple of the slowest baseline run")
    parser.add_argument("--timeout-floor", type=float, default=60.0, help="shortest run time-out, in seconds")
    parser.add_argument("--keep-builds", action="store_true", help="keep each mutant's Verilator objects")
    options = parser.parse_args()
    started = time.monotonic()

    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            say(f"{tool} not found")
            return 1
    with open(options.design) as handle:
        design = json.load(handle)

    # Check the inputs
    files = design["files"]
    missing = [name for name in files + design["bench"]["files"] + design["bench"]["data"] if not os.path.exists(name)]
    if missing:
        say(f"missing: {' '.join(missing)}")
        return 1
    if not design["bench"]["plusargs"]:
        say("the design file lists no bench runs")
        return 1
    if options.only:
        wanted = options.only.split(",")
        unknown = [name for name in wanted if name not in {mutant.name for mutant in mutants}]
        if unknown:
            say(f"unknown mutants: {' '.join(unknown)}")
            return 1
        mutants = [mutant for mutant in mutants if mutant.name in wanted]

    # Check each substitution against the RTL
    sources = {os.path.basename(name): name for name in files}
    bad = 0
    for mutant in mutants:
        if mutant.file not in sources:
            say(f"{mutant.name}: {mutant.file} is not in {options.design}")
            bad += 1
            continue
        with open(sources[mutant.file]) as handle:
            count = handle.read().count(mutant.old)
        if count != 1 or mutant.old == mutant.new:
            say(f"{mutant.name}: the text to replace occurs {count} times in {sources[mutant.file]}, not once")
            bad += 1
    if bad:
        say(f"FAIL: {bad} mutants do not apply")
        return 1
    say(f"{len(mutants)} mutants checked against {os.path.dirname(files[0])}")

    if os.path.exists(options.out):
        shutil.rmtree(options.out)
    os.makedirs(options.out)
    bench = Bench(design)

    # Build and run the baseline
    baseline = os.path.join(options.out, "baseline")
    rtl = copy_rtl(files, os.path.join(baseline, "rtl"))
    say(f"baseline: building the bench, {options.jobs} jobs")
    build_time, error = bench.build(baseline, rtl, options.jobs)
    if build_time is None:
        say(f"FAIL: baseline {error}")
        return 1
    say(f"baseline: built in {build_time:.0f} s, running {len(bench.runs)} runs")
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda run: bench.run(baseline, run[0], run[1], 1800), bench.runs))
    failed = 0
    for (name, _), (verdict, reason, seconds) in zip(bench.runs, results):
        say(f"baseline: {name}: {verdict} in {seconds:.1f} s" + (f", {reason}" if reason else ""))
        failed += verdict != "pass"
    if failed:
        say(f"FAIL: {failed} baseline runs do not pass, so no mutant can be judged")
        return 1
    timeout = max(options.timeout_floor, options.timeout_factor * max(seconds for _, _, seconds in results))
    say(f"baseline: every run passes, run time-out {timeout:.0f} s")
    if not options.keep_builds:
        shutil.rmtree(os.path.join(baseline, "obj"))

    # Build and run each mutant
    # Each worker builds with one job and runs one bench at a time, so the
    # pool never has more than --jobs processes.
    stop = threading.Event()

    def judge_mutant(mutant):
        folder = os.path.join(options.out, mutant.name)
        row = {"mutant": mutant.name, "group": mutant.group, "file": mutant.file}
        if stop.is_set():
            row["verdict"] = "not run"
            return row
        rtl = copy_rtl(files, os.path.join(folder, "rtl"), mutant)
        build_time, error = bench.build(folder, rtl, 1)
        if build_time is None:
            stop.set()
            row.update(verdict="build error", first_error=error)
            say(f"{mutant.name}: build error, {error}")
            return row
        killers = []
        first_error = ""
        run_time = 0.0
        for name, plusargs in bench.runs:
            verdict, reason, seconds = bench.run(folder, name, plusargs, timeout)
            run_time += seconds
            if verdict != "pass":
                killers.append(name if verdict == "fail" else f"{name}:time-out")
                first_error = first_error or reason
        if not options.keep_builds:
            shutil.rmtree(os.path.join(folder, "obj"))
        if mutant.equivalent:
            verdict = "KILLED, NOT EQUIVALENT" if killers else "equivalent"
        else:
            verdict = "killed" if killers else "SURVIVED"
        row.update(verdict=verdict, killed_by=killers[0] if killers else "",
                   killing_runs=" ".join(killers), first_error=first_error,
                   build_s=f"{build_time:.0f}", runs_s=f"{run_time:.0f}")
        say(f"{mutant.name}: {row['verdict']}" + (f" by {len(killers)} of {len(bench.runs)} runs, first "
                                                   f"{killers[0]}: {first_error}" if killers else ""))
        return row

    say(f"running {len(mutants)} mutants, {options.jobs} at a time, {len(bench.runs)} runs each")
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        rows = list(pool.map(judge_mutant, mutants))

    # Write the table
    with open(os.path.join(options.out, "mutants.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    width = max(len(row["mutant"]) for row in rows)
    group_width = max(len(row["group"]) for row in rows)
    verdict_width = max(len(row["verdict"]) for row in rows + [{"verdict": "verdict"}])
    lines = [f"# generated by {script} --design {options.design}",
             f"# {len(bench.runs)} runs a mutant, run time-out {timeout:.0f} s",
             f"{'mutant':<{width}}  {'group':<{group_width}}  {'verdict':<{verdict_width}}  killed by"]
    for row in rows:
        killers = row.get("killing_runs", "").split()
        if len(killers) == len(bench.runs):
            detail = f"every run ({len(killers)})"
        elif killers:
            detail = " ".join(name.removeprefix("test=") for name in killers)
        else:
            detail = row.get("first_error", "")
        lines.append(f"{row['mutant']:<{width}}  {row['group']:<{group_width}}  {row['verdict']:<{verdict_width}}  {detail}")
    equivalent = {mutant.name: mutant.equivalent for mutant in mutants if mutant.equivalent}
    for name, reason in equivalent.items():
        lines.append(f"# {name} is taken as equivalent: {reason}")
    survivors = [row["mutant"] for row in rows if row["verdict"] == "SURVIVED"]
    stale = [row["mutant"] for row in rows if row["verdict"] == "KILLED, NOT EQUIVALENT"]
    broken = [row["mutant"] for row in rows if row["verdict"] in ("build error", "not run")]
    minutes = (time.monotonic() - started) / 60
    lines.append(f"# {sum(row['verdict'] == 'killed' for row in rows)} of {len(rows)} killed, "
                 f"{sum(row['verdict'] == 'equivalent' for row in rows)} equivalent, {len(survivors)} survived, "
                 f"{len(stale)} killed though marked equivalent, {len(broken)} not judged, {minutes:.1f} min")
    with open(os.path.join(options.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)

    if broken:
        say(f"FAIL: not judged: {' '.join(broken)}")
        return 1
    if stale:
        say(f"FAIL: killed though marked equivalent, so the reason is wrong: {' '.join(stale)}")
        return 1
    if survivors:
        say(f"FAIL: survivors: {' '.join(survivors)}")
        return 1
    say(f"PASS: every mutant killed or equivalent, summary in {os.path.join(options.out, 'summary.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
