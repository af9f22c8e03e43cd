# =============================================================================
# scan_patterns.py: reader of the ATPG pattern and fault sample files
# =============================================================================

# Both readers check every line and raise FormatError, naming the file and
# line, on anything they do not expect, so that no caller works on a partly
# read file.

import hashlib
import re

NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?$")
DIGEST = re.compile(r"[0-9a-f]{64}$")
REVISION = re.compile(r"[A-Za-z0-9]+$")
HEADER_KEYS = ("design", "revision", "netlist_sha256", "clock", "scan_enable", "inputs", "outputs")


class FormatError(Exception):
    pass


# =============================================================================
# Netlist checksum
# =============================================================================

def netlist_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_netlist(source, checksum, netlist):
    """Raises FormatError unless SOURCE was made on NETLIST, byte for byte."""
    actual = netlist_sha256(netlist)
    if checksum != actual:
        raise FormatError(f"{source} was made on the netlist with SHA-256 {checksum}, but {netlist} has "
                          f"SHA-256 {actual}, so it belongs to another netlist")
    return actual


def _digest(text, where):
    if not DIGEST.match(text):
        raise FormatError(f"{where}: netlist_sha256 {text!r} is not 64 lower-case hex digits")
    return text


class Chain:
    def __init__(self, index, scan_in, scan_out, length):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.cells = []
        self.in_parity = []
        self.out_parity = []

    def total_parity(self):
        return self.in_parity[0] ^ self.out_parity[0]


class Pattern:
    def __init__(self, index):
        self.index = index
        self.loads = []
        self.force = None
        self.strobe = None
        self.unloads = []


class ScanPatterns:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.revision = None
        self.netlist_sha256 = None
        self.clock = None
        self.scan_enable = None
        self.fixed = []
        self.inputs = None
        self.outputs = None
        self.chains = []
        self.chain_test_cycles = None
        self.chain_test_in = []
        self.chain_test_out = []
        self.pattern_count = None
        self.patterns = []

    @property
    def longest(self):
        return max(chain.length for chain in self.chains)

    def flop_count(self):
        return sum(chain.length for chain in self.chains)

    def flop_offsets(self):
        offsets, total = [], 0
        for chain in self.chains:
            offsets.append(total)
            total += chain.length
        return offsets

    def test_cycles(self, patterns=None):
        count = len(self.patterns) if patterns is None else patterns
        return self.chain_test_cycles + count * (self.longest + 1) + (self.longest if count else 0)

    # -------------------------------------------------------------------------
    # Pin values of one shift
    # -------------------------------------------------------------------------

    def scan_in_bits(self, chain, values):
        """Pin values at scan-in in shift order, pads first, from flop values."""
        pads = self.longest - chain.length
        bits = ["0"] * pads
        for position in range(chain.length - 1, -1, -1):
            bits.append(str(int(values[position]) ^ chain.in_parity[position]))
        return "".join(bits)

    def scan_out_bits(self, chain, values):
        """Expected pin values at scan-out in shift order, X where masked."""
        bits = []
        for cycle in range(self.longest):
            position = chain.length - 1 - cycle
            if position < 0 or values[position] == "X":
                bits.append("X")
            else:
                bits.append(str(int(values[position]) ^ chain.out_parity[position]))
        return "".join(bits)


# =============================================================================
# Patterns file
# =============================================================================

def _bits(text, length, allowed, where, what):
    if len(text) != length:
        raise FormatError(f"{where}: {what} has {len(text)} bits, expected {length}")
    bad = set(text) - set(allowed)
    if bad:
        raise FormatError(f"{where}: {what} holds {''.join(sorted(bad))!r}, only {allowed} allowed")
    return text


def _integer(text, where, what, low=0):
    if not re.fullmatch(r"[0-9]+", text) or int(text) < low:
        raise FormatError(f"{where}: {what} {text!r} is not an integer of at least {low}")
    return int(text)


def _pin(text, where):
    if not NAME.match(text):
        raise FormatError(f"{where}: {text!r} is not a pin name")
    return text


