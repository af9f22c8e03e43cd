#!/usr/bin/env python3
# =============================================================================
# power_c0_hints.py: eqcheck relation for C0's power change
# =============================================================================

# Writes hints.lec for the proof of B0's RTL (design A) against B0's RTL
# with flow/c0/power_c0.patch (design B). Every register pairs by name. The
# lines below state, in design A, why the accumulators of each lane may
# skip every edge that the accumulate gate shuts: with the core reset
# released and no BIST hold, a cleared stage-1 flag leaves the wiped sample
# at zero, and a sample of zero adds nothing whatever the chip. eqcheck
# believes none of them: it proves each one on every step before it uses it.

import sys

CHANNELS = 6
WIPED_BITS = 6
RESET = "u_core.u_core_reset."
HOLD = "u_core.u_mem_bist.bist_hold"

lines = []
lets = [0]


def word(name, net):
    lines.append(f"word {name} = A:{net}")
    return name


def let(expression):
    lets[0] += 1
    lines.append(f"let n{lets[0]} = {expression}")
    return f"n{lets[0]}"


def invariant(expression):
    lines.append(f"inv {let(expression)}")


# =============================================================================
# Core reset synchronizer and BIST hold
# =============================================================================

# The released flag follows the first stage, and the reset clears the lane
# state one step after the flag falls, so a lane is idle by the time the
# flag rises again.
released = word("released", f"{RESET}released")
first = word("first", f"{RESET}u_sync.stage1")
hold = word("hold", HOLD)
invariant(f"~{released} | {first}")

# =============================================================================
# Lanes: wiped sample against the stage-1 flag
# =============================================================================

zero = f"{WIPED_BITS}'b0"
for lane in range(CHANNELS):
    path = f"u_core.gen_lane[{lane}].u_lane."
    running = word(f"running{lane}", f"{path}running")
    integrated = word(f"integrated{lane}", f"{path}integrated")
    wiped_i = word(f"wiped_i{lane}", f"{path}wiped_i[{WIPED_BITS - 1}:0]")
    wiped_q = word(f"wiped_q{lane}", f"{path}wiped_q[{WIPED_BITS - 1}:0]")
    idle = let(f"({wiped_i} == {zero}) & ({wiped_q} == {zero})")
    invariant(f"~{first} | {released} | ~{running}")
    invariant(f"~{released} | {hold} | {integrated} | {idle}")

sys.stdout.write("\n".join(lines) + "\n")
