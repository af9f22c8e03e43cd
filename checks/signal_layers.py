#!/usr/bin/env python3
# =============================================================================
# signal_layers.py: routed signal wires stay on Metal1 to Metal5
# =============================================================================
"""Reads the NETS section of a routed DEF. The chip's ports sit on the bond
pads' TopMetal2 by construction and are counted apart; every routed signal
or clock wire, and every via it uses, must stay at or below the top signal
layer."""

import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def main():
    if len(sys.argv) < 2:
        print("CHECK FAIL usage: signal_layers.py ROUTED.def [TOP_LAYER]")
        return 1
    path = sys.argv[1]
    top = sys.argv[2] if len(sys.argv) > 2 else "Metal5"
    if top not in LAYERS:
        print(f"CHECK FAIL unknown layer {top}")
        return 1
    top_level = LAYERS.index(top)

    try:
        text = open(path).read()
    except OSError as error:
        print(f"CHECK FAIL cannot read {path}: {error}")
        return 1

    # Via definitions: the layers each via touches
    via_layers = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if vias:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", vias.group(1), re.S | re.M):
            via_layers[name] = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", body))

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        print("CHECK FAIL no NETS section")
        return 1

    routed = 0
    over = []
    for block in re.split(r"^\s*- ", nets.group(1), flags=re.M)[1:]:
        name = block.split(None, 1)[0]
        use = re.search(r"\+ USE (\w+)", block)
        if use and use.group(1) not in ("SIGNAL", "CLOCK"):
            continue
        if "ROUTED" not in block:
            continue
        routed += 1
        used = set(re.findall(r"(?:ROUTED|NEW) (\S+)", block))
        for via in re.findall(r"\)\s+(\S+)(?=\s|$)", block):
            used |= via_layers.get(via, set())
            if via.startswith("TopVia"):
                used.add("TopMetal1")
        high = sorted(layer for layer in used if layer in LAYERS and LAYERS.index(layer) > top_level)
        if high:
            over.append((name, high))

    for name, high in over[:20]:
        print(f"FAIL {name} routed on {' '.join(high)}")
    print(f"routed signal nets {routed}, above {top} {len(over)}")
    if routed == 0:
        print("CHECK FAIL no routed signal net was read")
        return 1
    if over:
        print(f"CHECK FAIL {len(over)} signal nets routed above {top}")
        return 1
    print(f"CHECK PASS every routed signal wire lies on {top} or below")
    return 0


if __name__ == "__main__":
    sys.exit(main())