def read_patterns(path):
    scan = ScanPatterns(path)
    pattern = None
    stage = "header"
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            where = f"{path}:{number}"
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            key, arguments = fields[0], fields[1:]

            def expect(count):
                if len(arguments) != count:
                    raise FormatError(f"{where}: {key} takes {count} fields, found {len(arguments)}")

            if key in ("design", "clock", "scan_enable"):
                if stage != "header" or getattr(scan, key) is not None:
                    raise FormatError(f"{where}: {key} out of place or repeated")
                expect(1)
                setattr(scan, key, arguments[0] if key == "design" else _pin(arguments[0], where))
            elif key in ("revision", "netlist_sha256"):
                if stage != "header" or getattr(scan, key) is not None:
                    raise FormatError(f"{where}: {key} out of place or repeated")
                expect(1)
                if key == "revision" and not REVISION.match(arguments[0]):
                    raise FormatError(f"{where}: revision {arguments[0]!r} is not letters and digits")
                setattr(scan, key, arguments[0] if key == "revision" else _digest(arguments[0], where))
            elif key == "fixed":
                if stage != "header":
                    raise FormatError(f"{where}: fixed after the header")
                expect(2)
                if arguments[1] not in ("0", "1"):
                    raise FormatError(f"{where}: fixed value {arguments[1]!r} is not 0 or 1")
                scan.fixed.append((_pin(arguments[0], where), int(arguments[1])))
            elif key in ("inputs", "outputs"):
                if stage != "header" or getattr(scan, key) is not None:
                    raise FormatError(f"{where}: {key} out of place or repeated")
                if not arguments:
                    raise FormatError(f"{where}: {key} lists no pin")
                setattr(scan, key, [_pin(name, where) for name in arguments])
            elif key == "chain":
                if stage not in ("header", "chains"):
                    raise FormatError(f"{where}: chain out of place")
                _close_header(scan, where)
                _close_chain(scan, where)
                stage = "chains"
                expect(4)
                index = _integer(arguments[0], where, "chain index")
                if index != len(scan.chains):
                    raise FormatError(f"{where}: chain {index} follows chain {len(scan.chains) - 1}")
                chain = Chain(index, _pin(arguments[1], where), _pin(arguments[2], where),
                              _integer(arguments[3], where, "chain length", 1))
                if chain.scan_in not in scan.inputs:
                    raise FormatError(f"{where}: scan-in {chain.scan_in} is not among the inputs")
                if chain.scan_out not in scan.outputs:
                    raise FormatError(f"{where}: scan-out {chain.scan_out} is not among the outputs")
                scan.chains.append(chain)
            elif key == "cell":
                if stage != "chains":
                    raise FormatError(f"{where}: cell outside a chain")
                expect(5)
                chain = scan.chains[-1]
                index = _integer(arguments[0], where, "chain index")
                position = _integer(arguments[1], where, "position")
                if index != chain.index or position != len(chain.cells):
                    raise FormatError(f"{where}: cell {index} {position} where chain {chain.index} "
                                      f"position {len(chain.cells)} is due")
                if position >= chain.length:
                    raise FormatError(f"{where}: chain {index} is longer than its length {chain.length}")
                parities = []
                for text in arguments[2:4]:
                    if text not in ("0", "1"):
                        raise FormatError(f"{where}: parity {text!r} is not 0 or 1")
                    parities.append(int(text))
                if chain.cells and parities[0] ^ parities[1] != chain.total_parity():
                    raise FormatError(f"{where}: parities {parities[0]} {parities[1]} disagree with the "
                                      f"chain's inversion {chain.total_parity()}")
                chain.cells.append(arguments[4])
                chain.in_parity.append(parities[0])
                chain.out_parity.append(parities[1])
            elif key == "chaintest":
                if stage != "chains":
                    raise FormatError(f"{where}: chaintest out of place")
                _close_chain(scan, where)
                stage = "chaintest"
                expect(1)
                scan.chain_test_cycles = _integer(arguments[0], where, "chain test length", 1)
            elif key in ("chaintest_in", "chaintest_out"):
                if stage != "chaintest":
                    raise FormatError(f"{where}: {key} out of place")
                expect(2)
                index = _integer(arguments[0], where, "chain index")
                if key == "chaintest_in":
                    if index != len(scan.chain_test_in) or len(scan.chain_test_out) != index:
                        raise FormatError(f"{where}: chaintest_in {index} out of order")
                    scan.chain_test_in.append(_bits(arguments[1], scan.chain_test_cycles, "01", where, key))
                else:
                    if index != len(scan.chain_test_out) or len(scan.chain_test_in) != index + 1:
                        raise FormatError(f"{where}: chaintest_out {index} out of order")
                    scan.chain_test_out.append(_bits(arguments[1], scan.chain_test_cycles, "01X", where, key))
            elif key == "patterns":
                if stage != "chaintest":
                    raise FormatError(f"{where}: patterns out of place")
                if len(scan.chain_test_out) != len(scan.chains):
                    raise FormatError(f"{where}: the chain test covers {len(scan.chain_test_out)} of "
                                      f"{len(scan.chains)} chains")
                stage = "patterns"
                expect(1)
                scan.pattern_count = _integer(arguments[0], where, "pattern count")
            elif key == "pattern":
                if stage != "patterns":
                    raise FormatError(f"{where}: pattern out of place")
                _close_pattern(scan, pattern, where)
                expect(1)
                index = _integer(arguments[0], where, "pattern index")
                if index != len(scan.patterns):
                    raise FormatError(f"{where}: pattern {index} where pattern {len(scan.patterns)} is due")
                if index >= scan.pattern_count:
                    raise FormatError(f"{where}: pattern {index} beyond the {scan.pattern_count} announced")
                pattern = Pattern(index)
                scan.patterns.append(pattern)
            elif key in ("load", "unload"):
                if pattern is None:
                    raise FormatError(f"{where}: {key} outside a pattern")
                expect(2)
                index = _integer(arguments[0], where, "chain index")
                if key == "load":
                    done, step_ok = pattern.loads, pattern.force is None
                else:
                    done, step_ok = pattern.unloads, pattern.strobe is not None
                if not step_ok or index != len(done) or index >= len(scan.chains):
                    raise FormatError(f"{where}: {key} {index} out of order in pattern {pattern.index}")
                allowed = "01" if key == "load" else "01X"
                done.append(_bits(arguments[1], scan.chains[index].length, allowed, where, f"{key} {index}"))
            elif key in ("force", "strobe"):
                if pattern is None:
                    raise FormatError(f"{where}: {key} outside a pattern")
                expect(1)
                if key == "force":
                    if len(pattern.loads) != len(scan.chains) or pattern.force is not None:
                        raise FormatError(f"{where}: force out of order in pattern {pattern.index}")
                    pattern.force = _bits(arguments[0], len(scan.inputs), "01", where, "force")
                else:
                    if pattern.force is None or pattern.strobe is not None:
                        raise FormatError(f"{where}: strobe out of order in pattern {pattern.index}")
                    pattern.strobe = _bits(arguments[0], len(scan.outputs), "01X", where, "strobe")
            else:
                raise FormatError(f"{where}: unknown line {key!r}")

    end = f"{path}: at the end"
    if stage != "patterns":
        raise FormatError(f"{end}: the file stops before its patterns section")
    _close_pattern(scan, pattern, end)
    if len(scan.patterns) != scan.pattern_count:
        raise FormatError(f"{end}: {len(scan.patterns)} patterns, {scan.pattern_count} announced")
    _check_chain_test(scan, end)
    return scan


