# Brubru-PTR

Brubru-PTR is the baseband chip of a positioning tag for underground mines
and large plants. It takes 4-bit I and Q samples at 40.92 MS/s from a
separate RF chip, tracks six time-slotted pulsed pseudolites in parallel
lanes, closes their carrier and code loops in one shared loop engine, and
streams measurement records to the host, which configures it over a serial
register ring. It is one flat chip in IHP SG13G2 at 133 MHz (slow corner,
1.08 V, 125 C), with six SRAM macros and 60 pads: 35,773 synthesized cells
in release 1.0 (34,075 at the first synthesis), to which the release 1.1
ECO adds 391, 35,664 in release 1.2, which synthesizes release 1.1's RTL
anew for a smaller die, 37,959 in release 1.3, which adds a test-mode
bypass of the SRAMs to it, 37,955 in revision A0 of release 1.4, to
which the layout adds 1,225 spare cells, 35,831 in revision B0 of
release 1.5, whose RTL drops 350 registers that hold no needed state, and
35,883 in revision C0 of release 1.6, B0 with its clock gating reworked
for power. Release 1.7 changes B0 in metal alone as revision B1, which takes
two of its spare cells to hold the register ring's crossings through a
reset. Release 1.8 changes B1 in metal again as revision B2, which takes
seven more spare cells so that every register write takes effect together
with its answer, and lays C0 out again with B2's function.

<img src="runs/brubru_b0_layout.png" width="360" alt="Routed compact die, revision B0, whose base layers revisions B1 and B2 keep">

**Release 1.8 is commit `784e5d9`, recorded in run R21 and signed off
again at `1b07dd0` in run R22 with a design bench that reaches mutant 2,
and revision B2 is the part that ships. It is not signed off at the
release bars:** in R22's `make signoff` B2's `--release` sign-off fails on
its mutant check alone, 25 of 30 against 26, because the sign-off left
mutant 26 undecided, which it proved on the same RTL in R21 (a `tool:` row,
below); C0 misses the release bars in the same way.

