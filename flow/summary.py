#!/usr/bin/env python3
# Flow run summary

import argparse
import csv
import re
import sys
from pathlib import Path

STAGES = ["floorplan", "pdn", "scan", "global_place", "detail_place", "spares", "cts", "route", "eco_fix", "final"]
FIELDS = ["run", "rtl", "stage", "cells", "utilization_pct", "cell_area_um2", "setup_wns_slow_ns",
          "setup_tns_slow_ns", "hold_wns_fast_ns", "overflow", "drc", "note"]


def read_summary(path):
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    return values


def read_overflow(report):
    if not report.exists():
        return ""
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", report.read_text(), re.M)
    return totals[-1] if totals else ""


def read_drc(report):
    if not report.exists():
        return ""
    return str(len(re.findall(r"violation type:", report.read_text())))


def read_synth_cells(report):
    if not report.exists():
        return ""
    counts = re.findall(r"^\s+(\d+)\s+\S+\s+msc$", report.read_text(), re.M)
    return counts[0] if counts else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path)
    parser.add_argument("--record", metavar="RUN", help="append a row for this run to runs/runs.csv")
    parser.add_argument("--rtl", default="real")
    parser.add_argument("--note", default="")
    args = parser.parse_args()

    reports = args.build / "reports"
    print(f"synth cells {read_synth_cells(reports / 'synth' / 'synth_stat.txt')}")

    reached = None
    rows = []
    for stage in STAGES:
        path = reports / stage / "summary.txt"
        if not path.exists() or not (args.build / stage / "msc.odb").exists():
            continue
        reached = stage
        values = read_summary(path)
        rows.append((stage, values))
        print(f"{stage:13s} cells {values['cells']:>7s}  util {values['utilization_pct']:>6s}%  "
              f"wns {values['setup_wns_slow_ns']:>9s}  tns {values['setup_tns_slow_ns']:>12s}  "
              f"hold {values['hold_wns_fast_ns']:>8s}")
    if reached is None:
        print("no stage finished")
        return 1

    routed = reached in ("route", "eco_fix", "final")
    if routed:
        overflow = read_overflow(reports / "route" / "global_route_log.txt")
        drc = read_drc(reports / "route" / "drc.rpt")
    else:
        overflow = read_overflow(reports / "detail_place" / "global_route.txt") if reached == "detail_place" else ""
        drc = "0" if reached == "detail_place" else ""
    if overflow:
        print(f"global route overflow {overflow}")
    if drc:
        print(f"router violations {drc}")

    if args.record:
        values = rows[-1][1]
        row = {
            "run": args.record,
            "rtl": args.rtl,
            "stage": reached,
            "cells": values["cells"],
            "utilization_pct": values["utilization_pct"],
            "cell_area_um2": values["cell_area_um2"],
            "setup_wns_slow_ns": values["setup_wns_slow_ns"],
            "setup_tns_slow_ns": values["setup_tns_slow_ns"],
            "hold_wns_fast_ns": values["hold_wns_fast_ns"],
            "overflow": overflow,
            "drc": drc,
            "note": args.note,
        }
        table = Path(__file__).resolve().parent.parent / "runs" / "runs.csv"
        new = not table.exists()
        with table.open("a", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=FIELDS)
            if new:
                writer.writeheader()
            writer.writerow(row)
        print(f"recorded {args.record} in {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
