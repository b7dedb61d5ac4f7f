#!/usr/bin/env python3
"""Endpoint-by-endpoint change in hold slack between two timing readings.

Reads two CSV files of `pin,hold_slack_ps` (written by
flow/scripts/hold_gap.tcl or scripts/hold_compare.tcl) and prints, over the
endpoints that both hold and that read under --within ps in either, how far
the second reading moves each endpoint's slack from the first: the mean,
median, 5th and 1st percentiles and the extremes, for all endpoints and by
class (scan input SI, other flop input D, and any other input: macro pins, clock-gate enables), with the worst
endpoints. --prefix is put before the first file's pin names, to match a
partition alone with its instance in the top.

Exits with an error on a missing or empty file, a line that does not parse,
or when no endpoint is common to both readings.

usage: hold_delta.py FIRST.csv SECOND.csv [--prefix u_bank0/] [--within 30]
"""

import argparse
import statistics
import sys


def load(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"hold_delta: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or line == "pin,hold_slack_ps":
            continue
        pin, sep, value = line.rpartition(",")
        try:
            slacks[pin] = float(value)
        except ValueError:
            sys.exit(f"hold_delta: {path}:{number}: cannot read '{line}'")
        if not sep or not pin:
            sys.exit(f"hold_delta: {path}:{number}: cannot read '{line}'")
    if not slacks:
        sys.exit(f"hold_delta: {path} holds no endpoint")
    return slacks


def pin_class(pin):
    if pin.endswith("/SI"):
        return "scan input"
    if pin.endswith("/D"):
        return "flop D"
    return "other input"


def summary(label, deltas):
    deltas = sorted(deltas)
    count = len(deltas)
    return (f"{label:12s} {count:6d} {statistics.mean(deltas):8.2f} {statistics.median(deltas):8.2f} "
            f"{deltas[count // 20]:8.2f} {deltas[count // 100]:8.2f} {deltas[0]:8.2f} {deltas[-1]:8.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--prefix", default="")
    parser.add_argument("--within", type=float, default=30.0)
    args = parser.parse_args()
    first = load(args.first)
    second = load(args.second)
    pairs = []
    for pin, slack in first.items():
        other = second.get(args.prefix + pin)
        if other is not None and min(slack, other) < args.within:
            pairs.append((other - slack, pin))
    if not pairs:
        sys.exit("hold_delta: no endpoint common to both readings")
    print(f"hold slack, second reading minus first, ps, endpoints under {args.within:g} ps in either")
    print(f"{'class':12s} {'count':>6s} {'mean':>8s} {'median':>8s} {'5th pct':>8s} {'1st pct':>8s} {'min':>8s} {'max':>8s}")
    print(summary("all", [delta for delta, _ in pairs]))
    for name in ("scan input", "flop D", "other input"):
        deltas = [delta for delta, pin in pairs if pin_class(pin) == name]
        if deltas:
            print(summary(name, deltas))
    print("worst:")
    for delta, pin in sorted(pairs)[:5]:
        print(f"  {delta:8.2f}  {pin}")


if __name__ == "__main__":
    main()