Every die up to B1 lets a register write take effect when the core
executes it, three core cycles before the acknowledge that commits its
answer, so a write that `rst_n` or a memory test start overtakes in
between is answered status 1 though it took effect. Two such effects
outlive the reset: a schedule word over `rst_n`, and `IRQ_ENABLE` bit 5
over the memory test (`doc/spec.rst` 20.1, found by
`tests/write_overtake_tb.sv`). B2 mends it in metal on B1's routed layout:
seven spare cells of one group decode the commit state, two gate input
pins move to it, and `REVISION` reads 0xB2, with no cell added, removed,
moved or resized (`doc/spec.rst` 20.3). C0 is laid out again with the same
RTL change in B0's die. Releases 1.0 and 1.1 and revisions A0, A1, B0 and
B1 keep their final DEFs and the fault, which `doc/integration.rst` 6.10
tells a host how to meet. R21, `make signoff` from a clean checkout of `784e5d9` (`runs/r21_release.rst`, `runs/r21_signoff.txt`), gave releases 1.0 and 1.1 and A0, A1, B0, B1 and C0 SIGNOFF PASS (B0 and B1 at `--release`), the six released final DEFs unchanged, B2's and C0's final DEFs equal to the work builds' (`7581d881`, `079899b5`), and B2's release sign-off SIGNOFF FAIL on one item, the mutant check, where the design bench missed mutant 2. The design bench's run `ring` now refuses a schedule write while a swap is armed and reads the word back after the swap, which catches mutant 2. R22, `make signoff` from a clean checkout of `1b07dd0` (174 min 18 s, `runs/r22_release.rst`, `runs/r22_signoff.txt`), gave releases 1.0 and 1.1, A0, A1, B0 and B1 SIGNOFF PASS (B0 and B1 at `--release`), the six released final DEFs unchanged, B2's and C0's final DEFs as R21's, every script and the six revisions' patterns passing with R21's figures (C0's idle ratio and cell area open as listed), and B2 (`--release`) and C0 SIGNOFF FAIL on their mutant checks alone: B2 at 25 of 30 with mutant 26 undecided, C0 because nothing failed any longer under its old row. With B2's and C0's rows made `tool:` rows (`0e78152`), C0's sign-off gave SIGNOFF PASS in R22's clone (R22c), and B2's release sign-off and C0's (`make c0-release`) failed again on mutant 26 alone (R22b, R22r). Figures below are R21's, which R22 repeats, unless a column names another run. `.ci/run` passed in a fresh clone with an empty HOME at `1b07dd0`, in 23 min 40 s on six cores beside R22, and again at `711ab1b`, after the `signoff/pending` rows, records and documents, in 17 min 14 s; later commits change a comment of the write bench and the README alone. The project builds eight dies from one checkout:

| Die | Release | What it is for | Outline | Build |
|---|---|---|---|---|
| 2,348 um die | 1.0 (`b7a1b3a`, R11) | the first release, as frozen at RTL freeze (52% starting utilization) | 5,513,104 um2 | `make final gds` |
| 2,348 um die with the BIST ECO | 1.1 (`785774b`, R12) | release 1.0 with the `BIST_RESULT` register, an ECO on its routed layout | 5,513,104 um2 | `make eco` |
| Compact die, revision A0 | 1.4 (R15) | the base layers: release 1.3's compact die with 49 spare cell groups for metal-only changes and a `REVISION` register, implemented from synthesis, with stuck-at patterns | 4,644,025 um2 | `make compact`, `make dft-atpg` |
| Compact die, revision A1 | 1.4 (R15, R16c) | the previous revision, shipped until B0's release: A0 with bit 5 of `IRQ_STATUS` and `IRQ_ENABLE` (memory test done), made in metal only on A0's spares, with its own patterns | 4,644,025 um2 | `make a1`, `make dft-atpg-a1` |
| Compact die, revision B0 | 1.5 (R17) | the base layers of the part that ships, shipped until B1's release: a cost-down base revision, A1's function with 350 registers fewer, implemented again from synthesis in a 2,098 um die with tie clusters, 51 spare groups, a clock tree aiming at 0.15 ns and `REVISION` 0xB0, with its own patterns | 4,401,604 um2 | `make b0`, `make dft-atpg-b0` |
| Compact die, revision B1 | 1.7 (R20) | the previous revision, shipped until B2's release: B0 with the register ring's crossings held through a reset, made in metal only on B0's spares, `REVISION` 0xB1, with its own patterns | 4,401,604 um2 | `make b1`, `make dft-atpg-b1` |
| Compact die, revision B2 | 1.8 (R21) | the part that ships: B1 with every register write taking effect together with its answer, made in metal only on B1's layout and B0's spares, `REVISION` 0xB2, with its own patterns | 4,401,604 um2 | `make b2`, `make dft-atpg-b2` |
| Compact die, revision C0 | 1.6 (R18), 1.7 (R20), 1.8 (R21) | a base revision for power, not shipped (its idle ratio is over the limit): B0's function, from release 1.7 B1's and from release 1.8 B2's, with an accumulator gate in each lane, root gates behind parents and gated registers that loaded in every cycle, in B0's die, `REVISION` 0xC0, with its own patterns | 4,401,604 um2 | `make c0`, `make dft-atpg-c0` |

Revision B0 (`doc/spec.rst` section 17) is A1's function implemented
again. A0's final DEF broken down by class and unit (`runs/r16_area_a0.rst`)
showed where its area sat: 60% scan flops, already the kit's smallest scan
master; 4.7% buffers that the fanout limit of 8 needs; 1,818 tie cells, the
placement repair having already served neighbouring loads from one tie. B0
takes 350 registers out of the loop engine and the dump arbiter in an RTL
patch proved equal to A1's RTL by the equivalence checker
(`flow/b0/area_b0.patch`, `make b0-area-proof`), drives at most 8 tied pins
within 50 um from each tie cell (`flow/b0/tie_rule.tcl`, checked by `make
tie-clusters`), keeps A0's spare grid with a group added wherever a site
would lie over 150 um from one, and sets the outline rule of the compact
die at 75% of a count that includes the layout's growth, with a 130 um loop
channel and the south pads spread one site apart. Those changes left B0
at 3.99% below A0's cell area and 0.006 mW above A1's tracking power (R16).
Traced by instance (`make power-trace`), the clock tree was 38% of the
tracking cell power and its leaves aimed at 83.6 ps, the libraries' pace;
B0's tree aims at 0.15 ns (`runs/r17_release.rst`), which took 314 tree
cells and 1.7 mW of tracking power out. Its cell area is 919,924 um2, 5.32%
below A0's 971,588 um2, and its die 2,098 um, 4,401,604 um2, 5.22% below
A0's. A1's release run (R16c) and the kit's extra DRC rules on A1's GDS
(R16b) are in `runs/r16_a1_handoff.rst`.

Revision A0 is release 1.3's compact die (`5cd5b9d`, R14) with base layers
built for metal-only changes: 49 spare groups of 25 kit cells (inverters,
NAND2, NOR2, AOI21, OAI21, MUX2, XOR2, XNOR2, buffers, two scan flops, two
antenna diodes and a tie-low and tie-high), 1.87% of the cell area, fixed on
a 7 by 7 grid before placement so that every standard-cell site lies within
160 um of a group. The spare flops are clocked from root gates that are
closed in the idle run and sit on the scan chains. A read-only `REVISION`
register (0x00F) reads 0xA0, its metal number drawn from tie-cell pairs
that metal alone can swap. The outline rule counts the spares, so the die
grew from 2,148 to 2,155 um. The power report by instance put release 1.3's
0.355 mW of extra idle power in the ungated clock tree that fed the eight
memory bypass gates, so in A0 each bypass gate takes its unit's gated
clock, and the idle ratio fell from 14.4% to 12.7%.

Revision A1 is the first metal-only change on A0's routed database
(`doc/spec.rst` section 16): bit 5 of `IRQ_STATUS` and `IRQ_ENABLE`, set
when a memory BIST run ends, with `irq` and both bits on the core reset
alone so that the interrupt survives the BIST hold (`doc/interface.rst`
section 11), and `REVISION` at 0xA1. The change is 26 spare cells and 62
rerouted nets; the sign-off's `frozen` check against A0's final DEF keeps
ports, pins, outline, placement and base layers with no cell added,
removed, moved or resized, and `equiv` proves the result equal to A1's
synthesized RTL. Releases 1.0 and 1.1 are unchanged.

A fresh clone with an empty `build/` ran `make signoff` (run R15,
153 minutes): releases 1.0 and 1.1 and revisions A0 and A1 ended
SIGNOFF PASS (30, 31, 30 and 31 checks), every script passed on
each layout, and both revisions' patterns reached their coverage and passed
their checks (`runs/r15_revisions.rst`, `runs/r15_signoff.txt`). The run
began at `12280c1` and was moved to `e7e05e1` before it reached the
pattern flows; `e7e05e1` changes only the pattern flow's chain test
(`dft/src/faultsim.rs`), which no earlier stage reads, so every stage ran on
the files of `e7e05e1`. Releases 1.0 and 1.1 kept their final DEFs, and A0
and A1 came out byte for byte as in the work build. `.ci/run` passed at
`e7e05e1` in a fresh clone with an empty HOME, in 10 minutes. Commits after
`e7e05e1` add records and documents, and `b29833d`, which reports the spare
cells as a unit of their own in the coverage report and changes no class,
coverage figure or pattern.

## Targets and results

Each figure names the run that measured it: R21 is release 1.8's run,
whose B2 and C0 sign-off figures equal those of its work runs R21d on the
same final DEFs (`runs/r21_release.rst`) and of R22, which signed them off
again (`runs/r22_release.rst`), R20 release 1.7's run, whose B1
figures are in `doc/spec.rst` 19.6, R17 release 1.5's run
(`runs/r17_release.rst`, `runs/r17_signoff.txt`), R16c the release run of
A1, R15 the release 1.4 run on revisions A0 and A1, whose A0 figures are
A1's but where `runs/r15_revisions.rst` says otherwise. C0's targets are
set against B0 (`doc/spec.rst` 18.7).

| Target | Limit | Revision B2 (R21) | Revision C0 (R21) | Revision B0 (R17) | Revision A1 (R15, R16c) | Check |
|---|---|---|---|---|---|---|
| Setup, every mode, slow corner, 5% OCV, 225 ps | 133 MHz (7.518 ns) | +0.210 ns worst (func, bist), +0.310 ns capture, +0.652 ns shift | +0.259 ns worst (func, bist), +0.397 ns capture, +1.508 ns shift | +0.210 ns worst (func, bist), +0.310 ns capture, +0.662 ns shift | +0.124 ns worst (func, bist), +0.322 ns capture, +0.724 ns shift | sign-off `slack` |
| Hold, every mode, slow and fast | 50 ps uncertainty | +0.056 ns fast, +0.205 ns slow | +0.105 ns fast in every mode, +0.276 ns slow | +0.056 ns fast, +0.205 ns slow | +0.070 ns fast, +0.262 ns slow | sign-off `slack` |
| Loop dumps per 1,000 cycles | 1000 | 1000 | 1000 | 1000 | 1000 | bench `+test=workload` |
| Dump to NCO reload | at most 11 cycles | 9 | 9 | 9 | 9 | bench `+test=workload` |
| Dump wait for the grant | at most 5 cycles | 4 | 4 | 4 | 4 | bench `+test=workload` |
| Samples lost | 0 | 0 | 0 | 0 | 0 | bench `+test=workload` |
| Static IR drop at virus power | 1.6% per rail | 0.464% VDD, 0.325% VSS at 77.50 mW | 0.421% VDD, 0.300% VSS at 72.39 mW | 0.464% VDD, 0.325% VSS at 77.26 mW | 0.474% VDD, 0.355% VSS at 83.66 mW | sign-off `ir`, IR maps |
| Idle cell power / full tracking | at most 15% | 13.1% (2.355 / 18.002 mW) | **18.2% (2.105 / 11.554 mW), missed, listed in `signoff/pending`** | 13.0% (2.355 / 18.089 mW, typical corner) | 12.7% (2.512 / 19.772 mW) | `power-ratio` |
| Power against A1 | B0 no higher than A1 | virus 77.50 mW, leakage 0.0121 mW, idle 2.355 mW, tracking 18.002 mW: all below A1's | C0 against B0: tracking at most 16.28 mW, idle at most 2.237 mW, virus at most 77.26 mW: 11.554, 2.105 and 72.39 mW, leakage 0.0123 mW | virus 77.26 mW, leakage 0.0121 mW, idle 2.355 mW, tracking 18.089 mW: all below A1's | 83.66 mW, 0.0131 mW, 2.512 mW, 19.772 mW | sign-off `power`, `power-ratio` |
| Insertion delay from the pad | at most 3.5 ns | 2.17 ns slow, 0.92 ns fast | 2.67 ns slow, 1.10 ns fast | 2.17 ns slow, 0.92 ns fast | 2.12 ns slow, 0.88 ns fast | `clock-report` |
| Skew over every register and macro clock pin | at most 0.6 ns | 0.52 ns slow, 0.20 ns fast | 0.45 ns slow, 0.20 ns fast | 0.52 ns slow, 0.20 ns fast | 0.30 ns slow, 0.09 ns fast | `clock-report` |
| Hold buffers | under 8% of cell area | 1.14% (944 cells) | 1.96% (2,124 cells) | 1.14% (944 cells) | 0.90% (765 cells) | `clock-report` |
| Cell area, all dies counted by one rule | B0 at least 5% below A0 | B0's: 919,924 um2 (nine spares taken) | **931,234 um2, 1.23% above B0 (limit 1%), missed, listed in `signoff/pending`** | 919,924 um2, 5.32% below A0 | 971,588 um2 | `checks/area_report.py`, sign-off `placement` |
| Die area | B0 at least 5% below A0 (at most 4,411,800 um2); A0 at most 4,644,025 um2 | B0's: 4,401,604 um2 | B0's: 4,401,604 um2, by B0's core side | 4,401,604 um2 (2,098 um square), 5.22% below A0 | 4,644,025 um2 (2,155 um square) | sign-off `goals` |
| Utilization of the core | as high as routing and timing allow (B0); 70% (A0) | B0's: 74.26% routed | 74.86% routed | 73.84% at the floorplan, 74.26% routed | as A0 | floorplan check, sign-off `size` |
| Pad pitch | at least a pad width, no supply pad abutting | as B0 | as B0 | 102 um north, east, west; 81 um south | 106 um, 83 um south | `pad-pitch` |
| Tie cells | at most 8 loads within 50 um (B0) | as B0 | largest fanout 8, farthest load 43.1 um | 1,660 ties (916 for flop resets, 732 for SRAM inputs), largest fanout 8, farthest load 44.3 um | one tie for about 4.4 loads, no rule | `tie-clusters` |
| Spare cells | about 2% of the cell area; every site within 160 um of a group, B0 within 150 um | B0's 51 groups less nine spares, farthest site 142.9 um; differs from B0's insertion in B1's and B2's changes alone | 51 groups as B0, farthest site 142.9 um | 51 groups, 18,044 um2 (1.96%) | as A0, 26 spares taken | `spare-distance`, `spare-list` |
| Metal-only change | base layers kept, no cell added, removed, moved or resized | frozen on B1: 0, 0, 0, 0; 19 nets rerouted; 7 spares taken, 2 pins moved, two tie nets | not a change; leaf guard 0.216 ns, worst leaf 0.147 ns | not a change | frozen: 0, 0, 0, 0; 62 nets rerouted | sign-off `frozen`, `goals` |
| Global-route overflow | none before detailed routing | rerouted nets only, 0 | none | none short of tracks | rerouted nets only, 0 | flow logs |
| DRC, LVS, antennas, density | clean | 0 markers, LVS clean, no antenna violation; GatPoly 15.50%, Metal2 35.27% global | 0 markers, LVS clean; GatPoly 15.43%, Metal2 35.19% global | 0 markers, LVS clean; GatPoly 15.50%, Metal2 35.27% global | 0 markers, LVS clean; GatPoly 15.40%, Metal2 35.32% global | sign-off `drc`, `lvs`, `antenna`; `checks/density_report.py` |
| Kit's extra DRC rules | markers classed | not run | not run on this layout (R18x on release 1.6's) | 4,486 markers, all inside kit cells or where kit cells abut, each shown by a reference layout of kit cells alone, B0's south edge among them (R17x) | 4,438 markers, all inside kit cells or where kit cells abut (R16b) | `drc-extra-a1`, `drc-classes-a1`, `drc-extra-b0`, `drc-reference-b0-south`, `drc-classes-b0` |
| Filler width, spacing and GatPoly end cap (kit's extra rules) | clean | 15 of 15 rules clean | 15 of 15 rules clean | 15 of 15 rules clean, GFil.j among them | 14 of 14 rules clean | `fill-rules` |
| Signal routing layers | Metal1 to Metal5 | none above Metal5 | none above Metal5 | none above Metal5 | none above Metal5 | `signal-layers` |
| Scan shift, four chains at 25 MHz | every flop, every bit through | 8,993 flops, 0 wrong | 8,993 flops, 0 wrong | 2,249 + 2,248 x 3 (8,993 with the 102 spare flops), 0 wrong | 2,335 + 2,334 x 3 (9,337 with the spares), 0 wrong | `scan-sim` |
| Stuck-at test coverage | at least 95% | 96.30% (fault coverage 91.23%), 2,331 patterns, 210.1 ms at 25 MHz | 96.55% (fault coverage 91.48%), 2,600 patterns, 234.3 ms at 25 MHz | 96.29% (fault coverage 91.22%), 2,375 patterns, 214.0 ms at 25 MHz | 96.58% (fault coverage 91.66%), 2,587 patterns, 242.0 ms at 25 MHz | `dft-atpg`, `dft-atpg-a1`, `dft-atpg-b0` |
| Pattern checks on the routed netlist | every pattern's responses, 1,000 sampled faults, bad files, netlist checksum | 21,004,641 bits, 1,000 of 1,000 faults fail their pattern, bad files and files of another netlist fail | 23,428,600 bits, 1,000 of 1,000 faults fail their pattern, bad files fail | 21,401,125 bits, 1,000 of 1,000 faults fail their pattern, bad files and files of another netlist fail | 24,201,385 bits, 1,000 of 1,000 faults fail their pattern, bad files and files of another netlist fail | `dft-checks`, `dft-checks-a1`, `dft-checks-b0` |
| Memory BIST on the routed netlist | every read port tested and named | fault-free run and 13 stuck-bit runs pass | fault-free run and 15 stuck-bit runs pass | fault-free run and 12 stuck-bit runs pass | the same | `bist-sim` |
| Memory-test-done interrupt | set at the end of a test, survives the hold, cleared by `rst_n` | passes on the RTL and the routed netlist, `REVISION` 0xB2 | passes on the RTL and the routed netlist, `REVISION` 0xC0 | passes on the RTL and the routed netlist, `REVISION` 0xB0 | passes on the RTL and the routed netlist | `irq-bench`, `b0-irq-netlist` |
| Memory bypass in test mode | each port's read data is its bypass register | passes on the RTL and, by the netlist's own names, on the routed netlist | passes on the RTL and, by the netlist's own names, on the routed netlist | passes on the RTL; **cannot run on the routed netlist** (listed miss) | RTL only | `bypass-sim`, `b0-benches`, `b0-bypass-netlist` |
| Control outputs after reset, four-state | no X | none | none | none | none | `xreset-sim` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, over 50 um | no violation | no violation | no violation | no violation | `tm2-spacing` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 with the extra benches (R21d); **25 of 30 by the design bench at `--release` (R22, R22b; bar 26): mutant 2 caught, mutant 26 left undecided by the sign-off, a `tool:` row**; 20 of 20 in control | 27 of 30 with the extra benches (R22), 26 of 30 where the sign-off leaves mutant 26 undecided (R22c); **25 of 30 by the design bench at `--release` (R22r), mutant 26 undecided, a `tool:` row**; 20 of 20 in control | 26 of 30 by the design bench (R17, R18, R21, R22 at `--release`; **25 of 30 in R19 and R20 with mutant 26 undecided, a `tool:` row**); 19 of 20 in control | 28 of 30 with the extra benches, 27 of 30 at `--release` (R16c); 19 of 20 | sign-off `mutants` |
| Equivalence | proved | routed netlist against B2's RTL; B1's and B2's changes on CI's placed B0 against B2's RTL (`make b2-ci`) | routed netlist against C0's RTL; C0's RTL against B2's base from reset, by parts with the clock gates as load enables | routed netlist against B0's RTL; B0's RTL area change against A1's RTL from reset | routed netlist against A1's synthesized RTL; the change on CI's placed spares against A1's RTL | sign-off `equiv`, `make b0-area-proof`, `make ci` |

## Closed and open

Closed in release 1.8 (R21, from a clean checkout of `784e5d9`): B2, B1
with every register write taking effect together with its answer in a
metal-only change, passes every check of its sign-off but the release
mutant check (SIGNOFF PASS at the standard bars in R21d, 30 checks; 29 of
30 at `--release` in R21), with B1's final DEF in its `frozen` table (0
cells added, removed, moved or resized; 7 spares taken, 19 nets rerouted),
its `record`, the sign-off's `equiv` of its routed netlist against B2's RTL
and the project's own equivalence of B1's and B2's changes on CI's placed
B0 (`make b2-ci`, with B1's change alone as its bad input). Its timing and
IR drop are B1's (setup +0.210 ns, hold +0.056 ns fast, 0.464% VDD), its
virus power 77.50 mW and its idle ratio 13.1%. The write bench
(`tests/write_overtake_tb.sv`) passes on B2's and C0's RTL and routed
netlists and fails on B1's RTL in all three of its cases, and the ring
reset bench passes on both. C0 carries the same change in B0's die, passes
its sign-off (SIGNOFF PASS, 29 checks) and every script but the listed
power ratio, its cell area is over its limit (listed), and its RTL is
proved equal to B2's base by parts. B2's and
C0's patterns reach 96.30% and 96.55% and pass their checks. B0 and B1
passed their `--release` sign-offs in R21 and R22, where the sign-off
proved mutant 26 equivalent. R22 signed every die off again from a clean
checkout of `1b07dd0` with the design bench's refused-write step, which
catches mutant 2 in B2 and C0, and repeated R21's figures; C0 gave SIGNOFF
PASS at the standard bars with its `tool:` row (R22c).

Open in release 1.8, listed:

- At the release bars the design's own bench catches 25 of B2's 30
  mutants against 26 (R22, and again in R22b), so B2's `--release`
  sign-off fails on its mutant check; C0's `make c0-release` fails alike
  (R22r, 25 of 30). The design bench now catches mutant 2 in run `ring`,
  and the one survivor beyond B1's is mutant 26, the ring port's done
  synchronizer without its first-stage reset, which the sign-off proved
  equivalent on B2's RTL in R21 and left undecided in R22, R22b and R22r,
  its proof stopped by its 17 s CPU-time limit. It is equivalent
  (`doc/spec.rst` 18.7), and `make c0-mutant26-proof`, in C0's scripts,
  proves it on the ring port that B1, B2 and C0 share, with a bad input
  that fails. B2's and C0's rows are `tool:` rows, as B0's and B1's have
  been since R19 and R20, where the same proof left the mutant undecided
  on B0 and B1 (proved in R21 and R22). So release 1.8 is not signed off
  at the release bars.
- C0's idle cell power is 18.2% of its tracking power against 15% (2.105
  of 11.554 mW, R21; three attempts in release 1.6), listed in
  `signoff/pending`; C0 is not the part that ships.
