#!/usr/bin/env python3
"""Setup slack of sign-off's worst endpoints against the flow's final report."""
import argparse
import re
import sys

ROW = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
GROUP = re.compile(r"^max_delay/setup group (.+)$")
SKIP = re.compile(r"^(\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")


def flow_slacks(path):
    """Endpoint -> slack in ps from a report of endpoints, one per row."""
    found = {}
    in_group = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        if GROUP.match(line):
            in_group = True
            continue
        if SKIP.match(line.strip()):
            continue
        match = ROW.match(line)
        if not in_group or not match:
            sys.exit(f"{path}:{number}: unread line: {line}")
        endpoint, slack = match.group(1), float(match.group(5))
        found[endpoint] = min(slack, found.get(endpoint, slack))
    if not found:
        sys.exit(f"{path}: no endpoints")
    return found


def signoff_slacks(path):
    """Endpoint -> (slack in ps, startpoint) from sign-off's timing facts."""
    found = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[:3] != ["slack", "max", "setup"]:
            continue
        if len(fields) != 7:
            sys.exit(f"{path}:{number}: unread slack row: {line.strip()}")
        slack = float(fields[4]) * 1000.0
        endpoint = fields[5]
        if endpoint not in found or slack < found[endpoint][0]:
            found[endpoint] = (slack, fields[6])
    if not found:
        sys.exit(f"{path}: no setup slack rows")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="the flow's endpoint report at the corner")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv for the same mode and corner")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--report", action="store_true", help="print the table and fail only on an absent endpoint")
    args = parser.parse_args()

    flow = flow_slacks(args.flow)
    signoff = signoff_slacks(args.signoff)
    worst = sorted(signoff.items(), key=lambda item: item[1][0])[: args.count]
    flow_worst = min(flow.values())

    print(f"{'endpoint':60} {'start':34} {'sign-off':>9} {'flow':>9} {'gap':>7}")
    misses = 0
    absent = 0
    for endpoint, (slack, start) in worst:
        if endpoint not in flow:
            print(f"{endpoint:60} {start[:34]:34} {slack:9.2f} {'absent':>9}")
            absent += 1
            continue
        gap = flow[endpoint] - slack
        mark = "" if abs(gap) <= args.tolerance else "  over"
        misses += bool(mark)
        print(f"{endpoint:60} {start[:34]:34} {slack:9.2f} {flow[endpoint]:9.2f} {gap:7.2f}{mark}")
    signoff_worst = worst[0][1][0]
    gap = flow_worst - signoff_worst
    mark = "" if abs(gap) <= args.tolerance else "  over"
    misses += bool(mark)
    print(f"{'worst':60} {'':34} {signoff_worst:9.2f} {flow_worst:9.2f} {gap:7.2f}{mark}")
    print(f"setup correlation: {len(worst)} endpoints, {misses} over {args.tolerance} ps, {absent} absent")
    if absent or (misses and not args.report):
        sys.exit(1)


if __name__ == "__main__":
    main()
