#!/usr/bin/env python3
# =============================================================================
# stil.py: STIL test program from the ATPG patterns
# =============================================================================

# Usage: stil.py PATTERNS.txt OUT.stil --netlist NETLIST --revision REVISION
#
# Writes one IEEE 1450 file: the chain test as a pattern block of its own,
# then every scan pattern through the load_unload and capture procedures.
# Scan data are pin values in shift order, so that the first character is
# applied in the first shift cycle and the chain inversions are already
# taken into account. The header names the die's revision and the SHA-256
# of its netlist. Prints the pattern count and the test time at the
# tester's 25 MHz. Exits 1 on a malformed or inconsistent patterns file, or
# on one made for another revision or on a netlist of another SHA-256.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_patterns import FormatError, check_netlist, read_patterns  # noqa: E402

PERIOD_NS = 40
STROBE_NS = 20
CLOCK_RISE_NS = 30
CLOCK_FALL_NS = 35
TABLE = "scan_cycle"
EXPECT = {"0": "L", "1": "H", "X": "X"}


def quoted(name):
    return f'"{name}"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def expected(bits):
    return "".join(EXPECT[bit] for bit in bits)


def write_stil(scan, out):
    chains = scan.chains
    scan_ins = [chain.scan_in for chain in chains]
    scan_outs = [chain.scan_out for chain in chains]
    fixed_names = [name for name, _ in scan.fixed]
    data_inputs = fixed_names + [scan.scan_enable] + scan.inputs
    held_inputs = [name for name in scan.inputs if name not in scan_ins]
    longest = scan.longest

    def line(text=""):
        out.write(text + "\n")

    line("STIL 1.0;")
    line()
    line("Header {")
    line(f'    Title "{scan.design} revision {scan.revision} stuck-at scan test";')
    line(f'    Source "{os.path.basename(scan.path)}";')
    line(f"    Ann {{* Revision {scan.revision}, netlist SHA-256 {scan.netlist_sha256} *}}")
    line("    Ann {* Written by dft/stil.py from the ATPG patterns file. Scan data are pin values in")
    line("           shift order, chain inversions applied; chains shorter than the longest are padded")
    line("           with 0 at scan-in ahead of their data. *}")
    line("}")
    line()

    # -------------------------------------------------------------------------
    # Signals and groups
    # -------------------------------------------------------------------------

    line("Signals {")
    for name in [scan.clock] + data_inputs:
        line(f"    {quoted(name)} In;")
    for name in scan.outputs:
        line(f"    {quoted(name)} Out;")
    line("}")
    line()
    line("SignalGroups {")
    line(f'    "all_inputs" = {group(data_inputs)};')
    line(f'    "all_outputs" = {group(scan.outputs)};')
    line(f'    "fixed_inputs" = {group(fixed_names)};')
    line(f'    "_pi" = {group(scan.inputs)};')
    line(f'    "_po" = {group(scan.outputs)};')
    if held_inputs:
        line(f'    "shift_held" = {group(held_inputs)};')
    line(f'    "scan_inputs" = {group(scan_ins)};')
    line(f'    "scan_outputs" = {group(scan_outs)};')
    for chain in chains:
        line(f'    "chain{chain.index}_si" = {group([chain.scan_in])} {{ ScanIn {longest}; }}')
        line(f'    "chain{chain.index}_so" = {group([chain.scan_out])} {{ ScanOut {longest}; }}')
    line("}")
    line()

    # -------------------------------------------------------------------------
    # Timing
    # -------------------------------------------------------------------------

    line("Timing {")
    line(f'    WaveformTable "{TABLE}" {{')
    line(f"        Period '{PERIOD_NS}ns';")
    line("        Waveforms {")
    line("            \"all_inputs\" { 01 { '0ns' D/U; } }")
    line(f"            {quoted(scan.clock)} {{ 0P {{ '0ns' D; '{CLOCK_RISE_NS}ns' D/U; '{CLOCK_FALL_NS}ns' D; }} }}")
    line(f"            \"all_outputs\" {{ LHX {{ '0ns' X; '{STROBE_NS}ns' L/H/X; }} }}")
    line("        }")
    line("    }")
    line("}")
    line()

    # -------------------------------------------------------------------------
    # Scan structures
    # -------------------------------------------------------------------------

    line("ScanStructures {")
    for chain in chains:
        line(f'    ScanChain "chain{chain.index}" {{')
        line(f"        ScanLength {chain.length};")
        line(f"        ScanIn {quoted(chain.scan_in)};")
        line(f"        ScanOut {quoted(chain.scan_out)};")
        line(f"        ScanInversion {chain.total_parity()};")
        line("        ScanCells")
        previous = 0
        for position, cell in enumerate(chain.cells):
            # "!" marks an inversion between the previous element and this cell
            mark = "! " if chain.in_parity[position] != previous else ""
            previous = chain.in_parity[position]
            end = ";" if position == chain.length - 1 else ""
            line(f"            {mark}{quoted(cell)}{end}")
        line(f"        ScanMasterClock {quoted(scan.clock)};")
        line("    }")
    line("}")
    line()

    # -------------------------------------------------------------------------
    # Procedures
    # -------------------------------------------------------------------------

    fixed_values = " ".join(f"{quoted(name)} = {value};" for name, value in scan.fixed)
    held_zero = f' "shift_held" = {"0" * len(held_inputs)};' if held_inputs else ""
    shift_setup = (f"{fixed_values} {quoted(scan.scan_enable)} = 1; {quoted(scan.clock)} = 0;{held_zero} "
                   f'"all_outputs" = {"X" * len(scan.outputs)};')
    line("Procedures {")
    line('    "load_unload" {')
    line(f'        W "{TABLE}";')
    line(f"        C {{ {shift_setup} }}")
    shift_data = " ".join(f'"chain{chain.index}_si" = #; "chain{chain.index}_so" = #;' for chain in chains)
    line(f"        Shift {{ V {{ {shift_data} {quoted(scan.clock)} = P; }} }}")
    line("    }")
    line('    "capture" {')
    line(f'        W "{TABLE}";')
    line(f'        V {{ {quoted(scan.scan_enable)} = 0; "_pi" = \\r{len(scan.inputs)} #; '
         f'"_po" = \\r{len(scan.outputs)} #; {quoted(scan.clock)} = P; }}')
    line("    }")
    line("}")
    line()

    # -------------------------------------------------------------------------
    # Pattern bursts
    # -------------------------------------------------------------------------

    line('PatternBurst "scan_burst" {')
    line('    PatList { "chain_test"; "scan_test"; }')
    line("}")
    line()
    line("PatternExec {")
    line('    PatternBurst "scan_burst";')
    line("}")
    line()

    line('Pattern "chain_test" {')
    line(f'    W "{TABLE}";')
    line(f"    C {{ {shift_setup} }}")
    for cycle in range(scan.chain_test_cycles):
        ins = "".join(scan.chain_test_in[chain.index][cycle] for chain in chains)
        outs = expected(scan.chain_test_out[chain.index][cycle] for chain in chains)
        line(f'    V {{ "scan_inputs" = {ins}; "scan_outputs" = {outs}; {quoted(scan.clock)} = P; }}')
    line("}")
    line()

    line('Pattern "scan_test" {')
    line(f'    W "{TABLE}";')
    previous = None
    for pattern in scan.patterns:
        line(f'    "pattern {pattern.index}": Call "load_unload" {{')
        for chain in chains:
            line(f'        "chain{chain.index}_si" = {scan.scan_in_bits(chain, pattern.loads[chain.index])};')
            if previous is None:
                outs = "X" * longest
            else:
                outs = expected(scan.scan_out_bits(chain, previous.unloads[chain.index]))
            line(f'        "chain{chain.index}_so" = {outs};')
        line("    }")
        line(f'    Call "capture" {{ "_pi" = {pattern.force}; "_po" = {expected(pattern.strobe)}; }}')
        previous = pattern
    if previous is not None:
        line('    "unload": Call "load_unload" {')
        for chain in chains:
            line(f'        "chain{chain.index}_si" = {"0" * longest};')
            line(f'        "chain{chain.index}_so" = {expected(scan.scan_out_bits(chain, previous.unloads[chain.index]))};')
        line("    }")
    line("}")


