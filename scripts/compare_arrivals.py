#!/usr/bin/env python3
"""Compare the flow's clock arrivals with a sign-off run's.

Reads arrival files that scripts/clock_arrivals.tcl wrote and the "sink"
rows of a sign-off run's timing table (timing/func/SS/sta.tsv), and prints,
for each file, how far each register's offset from the registers' mean
strays from sign-off's offset: the spread that a flow step which picks
registers near the mean must allow for. The arrival files leave the
memories out, as the flow's own steps do. Named registers are shown one by
one.

usage: compare_arrivals.py STA_TSV ARRIVALS... [--register NAME]...
"""
import argparse
import statistics
import sys


def read_signoff(path):
    sinks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) >= 4 and fields[1] == "clk":
                sinks[fields[2]] = float(fields[3]) * 1000.0
    if not sinks:
        sys.exit(f"compare_arrivals: no clk sink rows in {path}")
    return sinks


def read_arrivals(path):
    arrivals = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"compare_arrivals: {path} line {number} is not 'pin arrival'")
            arrivals[fields[0]] = float(fields[1])
    if not arrivals:
        sys.exit(f"compare_arrivals: {path} holds no arrival")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sta_tsv")
    parser.add_argument("arrivals", nargs="+")
    parser.add_argument("--register", action="append", default=[],
                        help="a register's clock pin to show, e.g. u_x.q$_DFF_P_/CLK")
    args = parser.parse_args()
    signoff = read_signoff(args.sta_tsv)
    for path in args.arrivals:
        flow = read_arrivals(path)
        pins = [pin for pin in flow if pin in signoff]
        missing = len(flow) - len(pins)
        if missing:
            sys.exit(f"compare_arrivals: {missing} pins of {path} are not in the sign-off table")
        flow_mean = statistics.mean(flow[pin] for pin in pins)
        signoff_mean = statistics.mean(signoff[pin] for pin in pins)
        errors = [(flow[pin] - flow_mean) - (signoff[pin] - signoff_mean) for pin in pins]
        print(f"{path}: {len(pins)} registers, mean {flow_mean:.1f} ps (sign-off {signoff_mean:.1f} ps), "
              f"offset error sigma {statistics.pstdev(errors):.1f} ps, "
              f"from {min(errors):+.1f} to {max(errors):+.1f} ps")
        for pin in args.register:
            if pin not in flow or pin not in signoff:
                sys.exit(f"compare_arrivals: no register {pin}")
            print(f"  {pin}: flow {flow[pin] - flow_mean:+.1f} ps, sign-off {signoff[pin] - signoff_mean:+.1f} ps from the mean")


if __name__ == "__main__":
    main()