def _close_header(scan, where):
    if scan.chains:
        return
    for key in HEADER_KEYS:
        if getattr(scan, key) is None:
            raise FormatError(f"{where}: the header has no {key} line" +
                              (", so the netlist of the patterns is unknown" if key == "netlist_sha256" else ""))
    names = [scan.clock, scan.scan_enable] + [name for name, _ in scan.fixed] + scan.inputs
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise FormatError(f"{where}: input pins given twice: {' '.join(repeated)}")
    if len(set(scan.outputs)) != len(scan.outputs):
        raise FormatError(f"{where}: an output is listed twice")


def _close_chain(scan, where):
    if not scan.chains:
        return
    chain = scan.chains[-1]
    if len(chain.cells) != chain.length:
        raise FormatError(f"{where}: chain {chain.index} has {len(chain.cells)} cells, length {chain.length}")
    if chain.index == 0:
        return
    seen = set()
    for other in scan.chains:
        if other.index != chain.index and (other.scan_in == chain.scan_in or other.scan_out == chain.scan_out):
            raise FormatError(f"{where}: chains {other.index} and {chain.index} share a scan pin")
    for other in scan.chains:
        seen.update(other.cells)
    if len(seen) != sum(len(other.cells) for other in scan.chains):
        raise FormatError(f"{where}: a cell appears twice on the chains")


