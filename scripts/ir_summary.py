#!/usr/bin/env python3
import argparse
import csv
import os
import sys

LEVELS = ("srf_part", "scad_srf")
ACTIVITIES = ("burst", "shift")
RAILS = ("VDD", "VSS")
NUMBERS = ("power_mw", "scaled_mw", "current_ma", "drop_mv", "drop_pct")


def fail(message):
    print(f"IR FAIL: {message}")
    sys.exit(1)


def read_rows(path, level):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"no results of {level}: {error}")
    found = {}
    for row in rows:
        try:
            key = (row["level"], row["activity"], row["rail"])
            values = {name: float(row[name]) for name in NUMBERS}
        except (KeyError, TypeError, ValueError):
            fail(f"unparsed line in {path}: {row}")
        if key[0] != level or key[1] not in ACTIVITIES or key[2] not in RAILS or key in found:
            fail(f"unexpected or repeated line in {path}: {row}")
        found[key] = dict(row, **values)
    for activity in ACTIVITIES:
        for rail in RAILS:
            if (level, activity, rail) not in found:
                fail(f"no {activity} {rail} result in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="sum the IR drop of both levels per rail")
    parser.add_argument("--part", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if os.path.exists(args.out):
        os.remove(args.out)

    results = {}
    results.update(read_rows(args.part, "srf_part"))
    results.update(read_rows(args.top, "scad_srf"))

    for key, row in results.items():
        name = " ".join(key)
        expected = row["power_mw"] * args.scale
        if row["power_mw"] <= 0 or abs(row["scaled_mw"] - expected) > 1e-3 * expected:
            fail(f"{name}: scaled power {row['scaled_mw']} mW is not {args.scale} times {row['power_mw']} mW")
        if row["current_ma"] <= 0:
            fail(f"{name}: no current")
        if row["drop_mv"] <= 0 or row["drop_pct"] <= 0:
            fail(f"{name}: no drop, so the grid solution cannot be believed")

    # A level counts the larger drop of its two activities, which is the one of higher power
    # unless the two spread their current differently.
    header = ("level", "rail", "activity", "power mW", "x1.25 mW", "current mA", "drop mV", "drop %", "summed")
    table = []
    sums = {rail: [0.0, 0.0] for rail in RAILS}
    used_rows = {}
    for level in LEVELS:
        higher = max(ACTIVITIES, key=lambda activity: results[(level, activity, "VDD")]["power_mw"])
        for rail in RAILS:
            used = max(ACTIVITIES, key=lambda activity: (results[(level, activity, rail)]["drop_mv"], activity == higher))
            used_rows[(level, rail)] = results[(level, used, rail)]
            sums[rail][0] += results[(level, used, rail)]["drop_mv"]
            sums[rail][1] += results[(level, used, rail)]["drop_pct"]
            for activity in ACTIVITIES:
                row = results[(level, activity, rail)]
                table.append((level, rail, activity + (" (higher power)" if activity == higher else ""),
                              f"{row['power_mw']:.2f}", f"{row['scaled_mw']:.2f}", f"{row['current_ma']:.2f}",
                              f"{row['drop_mv']:.3f}", f"{row['drop_pct']:.4f}", "yes" if activity == used else ""))
    header = tuple(cell.replace("x1.25", f"x{args.scale:g}") for cell in header)

    lines = []
    widths = [max(len(str(cells[column])) for cells in [header] + table) for column in range(len(header))]
    for cells in [header] + table:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append("")

    failed = []
    for rail in RAILS:
        millivolts, percent = sums[rail]
        verdict = "PASS" if percent <= args.limit_pct else "FAIL"
        if verdict == "FAIL":
            failed.append(rail)
        lines.append(f"{verdict} {rail}: {millivolts:.3f} mV over both levels, {percent:.4f} % of the supply "
                     f"(at most {args.limit_pct:g} %) at {args.scale:g} times power")

    # where the top's worst drop lies outside the partitions, a partition cell sees less than the sum
    for rail in RAILS:
        top = used_rows[("scad_srf", rail)]
        part = used_rows[("srf_part", rail)]
        try:
            pins = float(top["partition_pins_mv"])
        except (KeyError, TypeError, ValueError):
            fail(f"no drop at the partitions' pins in {args.top}")
        lines.append(f"note {rail}: the top's worst drop is at {top['worst_instance']} ({top['worst_x']}, {top['worst_y']}); "
                     f"at the partitions' pins it is {pins:.3f} mV, which with the partition's own "
                     f"{part['drop_mv']:.3f} mV makes {pins + part['drop_mv']:.3f} mV")
    lines.append("")
    lines.append(f"IR FAIL: {', '.join(failed)} over {args.limit_pct:g} %" if failed else "IR PASS")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