- C0's cell area is 931,234 um2, 1.23% above B0's against its limit of 1%
  (R21), where release 1.7's layout stood at +0.98%. About 1,650 um2 of
  the 2,257 um2 that it gained are hold buffers placed by the flow's hold
  repair; the cause was not traced further and no attempt was made in this
  release. It is listed in `signoff/pending`. `make c0-area` reported the
  figure in R21 without judging it; since R21 it judges it against the
  limit (`checks/area_limit.py`, with `make c0-area-bad-input`) and passes
  only while the row is listed, which was run on R21's layout outside a
  `make signoff`.
- At the start of a memory test `meas_clk` rises on the edge that starts
  the hold and falls at once, a pulse of no width in the zero-delay
  simulation and a runt at the pin, which `doc/interface.rst` 9.3 names;
  its width at the pin was not simulated, and no die changes it.
- The word probe of the ring reset bench binds to the ring port, which a
  flattened netlist does not have, so on the routed netlists its case 4 is
  checked at the pins alone.
- Releases 1.0 and 1.1 and revisions A0, A1, B0 and B1 keep the write
  fault, which `doc/integration.rst` 6.10 tells a host to meet by writing a
  schedule word again after a reset that overtook its write and by waiting
  for the answer of an `IRQ_ENABLE` write before raising `bist_en`; A0 to
  B0 and releases 1.0 and 1.1 keep the response fault of release 1.7 as
  well (`doc/integration.rst` 6.9).
