#!/usr/bin/env python3
# =============================================================================
# bad_patterns.py: broken pattern and sample files for the checks
# =============================================================================

# Usage: bad_patterns.py CASE PATTERNS OUT [--patterns N] [--netlist NETLIST]
#
# Copies the first N patterns (2 by default) of PATTERNS to OUT with one
# planted fault, and prints an extended regular expression that the failing
# check's log must match:
#
#   flip-unload      one known unload bit of pattern 0, chain 1 inverted
#   exchange-chains  the first two chains of equal length given each
#                    other's scan pins
#   short-load       the first load line one bit short
#   unknown-line     a line of an unknown kind after the header
#   other-netlist    the netlist checksum of NETLIST with one more line
#   no-checksum      the netlist checksum line removed
#   other-sample     PATTERNS is a fault sample, whose first 10 faults are
#                    copied with the checksum of other-netlist
#   tied-fault       OUT is a fault sample instead: one tie cell's output
#                    stuck at its own value, which no pattern can detect
#
# Exits 1 when the input has no place for the planted fault.

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_patterns import netlist_sha256  # noqa: E402

SPECIAL = re.compile(r"([.\[\]()*+?{}|^$\\])")


def literal(text):
    return SPECIAL.sub(r"\\\1", text)


def first_patterns(path, count):
    lines = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "patterns":
                line = f"patterns {count}\n"
            if fields and fields[0] == "pattern" and int(fields[1]) >= count:
                break
            lines.append(line)
    return lines


def find(lines, key, *arguments):
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:1 + len(arguments)] == [key, *arguments]:
            return index
    raise SystemExit(f"no line '{key} {' '.join(arguments)}' to break")


def flip_unload(lines):
    cells = [line.split() for line in lines if line.startswith("cell 1 ")]
    start = find(lines, "pattern", "0")
    index = start + find(lines[start:], "unload", "1")
    key, chain, bits = lines[index].split()
    position = next((place for place in range(len(bits) // 2, len(bits)) if bits[place] != "X"), None)
    if position is None:
        raise SystemExit("pattern 0 has no known unload bit on chain 1")
    flipped = "1" if bits[position] == "0" else "0"
    lines[index] = f"{key} {chain} {bits[:position]}{flipped}{bits[position + 1:]}\n"
    cell = cells[position][5]
    return literal(f"PARALLEL mismatch: pattern 0 flop {cell} (chain 1 position {position}) captured "
                   f"{bits[position]}, expected {flipped}")


def exchange_chains(lines):
    chains = [index for index, line in enumerate(lines) if line.split()[:1] == ["chain"]]
    pairs = [(first, second) for first in chains for second in chains
             if first < second and lines[first].split()[4] == lines[second].split()[4]]
    if not pairs:
        raise SystemExit("no two chains of equal length")
    first, second = pairs[0]
    one, two = lines[first].split(), lines[second].split()
    lines[first] = " ".join(one[:2] + two[2:4] + one[4:]) + "\n"
    lines[second] = " ".join(two[:2] + one[2:4] + two[4:]) + "\n"
    pins = "|".join(literal(pin) for pin in (one[3], two[3]))
    return f"^SERIAL mismatch: pattern 0 unload shift [0-9]+, ({pins}), flop "


def short_load(lines):
    index = find(lines, "load", "0")
    key, chain, bits = lines[index].split()
    lines[index] = f"{key} {chain} {bits[:-1]}\n"
    return literal(f"load 0 has {len(bits) - 1} bits, expected {len(bits)}")


def unknown_line(lines):
    lines.insert(find(lines, "outputs") + 1, "frobnicate 1\n")
    return literal("unknown line 'frobnicate'")


def other_checksum(netlist):
    digest = hashlib.sha256(open(netlist, "rb").read())
    digest.update(b"// another netlist\n")
    return digest.hexdigest()


def mismatch(source, netlist):
    return literal(f"{source} was made on the netlist with SHA-256 {other_checksum(netlist)}, but {netlist} "
                   f"has SHA-256 {netlist_sha256(netlist)}")


def other_netlist(lines, netlist, out):
    index = find(lines, "netlist_sha256")
    lines[index] = f"netlist_sha256 {other_checksum(netlist)}\n"
    return mismatch(out, netlist)


def no_checksum(lines):
    del lines[find(lines, "netlist_sha256")]
    return literal("the header has no netlist_sha256 line")


def other_sample(sample, netlist, out):
    lines, faults = [], 0
    with open(sample) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "netlist_sha256":
                line = f"netlist_sha256 {other_checksum(netlist)}\n"
            elif fields and not fields[0].startswith("#"):
                faults += 1
                if faults > 10:
                    break
            lines.append(line)
    return lines, mismatch(out, netlist)


def tied_fault(netlist):
    with open(netlist) as stream:
        match = re.search(r"^\s*sg13g2_tiehi\s+(\\\S+|\w+)", stream.read(), re.M)
    if not match:
        raise SystemExit(f"{netlist} has no tie-high cell")
    instance = match.group(1).lstrip("\\")
    text = ["# id instance pin direction stuck class pattern branch_of_good_stem\n",
            f"netlist_sha256 {netlist_sha256(netlist)}\n",
            f"999999999 {instance} L_HI out 1 DT-ATPG 0 0\n"]
    return text, f"^FAULT 999999999 {literal(instance)}/L_HI .*: NOT DETECTED by pattern 0"


def main(arguments):
    parser = argparse.ArgumentParser(prog="bad_patterns.py")
    parser.add_argument("case", choices=("flip-unload", "exchange-chains", "short-load", "unknown-line",
                                         "other-netlist", "no-checksum", "other-sample", "tied-fault"))
    parser.add_argument("patterns_file")
    parser.add_argument("out")
    parser.add_argument("--patterns", type=int, default=2)
    parser.add_argument("--netlist")
    options = parser.parse_args(arguments)

    if options.case in ("other-netlist", "other-sample", "tied-fault") and not options.netlist:
        parser.error(f"{options.case} needs --netlist")
    if options.case == "tied-fault":
        lines, reason = tied_fault(options.netlist)
    elif options.case == "other-sample":
        lines, reason = other_sample(options.patterns_file, options.netlist, options.out)
    else:
        lines = first_patterns(options.patterns_file, options.patterns)
        if options.case == "other-netlist":
            reason = other_netlist(lines, options.netlist, options.out)
        elif options.case == "no-checksum":
            reason = no_checksum(lines)
        else:
            planter = {"flip-unload": flip_unload, "exchange-chains": exchange_chains, "short-load": short_load,
                       "unknown-line": unknown_line}[options.case]
            reason = planter(lines)
    with open(options.out, "w") as out:
        out.writelines(lines)
    print(reason)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