def main(arguments):
    parser = argparse.ArgumentParser(prog="stil.py")
    parser.add_argument("patterns_file")
    parser.add_argument("target")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--revision", required=True)
    options = parser.parse_args(arguments)
    source, target = options.patterns_file, options.target
    try:
        scan = read_patterns(source)
        if scan.revision != options.revision:
            raise FormatError(f"{source} holds the patterns of revision {scan.revision}, not {options.revision}")
        check_netlist(source, scan.netlist_sha256, options.netlist)
    except (FormatError, OSError) as error:
        print(f"STIL FAIL: {error}")
        return 1
    temporary = target + ".part"
    with open(temporary, "w") as out:
        write_stil(scan, out)
    os.replace(temporary, target)

    cycles = scan.test_cycles()
    per_pattern_us = (scan.longest + 1) * PERIOD_NS / 1000.0
    print(f"STIL written: {target}")
    print(f"revision        {scan.revision}, netlist SHA-256 {scan.netlist_sha256}")
    print(f"patterns        {len(scan.patterns)}")
    print(f"chains          {len(scan.chains)}, longest {scan.longest} flops, {scan.flop_count()} flops in all")
    print(f"chain test      {scan.chain_test_cycles} cycles, {scan.chain_test_cycles * PERIOD_NS / 1000.0:.2f} us")
    print(f"per pattern     {scan.longest + 1} cycles, {per_pattern_us:.2f} us")
    print(f"test cycles     {cycles} at {PERIOD_NS} ns")
    print(f"test time       {cycles * PERIOD_NS / 1000.0:.1f} us at {1000 // PERIOD_NS} MHz")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
