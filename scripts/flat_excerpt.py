#!/usr/bin/env python3
"""Short excerpt of flat timing: each instance's worst boundary path per mode, corner and check."""
import argparse
import csv
import sys
from pathlib import Path

INSTANCES = [f"u_tile_{index}" for index in range(8)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the flat timing reports")
    parser.add_argument("--run", required=True, help="name of the run, for the heading")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    reports = Path(args.reports)

    lines = [f"flat timing of {args.run}: worst boundary path of each instance, and the overall worst paths",
             "written by scripts/flat_excerpt.py from the flat timing reports", ""]
    for mode in ("func", "shift"):
        table = reports / f"flat_ports_{mode}.csv"
        summary = reports / f"flat_{mode}.summary.txt"
        try:
            rows = list(csv.DictReader(table.open()))
            overall = summary.read_text().splitlines()
        except OSError as error:
            sys.exit(f"flat_excerpt: {error}")
        for corner in ("SS", "FF"):
            for check in ("setup", "hold"):
                lines.append(f"{mode} {corner} {check}")
                lines.append(f"  {'instance':10} {'group':16} {'slack ps':>9} {'outside ps':>11} {'budget ps':>10}  endpoint")
                for instance in INSTANCES:
                    timed = [row for row in rows if row["instance"] == instance and row["corner"] == corner
                             and row["check"] == check and row["slack_ps"]]
                    if not timed:
                        lines.append(f"  {instance:10} no boundary path")
                        continue
                    worst = min(timed, key=lambda row: float(row["slack_ps"]))
                    lines.append(f"  {instance:10} {worst['group']:16} {float(worst['slack_ps']):9.1f} "
                                 f"{float(worst['measured_ps']):11.1f} {worst['budget_ps']:>10}  {worst['endpoint']}")
                lines.append("")
        lines.extend(line for line in overall if "worst slack" in line and "boundary" not in line)
        lines.append("")
    Path(args.out).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
