#!/usr/bin/env python3
# ==============================================================================
# budget_use.py
# How much of each partition port budget the flat design uses
# ==============================================================================
# Reads the worst setup path of each partition port group that
# budget_paths.tcl wrote for one or more modes, and splits it where it leaves
# the launching level and where it enters the capturing level:
#
#   launch   clock at the launching register to the last pin in its level
#            (for a path from a die pin, the pin's external delay and its
#            reference clock's latency: "outside")
#   top      from there to the first pin in the capturing level, plus the
#            launch clock's lateness against the capturing register's clock
#   capture  from there to the register's input, plus its setup time
#
# The three parts, the uncertainty and the clock pessimism removed add up to
# the period less the slack, which is checked on every path to 1.5 ps, the
# rounding of the report's figures. Each part is
# given against its share of the period from the budget document (25%, 40%
# and 32% for a path between levels). The worst path of a group in any mode
# is kept.
#
# usage: budget_use.py PERIOD_PS OUT_CSV OUT_RST MODE_DIR [MODE_DIR ...]
# Fails on an index row without a path in every mode, on a JSON report that
# does not parse or has no path, and on a split that does not add up.

import csv
import json
import os
import sys

SHARES = {"launch": 25.0, "top": 40.0, "capture": 32.0}
INSTANCES = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_front"]


def fail(message):
    print(f"BUDGET FAIL {message}")
    sys.exit(1)


def owner(pin):
    for instance in INSTANCES:
        if pin.startswith(instance + "/"):
            return instance
    return "top"


def split(report, period, launch_clock, capture_clock):
    checks = report.get("checks")
    if not checks:
        raise ValueError("no path in the report")
    check = checks[0]
    source = check["source_path"]
    start = check["startpoint"]
    end = check["endpoint"]
    # The source path holds the data alone, from the startpoint: an input
    # port, or the launching register's output.
    if not source:
        raise ValueError("empty source path")
    data = source
    launching = owner(data[0]["pin"]) if launch_clock is not None else "outside"
    capturing = owner(end)

    last_launch = data[0]["arrival"]
    if launching != "outside":
        for step in data:
            if owner(step["pin"]) != launching:
                break
            last_launch = step["arrival"]
    arrival = check["data_arrival_time"]
    first_capture = arrival
    left = launching == "outside"
    for step in data:
        holder = owner(step["pin"])
        if not left and holder != launching:
            left = True
        if left and holder == capturing:
            first_capture = step["arrival"]
            break
    margin = check["margin"]
    crpr = check["crpr"]
    required = check["required_time"]
    slack = check["slack"]
    uncertainty = period + capture_clock - margin + crpr - required

    if launching == "outside":
        # The external delay counts from the capturing register's clock,
        # since the input delay's reference pin sits on that tree.
        launch = last_launch - capture_clock
        skew = 0.0
    else:
        launch = last_launch - launch_clock
        skew = launch_clock - capture_clock
    top = first_capture - last_launch + skew
    capture = arrival - first_capture + margin
    total = launch + top + capture + uncertainty - crpr
    if abs(total - (period - slack)) > 1.5e-12:
        raise ValueError(f"parts add up to {total * 1e12:.2f} ps, not {(period - slack) * 1e12:.2f} ps")
    return {
        "start": start, "end": end, "launching": launching, "capturing": capturing,
        "launch": launch, "top": top, "skew": skew, "capture": capture,
        "uncertainty": uncertainty, "crpr": crpr, "slack": slack,
    }


def main():
    if len(sys.argv) < 5:
        fail("usage: budget_use.py PERIOD_PS OUT_CSV OUT_RST MODE_DIR [MODE_DIR ...]")
    period = float(sys.argv[1]) * 1e-12
    out_csv, out_rst = sys.argv[2], sys.argv[3]
    rows = {}
    for mode_dir in sys.argv[4:]:
        mode = os.path.basename(os.path.normpath(mode_dir))
        index = os.path.join(mode_dir, "index.tsv")
        if not os.path.exists(index):
            fail(f"{index} is missing")
        with open(index) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 8:
                    fail(f"{index}: unparsed line {line.strip()!r}")
                instance, level, name, direction, share, file, launch_clock, capture_clock = fields
                key = (instance, name)
                rows.setdefault(key, {"level": level, "direction": direction, "share": float(share),
                                      "paths": []})
                if file == "none":
                    continue
                try:
                    with open(os.path.join(mode_dir, file)) as report:
                        parts = split(json.load(report), period,
                                      None if launch_clock == "outside" else float(launch_clock),
                                      float(capture_clock))
                except (OSError, ValueError, KeyError, IndexError) as error:
                    fail(f"{mode_dir}/{file}: {error}")
                parts["mode"] = mode
                rows[key]["paths"].append(parts)
    if not rows:
        fail("no group in the index")

    table = []
    for (instance, name), row in rows.items():
        if not row["paths"]:
            fail(f"{instance} '{name}': no constrained setup path in any mode")
        worst = min(row["paths"], key=lambda parts: parts["slack"])
        table.append((instance, name, row, worst))

    with open(out_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "group", "direction", "share_pct", "mode", "launching", "capturing",
                         "launch_ps", "top_ps", "skew_ps", "capture_ps", "slack_ps", "start", "end"])
        for instance, name, row, worst in table:
            writer.writerow([instance, name, row["direction"], f"{row['share']:.0f}", worst["mode"],
                             worst["launching"], worst["capturing"]]
                            + [f"{worst[key] * 1e12:.1f}" for key in ("launch", "top", "skew", "capture", "slack")]
                            + [worst["start"], worst["end"]])

    # The budget document gives each group the share of the period outside
    # the partition (its input or output delay). The partition keeps the
    # rest less the 3% of uncertainty: the capture for an input, the launch
    # for an output. Outside is the other level's launch or capture and the
    # top's part together.
    def inside_outside(row, worst):
        if row["direction"] == "in":
            inside = worst["capture"]
            outside = worst["launch"] + worst["top"]
        else:
            inside = worst["launch"]
            outside = worst["top"] + worst["capture"]
        inside_budget = (100.0 - row["share"] - 3.0) * period / 100.0
        outside_budget = row["share"] * period / 100.0
        return (f"{inside * 1e12:.0f} of {inside_budget * 1e12:.0f}",
                f"{outside * 1e12:.0f} of {outside_budget * 1e12:.0f}")

    lines = [
        ".. Generated by scripts/budget_use.py from the flat timing of the run named",
        "   in the budget document; do not edit by hand.",
        "",
        "=========  ==========================  ===  ====  ============  ============  ======",
        "Partition  Group                       Dir  Mode  Inside ps     Outside ps    Slack",
        "=========  ==========================  ===  ====  ============  ============  ======",
    ]
    for instance, name, row, worst in sorted(table, key=lambda item: (item[0], item[1])):
        inside, outside = inside_outside(row, worst)
        lines.append(f"{instance:<9}  {name:<26}  {row['direction']:<3}  {worst['mode']:<4}  {inside:<12}  "
                     f"{outside:<12}  {worst['slack'] * 1e12:6.1f}")
    lines.append(lines[3])
    with open(out_rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"BUDGET PASS {len(table)} groups split, worst slack "
          f"{min(worst['slack'] for *_, worst in table) * 1e12:.1f} ps")


if __name__ == "__main__":
    main()