- The write bench reads `irq` at one ring-clock sample after the end of a
  memory test and 400 ns later; an `irq` that rose more than about eight
  ring cycles late would not be seen. The window in which B2 answers
  status 0 was found by a 2.5 ns sweep at one phase of the clocks per
  point, not at every phase.
- As in release 1.7: the routed hold repair runs in one mode; the
  clock-edge bench's held run stops the core clock, outside the
  interface, and its arbiter and engine terms have no failing copy; the RTL
  proof holds `test_mode` low and covers neither scan nor glitches; the
  bypass netlist bench does not check the test-mode mux itself; the kit's
  extra DRC rules were not run on B1, B2 or C0.

Closed in release 1.7 (R20, from a clean checkout of `f09048f`): B1, B0
with the register ring's crossings held through a reset in a metal-only
change, passes every check of its sign-off but the release mutant check
(SIGNOFF PASS at the standard bars in R20d, 30 checks), with B0's final DEF
in its `frozen` table (0 cells added, removed, moved or resized; 15 nets
rerouted), its `record`, the sign-off's `equiv` of its routed netlist
against B1's RTL and the project's own equivalence of the change on CI's
placed B0 (`make b1-ci`, with B0 without the change as its bad input); its
timing, power and IR drop are B0's within the last digit (setup +0.210 ns,
hold +0.056 ns fast, 77.26 mW virus, 0.464% VDD IR drop). The ring reset
bench (`tests/reset_overtake_tb.sv`) passes on B1's and C0's RTL and routed
netlists and fails on B0's RTL in all four of its cases; a copy of B1 that
lets the refused write land fails on the read-back. C0 carries the same
change, in B0's die by B0's core side, passes its sign-off (SIGNOFF PASS,
29 checks) and every script but the listed power ratio, and its RTL is
proved equal to B1's base by parts (`make c0-power-proof`). B1's and C0's
scripts pass, B1's spare list differing from B0's insertion in the change
alone, and their patterns reach 96.30% and 96.41% and pass their checks. The interface's corrections and
gaps (`doc/interface.rst` sections 1 to 12, `doc/integration.rst` 3.1, 4.3,
5.2 and 6.4) are in place, with the latencies, the FIFO's opening and the
memory test length measured on B1's RTL (`make interface-figures`, R20f).

