#!/usr/bin/env python3
# =============================================================================
# gates_as_enables.py: clock gates rewritten as load enables
# =============================================================================

"""Rewrites a flat design (Yosys JSON) so that every flip-flop clocked
through the kit's latch clock gates takes the gates' root clock and a load
enable of GATE | SCE, ANDed along nested gates and with the flop's own
enable. A gate whose output still reaches anything else (a macro's clock
pin, a port) stays for those loads; a gate left with no load is removed.

    gates_as_enables.py IN.json OUT.json [REPORT]

Exits 1 on a flop clocked on the falling edge of a gated clock, on a gate
that feeds itself, and on a design with no clock gate at all.
"""

import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}
ENABLED = set(WITH_ENABLE.values())


def fail(text):
    sys.stderr.write(f"gates_as_enables: {text}\n")
    sys.exit(1)


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: gates_as_enables.py IN.json OUT.json [REPORT]")
    design = json.load(open(sys.argv[1]))
    tops = [name for name, module in design["modules"].items()
            if not module.get("attributes", {}).get("blackbox") and
            any(cell["type"] == GATE_CELL for cell in module["cells"].values())]
    if len(tops) != 1:
        fail(f"expected one flat module with clock gates, found {len(tops)}")
    module = design["modules"][tops[0]]
    cells = module["cells"]

    # Gates by output bit
    gates = {}
    for name, cell in cells.items():
        if cell["type"] == GATE_CELL:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (name, pins["CLK"][0], pins["GATE"][0], pins["SCE"][0])

    next_bit = [1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))]
    added = [0]

    def new_bit(label):
        bit = next_bit[0]
        next_bit[0] += 1
        module["netnames"][f"$gates_as_enables${label}${bit}"] = {"hide_name": 1, "bits": [bit], "attributes": {}}
        return bit

    def logic(kind, a, b, label):
        out = new_bit(label)
        added[0] += 1
        cells[f"$gates_as_enables${kind}${out}"] = {
            "hide_name": 1, "type": f"${kind}", "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a], "B": [b], "Y": [out]}}
        return out

    # Root clock and enable of each gated clock
    resolved = {}

    def resolve(bit, seen=()):
        if bit not in gates:
            return bit, None
        if bit in resolved:
            return resolved[bit]
        if bit in seen:
            fail(f"clock gate {gates[bit][0]} feeds itself")
        name, clock, gate, test = gates[bit]
        root, outer = resolve(clock, seen + (bit,))
        enable = logic("or", gate, test, "enable")
        if outer is not None:
            enable = logic("and", outer, enable, "nested")
        resolved[bit] = (root, enable)
        return resolved[bit]

    moved = {}
    for name, cell in list(cells.items()):
        kind = cell["type"]
        if kind not in WITH_ENABLE and kind not in ENABLED:
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in gates:
            continue
        if cell["parameters"].get("CLK_POLARITY", 1) in (0, "0", "00000000000000000000000000000000"):
            fail(f"{name} takes the falling edge of gated clock {gates[clock][0]}")
        root, enable = resolve(clock)
        pins = cell["connections"]
        pins["CLK"] = [root]
        if kind in ENABLED:
            if cell["parameters"].get("EN_POLARITY", 1) in (0, "0", "00000000000000000000000000000000"):
                own = logic("not", pins["EN"][0], pins["EN"][0], "own")
            else:
                own = pins["EN"][0]
            pins["EN"] = [logic("and", own, enable, "own_enable")]
        else:
            cell["type"] = WITH_ENABLE[kind]
            pins["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
        cell["parameters"]["EN_POLARITY"] = 1
        moved[gates[clock][0]] = moved.get(gates[clock][0], 0) + len(pins["Q"])

    # A $not cell takes one input
    for name, cell in cells.items():
        if cell["type"] == "$not" and name.startswith("$gates_as_enables$"):
            cell["connections"].pop("B")
            cell["port_directions"].pop("B")
            for key in ("B_SIGNED", "B_WIDTH"):
                cell["parameters"].pop(key)

    # Gates left with loads, removed until none is left without one
    def find_loads():
        found = {}
        for name, cell in cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin, "input") == "input" and not (cell["type"] == GATE_CELL and pin == "GCLK"):
                    for bit in bits:
                        found.setdefault(bit, []).append(name)
        for port in module["ports"].values():
            if port["direction"] == "output":
                for bit in port["bits"]:
                    found.setdefault(bit, []).append("port")
        return found

    removed = True
    while removed:
        removed = False
        loads = find_loads()
        for bit, (name, clock, gate, test) in gates.items():
            if name in cells and not loads.get(bit):
                del cells[name]
                removed = True
    kept = [name for bit, (name, *_rest) in gates.items() if name in cells]

    json.dump(design, open(sys.argv[2], "w"), indent=1)
    lines = [f"{len(gates)} clock gates, {sum(moved.values())} flop bits moved to load enables, "
             f"{len(gates) - len(kept)} gates removed, {len(kept)} kept for other loads"]
    lines += [f"moved {name}: {bits} bits" for name, bits in sorted(moved.items())]
    lines += [f"kept {name}: {', '.join(sorted(set(loads[bit])))[:200]}"
              for bit, (name, *_rest) in sorted(gates.items(), key=lambda item: item[1][0]) if name in kept]
    text = "\n".join(lines) + "\n"
    if len(sys.argv) == 4:
        open(sys.argv[3], "w").write(text)
    pass


if __name__ == "__main__":
    main()
