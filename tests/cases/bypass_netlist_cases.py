#!/usr/bin/env python3
# =============================================================================
# bypass_netlist_cases.py: bad netlists for the bypass netlist bench
# =============================================================================
"""Writes two bad copies of a routed netlist into a folder: inverted.v, in
which bit 3 of u_meas_bank1's bypass register reaches its read-data net
through an inverter, and renamed.v, in which the flop of bit 7 of
u_sched_bank1's bypass register has another name.

Usage: bypass_netlist_cases.py NETLIST DIR"""

import os
import re
import sys

INVERTED = "u_core.u_meas_bank1.u_a_bypass.bypass[3]"
RENAMED = "u_core.u_sched_bank1.u_a_bypass.bypass[7]"


def flop_statement(text, register):
    pattern = re.compile(r"^(\s*\w+\s+)(\\" + re.escape(register) + r"\S*)(\s+\(.*?\);)", re.M | re.S)
    matches = [match for match in pattern.finditer(text) if ".CLK(" in match.group(3)]
    if len(matches) != 1:
        sys.exit(f"bypass_netlist_cases: {len(matches)} flops of {register}, not 1")
    return matches[0]


def main(path, folder):
    text = open(path).read()
    os.makedirs(folder, exist_ok=True)

    flop = flop_statement(text, INVERTED)
    net = "\\" + INVERTED + " "
    body = flop.group(3)
    if body.count(f".Q({net})") != 1:
        sys.exit(f"bypass_netlist_cases: the flop of {INVERTED} does not drive {net.strip()}")
    edited = (
        " wire bypass_case_true;\n"
        + flop.group(1) + flop.group(2) + body.replace(f".Q({net})", ".Q(bypass_case_true)")
        + f"\n sg13g2_inv_1 bypass_case_inverter (.A(bypass_case_true),\n    .Y({net}));"
    )
    with open(os.path.join(folder, "inverted.v"), "w") as handle:
        handle.write(text[:flop.start()] + edited + text[flop.end():])
    print(f"inverted.v: {INVERTED} reaches its net through bypass_case_inverter")

    flop = flop_statement(text, RENAMED)
    renamed = "\\" + RENAMED.replace("bypass[7]", "bypass_7_reg")
    with open(os.path.join(folder, "renamed.v"), "w") as handle:
        handle.write(text[:flop.start(2)] + renamed + text[flop.end(2):])
    print(f"renamed.v: the flop {flop.group(2)} is now {renamed}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