Open in release 1.7, listed:

- At the release bars the design's own bench catches 25 of 30 mutants of
  B0, B1 and C0 whenever the sign-off leaves mutant 26 (the ring port's
  done synchronizer without its first-stage reset) undecided, which its
  proof does under a CPU-time limit on a loaded machine; `make
  c0-mutant26-proof` proves it equivalent on the ring port that B1 and C0
  share. B1's work sign-off (R20d) left it undecided, so B1's row joins
  B0's and C0's as `tool:` rows in `signoff/pending`. In R20 B0's and B1's release sign-offs failed on it alone, so `make signoff` failed on those two rows.
- C0's idle cell power is 18.0% of its tracking power against 15% (R18,
  three attempts), listed in `signoff/pending`; C0 is not the part that
  ships.
- At the start of a memory test `meas_clk` rises on the edge that starts
  the hold and falls at once, a pulse of no width in the zero-delay
  simulation and a runt at the pin, which `doc/interface.rst` 9.3 now
  names; its width at the pin was not simulated, and no die changes it.
- The word probe of the ring reset bench binds to the ring port, which a
  flattened netlist does not have, so on the routed netlists case 4 is
  checked at the pins alone; its pin checks were seen to fail only on a
  throw-away copy whose ring port took the sample reset, not on a standing
  bad input.
- Releases 1.0 and 1.1 and revisions A0, A1 and B0 keep the fault, which
  `doc/integration.rst` 6.9 tells a host to meet by sending again a
  command that it overtook with `rst_n` or a memory test start.
- As in release 1.6: the routed hold repair runs in one mode; the
  clock-edge bench's held run stops the core clock, outside the
  interface, and its arbiter and engine terms have no failing copy; the RTL
  proof holds `test_mode` low and covers neither scan nor glitches; the
  bypass netlist bench does not check the test-mode mux itself.

