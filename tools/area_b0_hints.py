#!/usr/bin/env python3
# =============================================================================
# area_b0_hints.py: eqcheck relation for B0's area change
# =============================================================================

# Writes hints.lec for the proof of A1's RTL (design A) against A1's RTL
# with flow/b0/area_b0.patch (design B). Every register that the patch keeps
# pairs by name. The lines below give the registers that it removes or
# reshapes as a function of the other design's registers, which the search
# does not find by itself. eqcheck believes none of them: it proves each map
# on every step before it uses it.

import sys

ARBITER = "u_core.u_dump_arbiter."
ENGINE = "u_core.u_loop_engine."
CHANNELS = 6
LOWER = (CHANNELS + 1) // 2

# Bits 155 to 177 of the dump word (prompt_i above its sign) are read by no
# port, so synthesis and the generic gates drop them.
UNREAD_DUMP_BITS = range(155, 178)
DUMP_BITS = 227

lines = []
words = {}
lets = [0]


def word(design, net):
    key = (design, net)
    if key not in words:
        words[key] = f"w{len(words)}"
        lines.append(f"word {words[key]} = {design}:\\{net}")
    return words[key]


def let(expression):
    lets[0] += 1
    lines.append(f"let n{lets[0]} = {expression}")
    return f"n{lets[0]}"


def adder(first, second, carry_in):
    """Ripple sum of two bit lists, lowest bit first."""
    total = []
    carry = carry_in
    for x, y in zip(first, second):
        half = let(f"{x} ^ {y}")
        total.append(let(f"{half} ^ {carry}"))
        carry = let(f"({x} & {y}) | ({half} & {carry})")
    return total


def carry_out(first, second):
    carry = None
    for x, y in zip(first, second):
        if carry is None:
            carry = let(f"{x} & {y}")
        else:
            carry = let(f"({x} & {y}) | (({x} ^ {y}) & {carry})")
    return carry


# =============================================================================
# Loop engine, stage 4: rows from bit 17 up and the carry into bit 17
# =============================================================================

# A holds product_t {sum[44:0], carry[44:4]} in bits 85:41 and 40:0, B holds
# {sum[44:17], carry[44:17], low carry} in bits 56:29, 28:1 and 0.
for name in ("s4_costas", "s4_early_late"):
    for j in range(28):
        lines.append(f"map {word('B', f'{ENGINE}{name}[{29 + j}]')} = {word('A', f'{ENGINE}{name}[{58 + j}]')}")
        lines.append(f"map {word('B', f'{ENGINE}{name}[{1 + j}]')} = {word('A', f'{ENGINE}{name}[{13 + j}]')}")
    sum_low = [word("A", f"{ENGINE}{name}[{41 + i}]") for i in range(17)]
    carry_low = ["1'b0"] * 4 + [word("A", f"{ENGINE}{name}[{i - 4}]") for i in range(4, 17)]
    lines.append(f"map {word('B', f'{ENGINE}{name}[0]')} = {carry_out(sum_low, carry_low)}")

# =============================================================================
# Loop engine, stage 5: the scaled discriminators, added
# =============================================================================

# A holds the carry row in bits 55:28, the sum row in 27:0 and the carry in
# apart; B holds their sum.
for name in ("s5_costas", "s5_early_late"):
    carry_row = [word("A", f"{ENGINE}{name}[{28 + k}]") for k in range(28)]
    sum_row = [word("A", f"{ENGINE}{name}[{k}]") for k in range(28)]
    total = adder(carry_row, sum_row, word("A", f"{ENGINE}{name}_carry"))
    for k in range(28):
        lines.append(f"map {word('B', f'{ENGINE}{name}[{k}]')} = {total[k]}")

# =============================================================================
# Loop engine, stage 7: the reload words, completed
# =============================================================================

# A holds bits 13:0 of each sum, bits 31:14 of the integrator, bits 31:14 of
# the fast term and the carry out of bit 13; B holds the whole sum.
for base, field in ((32, "carrier"), (0, "code")):
    for k in range(14):
        lines.append(f"map {word('B', f'{ENGINE}s7_reload[{base + k}]')} = {word('A', f'{ENGINE}s7_reload[{base + k}]')}")
    integrator = [word("A", f"{ENGINE}s7_reload[{base + 14 + k}]") for k in range(18)]
    fast = [word("A", f"{ENGINE}s7_{field}_fast[{k}]") for k in range(18)]
    total = adder(integrator, fast, word("A", f"{ENGINE}s7_{field}_carry"))
    for k in range(18):
        lines.append(f"map {word('B', f'{ENGINE}s7_reload[{base + 14 + k}]')} = {total[k]}")

# =============================================================================
# Dump arbiter, stage 0: one register for both halves of the lanes
# =============================================================================

# A registers the lower and the upper half apart, each zero without a grant
# in its half; B registers the granted dump once, beside the granted lane.
lane = [word("B", f"{ARBITER}granted_lane[{k}]") for k in range(4)]
in_lower = let(f"~{lane[3]} & ~{lane[2]} & ~({lane[1]} & {lane[0]})")
assert LOWER == 3
for i in range(DUMP_BITS):
    if i in UNREAD_DUMP_BITS:
        continue
    granted = word("B", f"{ARBITER}granted_dump[{i}]")
    lines.append(f"map {word('A', f'{ARBITER}lower_dump[{i}]')} = {let(f'{granted} & {in_lower}')}")
    lines.append(f"map {word('A', f'{ARBITER}upper_dump[{i}]')} = {let(f'{granted} & ~{in_lower}')}")

sys.stdout.write("\n".join(lines) + "\n")
