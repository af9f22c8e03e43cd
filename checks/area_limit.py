#!/usr/bin/env python3
# =============================================================================
# area_limit.py: a die's cell area against another's, with a limit
# =============================================================================
# Usage: area_limit.py AREA.csv LIMIT_PERCENT
#
# Reads the "against" row of an area report's CSV (checks/area_report.py
# with --against) and fails when the die's cell area lies more than
# LIMIT_PERCENT above the other die's. A missing or unreadable row fails.

import csv
import sys


def main():
    if len(sys.argv) != 3:
        print("AREA LIMIT FAIL: usage: area_limit.py AREA.csv LIMIT_PERCENT")
        return 1
    path, limit_text = sys.argv[1], sys.argv[2]
    try:
        limit = float(limit_text)
    except ValueError:
        print(f"AREA LIMIT FAIL: limit '{limit_text}' is not a number")
        return 1

    row = None
    try:
        with open(path, newline="") as handle:
            for fields in csv.reader(handle):
                if len(fields) >= 6 and fields[0] == "against" and fields[1] == "cell area":
                    row = fields
    except OSError as error:
        print(f"AREA LIMIT FAIL: {path}: {error.strerror}")
        return 1
    if row is None:
        print(f"AREA LIMIT FAIL: {path} has no 'against,cell area' row")
        return 1

    try:
        area, other = float(row[3]), float(row[5])
    except ValueError:
        print(f"AREA LIMIT FAIL: {path}: cell areas '{row[3]}' and '{row[5]}' are not numbers")
        return 1
    if other <= 0.0:
        print(f"AREA LIMIT FAIL: {path}: the other die's cell area is {other}")
        return 1

    percent = 100.0 * (area / other - 1.0)
    verdict = "PASS" if percent <= limit else "FAIL"
    print(f"AREA LIMIT {verdict}: cell area {area:,.2f} um2, {percent:+.2f}% on {other:,.2f} um2 "
          f"(limit {limit:+.2f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