Closed in release 1.6 (R18, from a clean checkout of `92abf1f`): all six
dies pass `make signoff` with the five released DEFs unchanged; C0's
sign-off passes at the standard bars (SIGNOFF PASS, 29 checks, `record`
22 of 22); its tracking power is 35.9% and
its idle power 11.3% below B0's, its virus power 72.17 mW against 77.26
mW, its hold at the fast corner +0.090 ns in every mode, restoring release
1.4's +0.070 ns margin; its patterns reach 96.52% and pass their checks;
and every project script passes on it but the power ratio: clock report
(skew 0.51 ns, insertion 2.57 ns), scan shift, four-state reset, BIST,
TopMetal2 spacing, filler rules, signal layers, spare distance and list,
tie clusters, pad pitch, area (+0.99% on B0), the interrupt and bypass
benches on the routed netlist, the leaf guard and the IR maps. B0's open
points of release 1.5 are closed: the metal-change script's leaf guard is
each revision's setting (A0 and A1 0.150 ns, B0 and C0 0.216 ns, `make
b0-leaf-guard` with its bad inputs); the bypass bench's checks run on the
routed netlists by the netlist's own names (`tests/bypass_netlist_tb.sv`);
three of B0's five surviving mutants now have a better test in the
survivors bench (`tests/survivors_tb.sv`) or the faulty-memory runs, each
shown on its mutant, and the clock-edge bench catches a fourth (B0 scores
28 of 30 and 20 of 20 with the extra benches). `make ci` adds C0's
placement and benches, the clock-edge bench with its bad inputs on C0's
RTL and B0's, and the survivors bench with its mutant copies. The kit's
extra DRC rules on C0's GDS (R18x) find 4,486 markers, every one inside a
kit cell or where kit cells abut, each shown by a reference layout of kit
cells alone.

Closed after R18 (R19, `runs/r19_release.rst`): C0's RTL is proved equal
to B0's from reset, by parts, each with its clock gates rewritten as load
enables (`make c0-power-proof`, with its bad input, in `make ci` and in
C0's scripts of `make signoff`); the clock-edge bench now fails on the track
gate without its FIFO or output term and on the seen gate without its drop
terms; mutant 26 is proved equivalent on the ring port that B0 and C0 share.

Open in release 1.6, listed:

- C0's idle cell power is 18.0% of its tracking power against 15%, after
  three attempts (T18b root gates gathered, T18c kept, T18d gates beside
  the lane's own; `doc/spec.rst` 18.6). It stands in `signoff/pending`,
  and B0 stays the part that ships. The rest of the idle power is the core
  clock's ungated tree, which reaches the SRAMs' clock pins and is balanced
  to the lanes' insertion, and the sample path, which runs while parked.
- At the release bars the design's own bench catches 25 of C0's 30 mutants
  against 26 (`make c0-release` fails, R18r). The sign-off leaves mutant 26
  undecided on C0, and on B0 it decided the same mutant in R17 and R18 but
  not in R19 or two reruns, so R19's `make signoff` failed on B0. Both stand
  in `signoff/pending` as `tool:` rows, with `make c0-mutant26-proof`
  standing in. The design bench stays as it is: it may hold at most 12 runs
  and not reach inside the design, so the faulty-memory, survivors and
  clock-edge runs that catch three of the other four survivors cannot join
  it. `spine_valid` without its reset shows at no pin under the specified
  reset.
- The routed hold repair runs in one mode: a second repair stopped the
  router in every order tried (`tools/logs/routed_hold_crash.log`). C0's
  cell area is 0.99% above B0's, within 1% by 83 um2.
- The clock-edge bench has no failing copy for the track gate's arbiter and
  engine terms, which are busy only while a lane is active (argued, not
  proved), and its held run stops the core clock, outside the interface.
  The RTL proof holds `test_mode` low and covers neither scan nor glitches.
  The bypass netlist bench does not check the test-mode read-data mux
  itself.

Closed in release 1.5 (R17, from a clean checkout of `4f1331e`;
`runs/r17_release.rst` section 6, `runs/r17_signoff.txt`): B0 passes every
check of the sign-off command at `--release` (SIGNOFF PASS, 29 checks,
`record` 22 of 22, with its die-area goal of 4,411,800 um2), its patterns
reach 96.29% and pass their checks, releases 1.0, 1.1, A0 and A1 pass again
with their final DEFs unchanged, and B0 passes every script that the
project runs on it: clock report, scan shift, four-state reset, BIST, power
ratio, TopMetal2 spacing, filler rules, signal layers, spare distance at
150 um, spare list, tie clusters, pad pitch, area report, the interrupt
bench on the routed netlist and the IR maps. Both area targets and the
power targets against A1 are met, so `signoff/pending` is empty. The kit's
extra DRC rules on B0's GDS (R17x) find 4,486 markers, every one inside a
kit cell or where kit cells abut and each shown by a reference layout of
kit cells alone; the 57 Pad.d1R markers beside the south pads are shown by
B0's south edge drawn from the kit's cells at B0's places (`make
drc-reference-b0-south`), and B0's own fill breaks no rule (15 of 15 filler
rules, GFil.j among them). The area change of B0's RTL is proved equal to
A1's RTL from reset. A1's release run passes (R16c), and the kit's extra
DRC rules on A1's GDS found no marker of the design's own (R16b). `make ci`
adds B0 through placement with its tie, spare and pad checks and their bad
inputs, the proof of the area change, and B0's benches on its RTL; `.ci/run`
passed at `11baadd` in a fresh clone with an empty HOME, in 10 min 10 s.

How release 1.5 got there: R16 (`runs/r16_b0.rst`) left B0 3.99% below A0
in cell area and 0.006 mW above A1 in tracking power, and its GDS broke the
extra rule GFil.j in its own fill. The fill profile was mended (`8a4bfd5`).
`make power-trace` put 38% of B0's tracking cell power in the clock tree,
whose leaves aimed at 83.6 ps; with the tree aiming at 0.15 ns (T17a; T17b at
0.12 ns reached 4.90%) B0 lost 314 tree cells and 12,873 um2, and 1.69 mW of
tracking power (`doc/spec.rst` 17.6).

Open in release 1.5, listed here (`signoff/pending` is empty):

- Four mutants of B0's `--release` draw survive the design bench (26 of 30,
  the bar), and one in control (19 of 20), the same as on B0's RTL before
  the tree change: `spine_valid` of the sample broadcast never reset, bit 16
  of the first schedule bank's BIST compare stuck at 0, lane 4's dump
  request stuck at 1 in the arbiter's busy term, the bypass read-data bit
  below, and the ring port's `accept` below. The design bench is a locked
  file, so a better test would be an extra bench; none was written for them
  in this release.
- B0's largest clock slew at a register is about 0.155 ns, so the 0.150 ns
  leaf guard of A0's metal-change script would stop a new flop on such a
  leaf; a metal change of B0 needs a guard set from B0's tree. B0's skew is
  0.52 ns at the slow corner against the 0.6 ns limit, and its hold at the
  fast corner +0.056 ns, met but below release 1.4's +0.070 ns, which the
  release asks area recovery to keep; no hold repair was run after the tree
  change to win it back.
- The bypass bench cannot run on B0's routed netlist: it reads signals
  inside each `sram_bypass` instance that the flat netlist does not name
  (`make b0-bypass-netlist` fails, a listed miss). It passes on B0's RTL.
- R16's B0 GDS (`3c5465d`) broke GFil.j 35,464 times; release 1.5 is now
  `4f1331e`, whose GDS does not.

Where release 1.4 differs from release 1.3 (`runs/r15_revisions.rst`):

- The die is 7 um wider (2,155 um, 0.65% more area), for the 17,337 um2 of
  spare groups that the outline rule now counts.
- Setup slack is +0.124 ns against +0.141 ns; the worst path is now a
  loop-state macro's read data into the BIST compare. Hold at the fast
  corner is +0.070 ns against +0.015 ns.
- The idle ratio is 12.7% against 14.4%: the bypass gates no longer hang on
  the ungated clock tree, and no spare flop is clocked in the idle run.

Open: nothing is open in the sign-off. In both revisions' draw of mutants
three survive the benches: a read data bit of `u_meas_bank1`'s bypass
register inverted at the test-mode mux, which the design bench cannot show
because it never sets `test_mode` (`make bypass-sim` in `make ci` catches
it, but the sign-off's mutant runs build the flattened design, in which that
bench's references into the wrappers do not exist); `smp_fifo`'s
`drop_toggle` never reset, which only a sample reset shorter than one
`smp_clk` period, against the 200 ns minimum of the interface, would show;
and the ring port's `accept` inverted for `command_data`, as in release 1.1
(`runs/r12_eco.rst`).

Release 1.4's runs made since: `signoff run signoff/brubru_compact_a1.toml
--release` passes (R16c; a first attempt, R16a, read A0's DEF while a
rebuild held release 1.0's in its place, and failed `frozen`), and the
kit's extra DRC rules ran on A1's GDS (R16b).

Known weaknesses:

- A0's distance check's margin is 0.9 um: the farthest site, 159.1 um from
  a group, lies in a three-row strip between the two east keep-outs that no
  group fits into. B0's groups reach every site within 142.9 um (R17).
- Two north-west spare groups of A0 sit 246 and 291 um from the nearest
  register of their root gate's domain, so a flop change there takes a long
  clock wire. B0 does not fix this: its groups 49 (added for the west corner
  channel) and 42 sit 380 and 333 um from the nearest register of any
  idle-closed domain, and groups 43, 35 and 36 between 150 and 203 um
  (`spare_clocks.rpt` of B0's place stage); the north-west holds the
  schedule banks and logic of domains that stay clocked at idle.
- A1's change reaches groups up to 178 um from the gates' aim points, and
  the read-data decode alone takes 19 spares; a larger change in that area
  would run out of NOR2 spares near the register file first.
- A1's fill is drawn again by `flow/fill.py` over the whole die. Its fill of
  Activ and GatPoly follows the base layers alone and so equals A0's, but no
  comparison of the two GDS files was made beyond the sign-off's `frozen`
  check of the database, which holds the base layers and the grid.
- The faults that the patterns leave, the chain-test assumptions and the
  lack of transition patterns are as in release 1.3 (`runs/r14_patterns.rst`).
- Density margins stay thin: global GatPoly 15.40% (minimum 15%) on A0,
  15.50% on B0.
- The south edge of the compact die carries its pads at an 83 um bond pad
  pitch, B0's at 81 um; no package bonding rule is checked here.
- B0's area change is proved with the reset held for 10 ticks of every
  clock, more ring-clock ticks than the specified minimum reset gives; the
  change moves core-clock registers alone. The proof does not cover scan
  shift and capture or the crossings.
- As in release 1.1: the late-fault BIST runs exercise one alignment of
  `bist_done` against `ring_clk`, in zero delay; the capture-mode run stops
  `core_clk` just after a `meas_clk` fall; SRAM power is an estimate from
  Liberty; release 1.1 keeps its 22 BIST-result flops off the scan chains.

## Earlier releases

Release 1.3 (`5cd5b9d`, `runs/r14_patterns.rst`) is the compact die with
the memory bypass and stuck-at patterns, in a 2,148 um die, and release 1.2
(`7ae601e`, `runs/r13_compact.rst`) the compact die without the bypass, in
a 2,125 um die; each is rebuilt by checking out its commit. Release 1.1
(`785774b`, `runs/r12_eco.rst`) is an ECO on release 1.0's routed layout:
the change is a patch in `eco/`, and `make eco` synthesizes the patched
copy, copies the changed cones into release 1.0's database, places the new
cells in free sites and reroutes only the nets whose pins changed
(`doc/spec.rst` section 13). Release 1.0 (`b7a1b3a`, R11) is the base flow
of `flow/`. Both are built by this checkout: `make final gds` and `make
eco`, signed off with `signoff run signoff/brubru.toml` and `signoff run
signoff/brubru_eco.toml`, and their views written by `make views-1.0` and
`make views`. Their limits, scripts and results are those of R11 and R12.

## Use

Tools needed: the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD-flow-scripts, KLayout, the IHP
SG13G2 PDK, the `signoff` command, which is the project's sign-off, and
Rust's cargo, which builds the pattern flow (`dft/`) and the generator
quaigh 0.0.5 from crates.io (`make dft-generator`).

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants, the flow through global placement with its checks, equivalence of that netlist with the RTL and the early sign-off, for the 2,348 um die and the compact die (revision A0); lock, design and testbench of release 1.1's patched copy; the bad inputs of the floorplan and filler checks; the pattern flow on the compact die's placed netlist with the STIL, two serial patterns and the bad pattern files; the spare distance check and its bad inputs on that placement; A1's change mapped onto its spares and proved equal to A1's RTL; A1's interrupt bench on its RTL and on A0's as a bad input; B0 through placement with the floorplan check against its target, the tie clusters, the spare reach at 150 um and the pad pitch with their bad inputs, equivalence of its placed netlist and the early sign-off; the proof of B0's area change against A1's RTL and its bad input; the bypass and interrupt benches on B0's RTL; B0's survivors bench and its mutant copies; B1's change on that placed B0 proved equal to B1's RTL, with B0's placed netlist as its bad input, and B1's benches on its RTL; B1's and B2's changes on that placed B0 proved equal to B2's RTL, with B1's change alone as its bad input, and B2's benches on its RTL; the ring reset bench on B1's and C0's RTL with its two bad inputs; the write bench on B2's and C0's RTL with B1's RTL as its bad input; C0 through placement with its tie, spare and pad checks, equivalence of its placed netlist, the early sign-off and its benches on the RTL; the interface figures on B2's RTL with their bad input; the clock-edge bench on C0's and B0's RTL with its bad inputs; C0's RTL proof against B2's base by parts with its bad input |
| `make signoff` | releases 1.0 and 1.1, revisions A0 and A1, B0, B1, B2 and C0 from a clean checkout to GDS in lanes side by side (sign-offs on cores 0-7, builds, scripts, two of patterns), eight sign-offs (B0's, B1's and B2's with `--release`) and the project's own scripts on each layout, the patterns of A0, A1, B0, B1, B2 and C0 with their checks; fails unless all eight are SIGNOFF PASS, the six released final DEFs equal `signoff/released_defs.sha256`, every script passes (C0's power ratio only while listed in `signoff/pending`) and the patterns reach 95% and pass their checks |
| `make compact` | revision A0: release 1.1's copy with the memory bypass and the revision patch (`make compact-source`), synthesized and laid out with the spare groups in the compact die, then streamed with the dense fill (`build/compact`) |
| `make a1` | revision A1: the change of `flow/compact/a1_change.tcl` mapped onto A0's spares and routed on A0's database (`build/compact/.../a1`), with A1's RTL (`make a1-source`) synthesized for the proof (`make a1-synth`) |
| `make b0` | revision B0: A1's copy with the area change and the revision patch (`make b0-source`), synthesized and laid out with B0's settings (`flow/b0/`) in `build/b0`, streamed with B0's fill profile |
| `make b1`, `make b1-scripts`, `make b1-views`, `make dft-atpg-b1`, `make dft-checks-b1` | revision B1: B0's source with the crossing change and B1's revision (`make b1-source`), synthesized as the reference (`make b1-synth`), the change of `flow/b1/b1_change.tcl` mapped onto B0's spares and routed on B0's database, streamed; the project's scripts on it after its sign-off, its hand-off views into `build/views-b1`, its patterns and their checks |
| `make b1-ci` | B1's change mapped onto CI's placed B0 and proved equal to B1's RTL, and B0's placed netlist without it proved different |
| `make b2`, `make b2-scripts`, `make b2-views`, `make dft-atpg-b2`, `make dft-checks-b2`, `make b2-benches` | revision B2: B1's base copy with the commit-cycle writes and B2's revision (`make b2-source`), synthesized as the reference (`make b2-synth`), the change of `flow/b2/b2_change.tcl` mapped onto B0's spares on B1's routed database and routed (`build/b0/.../b2`), then streamed; its scripts after its sign-off, its views, its patterns and its benches on the RTL |
| `make b2-ci` | B1's and B2's changes mapped onto CI's placed B0 and proved equal to B2's RTL, and B1's change alone proved different |
| `make write-overtake`, `make write-overtake-c0`, `make write-overtake-bad-input`, `make write-overtake-netlist` | the write bench on B2's and C0's RTL, on B1's RTL, which must fail on writes that landed under status 1, and on a routed netlist (`WRITE_OVERTAKE_NETLIST`, B2's by default) |
| `make reset-overtake`, `make reset-overtake-c0`, `make reset-overtake-bad-input`, `make reset-overtake-landed-bad-input`, `make reset-overtake-netlist` | the ring reset bench on B1's and C0's RTL, on B0's RTL and on a copy of B1 that lets a refused write land (both must fail), and on a routed netlist |
| `make interface-figures`, `make interface-figures-bad-input` | the interface's latencies, the FIFO's opening and the memory test length measured on B2's RTL, and the hold check on a copy whose `meas_clk` runs through the hold |
| `make c0` | revision C0: B0's copy with the crossing change, the commit-cycle writes, the power change and the revision patch (`make c0-source`), synthesized and laid out with C0's settings (`flow/c0/`) in `build/c0` |
| `make c0-scripts`, `make c0-power-trace`, `make c0-views`, `make dft-atpg-c0`, `make dft-checks-c0`, `make c0-release` | the project's scripts on C0 after its sign-off, both power runs by unit, class and clock gate, its hand-off views with the spare list into `build/views-c0`, its patterns and their checks, and its sign-off at the release bars |
| `make c0-edges`, `make c0-edges-bad-input`, `make b0-edges` | the clock-edge bench on C0's RTL, its bad inputs, and on B0's RTL |
| `make survivors`, `make c0-power-proof`, `make c0-mutant26-proof` | the survivors bench with its mutant copies; the RTL proof of C0's change against B0, by parts; the proof that mutant 26 of C0's draw is equivalent |
| `make b0-scripts`, `make b0-views`, `make dft-atpg-b0`, `make dft-checks-b0` | the project's scripts on B0 after its sign-off, its hand-off views with the spare list into `build/views-b0`, its stuck-at patterns and their checks |
| `make b0-area-proof`, `make b0-area` | the proof of B0's area change against A1's RTL; B0's area by class and unit against A0's (`make area-report-a0` for A0's alone) |
| `make tie-clusters`, `make pad-pitch` | every tie net of a DEF against the tie rule, and every edge's pad pitch, with `-bad-input` targets |
| `make b0-trial TRIAL=name TRIAL_CPUS=8-11 TRIAL_SETTINGS="..."` | one B0 outline or setting to global routing in `build/trials/name` |
| `make drc-extra-a1`, `make drc-classes-a1` | the kit's DRC deck with its extra rules on A1's GDS and its markers by class (over an hour; not in `make signoff`) |
| `make drc-extra-b0`, `make drc-reference-b0-south`, `make drc-classes-b0` | the same on B0's GDS (about two hours), B0's south edge drawn from the kit's cells at B0's places as a reference layout, and B0's markers by class against A1's references and that one |
| `make power-trace` | every instance's power in the tracking run, and the clock tree and spare flops by root gate (`make b0-do B0_TARGETS=power-trace` for B0) |
| `make dft-atpg`, `make dft-atpg-a1` | each revision's stuck-at patterns and coverage report into `build/compact/dft` and `build/compact/dft_a1`; fail below 95% test coverage |
| `make dft-checks`, `make dft-checks-a1` | the STIL program, the serial, parallel-load and fault-injection runs on the revision's routed netlist, the netlist checksum and the bad pattern files |
| `make spare-distance`, `make spare-list` | the distance from every standard-cell site to a spare group, and the spare list of the final DEF against the list at insertion |
| `make irq-bench`, `make irq-bench-netlist` | A1's interrupt bench on its RTL and on its routed netlist |
| `make drc-extra`, `make drc-reference` | the kit's DRC deck with its extra rules on the compact die, and the reference layouts of kit cells and pairs (over an hour; not in `make signoff`) |
| `make compact-scripts`, `make a1-scripts` | the project's scripts on A0 and on A1 (after their sign-offs, whose extraction and IR results they read) |
| `make compact-trial TRIAL=name TRIAL_CPUS=0-3 BRUBRU_ARRANGEMENT="..."` | one macro arrangement of the compact die to global routing, in `build/trials/name` |
| `make eco` | release 1.1: the patch applied to a copy, synthesized, derived against release 1.0's netlist and patched into its routed layout, then streamed |
| `make views` | release 1.1's hand-off views into `build/views`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, with sizes and checksums (`make views-1.0` for release 1.0, `make compact-views` for revision A0 into `build/views-compact` with the spare list, `make a1-views` for A1 into `build/views-a1`) |
| `make bist-sim` | the testbench's BIST runs on the routed netlist, fault-free and with a stuck read bit in each macro |
| `make checks-sim` | every netlist check and its bad input |

`build/` holds every result and is never committed.

## Documents

| File | Contents |
|---|---|
| `doc/spec.rst` | the specification: data flow, clocks, resets, modes, pipeline, floorplan (the compact die's in 8.5), clock tree, power plan and the release 1.1 to 1.6 changes (the test protocol, fault model and coverage in 15, the spare cells and the metal-only change in 16, revision B0's area, outline, ties and spares in 17, revision C0's power in 18) |
| `doc/interface.rst` | pins, register ring, register map, records and the outcome where requests meet |
| `doc/units.rst` | unit boundaries and internal buses |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | datasheet for package and board: pads (the compact die's in 2.7), clocks, resets, pin timing, test modes, the tester's program for the stuck-at patterns (6.5), how to tell A0 from A1 (6.6), B0 (6.7) and C0 (6.8), power and views |
| `runs/` | run table, run records and report excerpts |
| `eco/` | the release 1.1 patch, its design file, the patch derivation and the ECO layout script |
| `flow/compact/` | the compact die's flow settings, outline, macro arrangement, floorplan target, spare groups, memory bypass and revision patches, design files, and A1's change and its mapping script |
| `flow/b0/` | revision B0: its make file, flow settings, revision and area patches, design file, floorplan target, pad script, tie rule, tie cluster hook and checks |
| `flow/b1/` | revision B1: its make file, the crossing change and revision patches, design file and the metal change |
| `flow/c0/` | revision C0: its make file, flow settings, power and revision patches, design file, proof targets and the root-gate trial hook |
| `dft/` | the stuck-at pattern flow (test model, fault simulation, generator partitions), the STIL writer and the simulator checks of the patterns |
| `tools/README.rst` | tool versions and which tool runs each step |
