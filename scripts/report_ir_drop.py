#!/usr/bin/env python3
# ============================================================================
# report_ir_drop.py
# Static IR drop of the top plus worst partition
# ============================================================================
import argparse
import json
import os
import re
import sys

TOP = "mse_tx"
PARTITIONS = ["mse_frame", "mse_lane"]
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_level(level, folder):
    """The level's overall drop, its drop per rail and its own limit, in percent."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        raise ValueError(f"{level}: no sign-off report {path}")
    with open(path) as stream:
        report = json.load(stream)
    if report.get("name") != level:
        raise ValueError(f"{level}: {path} belongs to {report.get('name')!r}")

    check = report.get("checks", {}).get("ir", {})
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{level}: no ir_drop_pct in {path}")

    # Sign-off writes one item per supply net, "drop/VDD" with the text
    # "0.42 % (at most 1), ...". A rail that it could not measure has no number.
    rails = {}
    limit = None
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = re.match(r"([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\)", item.get("text", ""))
        if not match:
            raise ValueError(f"{level}: no drop for {rail} in {path}: {item.get('text', '')!r}")
        rails[rail] = float(match.group(1))
        limit = float(match.group(2))
    return {"path": path, "figure": float(figure), "rails": rails, "limit": limit}


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top plus the worst partition, per rail.")
    parser.add_argument("--out", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="sign-off output folder of a level (default build/signoff/LEVEL)")
    parser.add_argument("--total", type=float, default=3.0, help="budget of top plus partition, in percent")
    arguments = parser.parse_args()

    folders = {level: os.path.join(ROOT, "build", "signoff", level) for level in [TOP] + PARTITIONS}
    for entry in arguments.out:
        level, _, folder = entry.partition("=")
        if level not in folders or not folder:
            parser.error(f"--out {entry}: give LEVEL=FOLDER with LEVEL one of {', '.join(folders)}")
        folders[level] = folder

    levels = {}
    errors = []
    for level, folder in folders.items():
        try:
            levels[level] = read_level(level, folder)
        except (ValueError, OSError, json.JSONDecodeError) as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        print(f"report_ir_drop: {len(errors)} failed")
        return 1

    # A level without a figure per rail counts its overall drop on every rail.
    rails = sorted({rail for level in levels.values() for rail in level["rails"]}) or ["all"]

    def drop(level, rail):
        return levels[level]["rails"].get(rail, levels[level]["figure"])

    # Split
    print(f"Static IR drop per rail, top plus worst partition, budget {arguments.total:.2f}%")
    columns = "{:<6} " + "{:>10} " * (1 + len(PARTITIONS)) + "{:<12} {:>8}  {}"
    print(columns.format("Rail", TOP, *PARTITIONS, "Worst", "Total", "Result"))
    failures = 0
    for rail in rails:
        worst = max(PARTITIONS, key=lambda level: drop(level, rail))
        total = drop(TOP, rail) + drop(worst, rail)
        passed = total <= arguments.total
        failures += not passed
        values = [f"{drop(level, rail):.3f}%" for level in [TOP] + PARTITIONS]
        print(columns.format(rail, *values, worst, f"{total:.3f}%", "PASS" if passed else "FAIL"))

    # Sources
    print()
    print("{:<10} {:>10}  {}".format("Level", "Own limit", "Report"))
    for level, entry in levels.items():
        limit = "-" if entry["limit"] is None else f"{entry['limit']:g}%"
        print("{:<10} {:>10}  {}".format(level, limit, entry["path"]))

    if failures:
        print(f"report_ir_drop: {failures} failed")
        return 1
    print("report_ir_drop: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