def _close_pattern(scan, pattern, where):
    if pattern is None:
        return
    if len(pattern.unloads) != len(scan.chains):
        raise FormatError(f"{where}: pattern {pattern.index} is incomplete")


def _check_chain_test(scan, where):
    # A bit shifted in at cycle t must come out at cycle t + length, the
    # chain's inversion applied, and no known bit may come out earlier
    for chain in scan.chains:
        inbound = scan.chain_test_in[chain.index]
        outbound = scan.chain_test_out[chain.index]
        for cycle, bit in enumerate(outbound):
            if bit == "X":
                continue
            if cycle < chain.length:
                raise FormatError(f"{where}: chaintest_out {chain.index} expects a bit at cycle {cycle}, "
                                  f"before the chain of {chain.length} is flushed")
            shifted = int(inbound[cycle - chain.length]) ^ chain.total_parity()
            if int(bit) != shifted:
                raise FormatError(f"{where}: chaintest_out {chain.index} cycle {cycle} is {bit}, the "
                                  f"shift gives {shifted}")


# =============================================================================
# Fault sample
# =============================================================================

class Fault:
    def __init__(self, fields):
        self.id, self.instance, self.pin, self.direction, self.stuck, self.fault_class, self.pattern, \
            self.branch = fields

    def describe(self):
        return f"{self.id} {self.instance}/{self.pin} ({self.direction}) stuck-at-{self.stuck}"


class Sample(list):
    netlist_sha256 = None


def read_sample(path, pattern_count):
    faults = Sample()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            where = f"{path}:{number}"
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "netlist_sha256":
                if len(fields) != 2 or faults or faults.netlist_sha256 is not None:
                    raise FormatError(f"{where}: netlist_sha256 out of place, repeated or malformed")
                faults.netlist_sha256 = _digest(fields[1], where)
                continue
            if faults.netlist_sha256 is None:
                raise FormatError(f"{where}: a fault before the netlist_sha256 line, so the netlist of the "
                                  "sample is unknown")
            if len(fields) != 8:
                raise FormatError(f"{where}: {len(fields)} fields, a fault line has 8")
            fault_id = _integer(fields[0], where, "fault id")
            direction, stuck, fault_class, pattern, branch = fields[3:8]
            if direction not in ("in", "out"):
                raise FormatError(f"{where}: direction {direction!r} is not in or out")
            if stuck not in ("0", "1") or branch not in ("0", "1"):
                raise FormatError(f"{where}: stuck value and branch flag must be 0 or 1")
            if direction == "out" and branch == "1":
                raise FormatError(f"{where}: an output fault flagged as a branch")
            if fault_class == "DT-ATPG":
                pattern = _integer(pattern, where, "pattern")
                if pattern >= pattern_count:
                    raise FormatError(f"{where}: pattern {pattern} beyond the {pattern_count} patterns")
            elif fault_class == "DT-CHAIN":
                if pattern != "chain":
                    raise FormatError(f"{where}: a DT-CHAIN fault names pattern {pattern!r}, not chain")
                pattern = None
            else:
                raise FormatError(f"{where}: class {fault_class!r} is not a detected class")
            faults.append(Fault((fault_id, fields[1], fields[2], direction, int(stuck), fault_class, pattern,
                                 int(branch))))
    if faults.netlist_sha256 is None:
        raise FormatError(f"{path}: no netlist_sha256 line, so the netlist of the sample is unknown")
    ids = [fault.id for fault in faults]
    if len(set(ids)) != len(ids):
        raise FormatError(f"{path}: a fault id appears twice")
    return faults
