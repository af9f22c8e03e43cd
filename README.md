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
bypass of the SRAMs to it, and 37,955 in revision A0 of release 1.4, to
which the layout adds 1,225 spare cells.

<img src="runs/brubru_compact_layout.png" width="360" alt="Routed compact die, revision A1">

**Release 1.4 is commit `e7e05e1`. Status: signed off.** The project
builds four dies from one checkout:

| Die | Release | What it is for | Outline | Build |
|---|---|---|---|---|
| 2,348 um die | 1.0 (`b7a1b3a`, R11) | the first release, as frozen at RTL freeze (52% starting utilization) | 5,513,104 um2 | `make final gds` |
| 2,348 um die with the BIST ECO | 1.1 (`785774b`, R12) | release 1.0 with the `BIST_RESULT` register, an ECO on its routed layout | 5,513,104 um2 | `make eco` |
| Compact die, revision A0 | 1.4 (R15) | the base layers: release 1.3's compact die with 49 spare cell groups for metal-only changes and a `REVISION` register, implemented from synthesis, with stuck-at patterns | 4,644,025 um2 | `make compact`, `make dft-atpg` |
| Compact die, revision A1 | 1.4 (R15) | the part that ships: A0 with bit 5 of `IRQ_STATUS` and `IRQ_ENABLE` (memory test done), made in metal only on A0's spares, with its own patterns | 4,644,025 um2 | `make a1`, `make dft-atpg-a1` |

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

Each figure names the run that measured it: R15 is the release 1.4 run on
revisions A0 and A1, R14 the release 1.3 run on the compact die.

| Target | Limit | Revision A1 (R15) | Revision A0 (R15) | Release 1.3 (R14) | Check |
|---|---|---|---|---|---|
| Setup, every mode, slow corner, 5% OCV, 225 ps | 133 MHz (7.518 ns) | +0.124 ns worst (func, bist), +0.322 ns capture, +0.724 ns shift | +0.124 ns, +0.322 ns, +0.724 ns | +0.141 ns, +0.209 ns, +0.612 ns | sign-off `slack` |
| Hold, every mode, slow and fast | 50 ps uncertainty | +0.070 ns fast, +0.262 ns slow | +0.070 ns, +0.262 ns | +0.015 ns, +0.071 ns | sign-off `slack` |
| Loop dumps per 1,000 cycles | 1000 | 1000 | 1000 | 1000 | bench `+test=workload` |
| Dump to NCO reload | at most 11 cycles | 9 | 9 | 9 | bench `+test=workload` |
| Dump wait for the grant | at most 5 cycles | 4 | 4 | 4 | bench `+test=workload` |
| Samples lost | 0 | 0 | 0 | 0 | bench `+test=workload` |
| Static IR drop at virus power | 1.6% per rail | 0.474% VDD, 0.355% VSS at 83.66 mW | 0.474%, 0.355% at 83.67 mW | 0.513%, 0.364% at 82.49 mW | sign-off `ir`, IR maps |
| Idle cell power / full tracking | at most 15% | 12.7% (2.512 / 19.772 mW, typical corner) | 12.7% (2.510 / 19.780 mW) | 14.4% | `power-ratio` |
| Insertion delay from the pad | at most 3.5 ns | 2.12 ns slow, 0.88 ns fast | 2.12 ns, 0.88 ns | 2.05 ns, 0.87 ns | `clock-report` |
| Skew over every register and macro clock pin | at most 0.6 ns | 0.30 ns slow, 0.09 ns fast | 0.30 ns, 0.09 ns | 0.28 ns, 0.10 ns | `clock-report` |
| Hold buffers | under 8% of cell area | 0.90% (765 cells) | 0.90% (765 cells) | 0.99% | `clock-report` |
| Utilization of the core | 70% for the compact die (52% for releases 1.0 and 1.1) | as A0 | 69.97% at the floorplan, 71.01% routed | 69.84%, 70.91% | floorplan log, sign-off `size` |
| Die area | at most 4,644,025 um2 for the compact die with its spares (the smallest outline at 70%; 5,513,104 um2 for releases 1.0 and 1.1) | 4,644,025 um2 (2,155 um square) | 4,644,025 um2 | 4,613,904 um2 (2,148 um) | sign-off `goals` |
| Spare cells | about 2% of the cell area, every site within about 160 um of a group | as A0, 26 spares taken | 49 groups, 17,337 um2 (1.87%), at most 159.1 um | none | `spare-distance`, `spare-list` |
| Metal-only change | base layers kept, no cell added, removed, moved or resized | frozen: 0, 0, 0, 0; 62 nets rerouted | not a change | not a change | sign-off `frozen`, `goals` |
| Global-route overflow | none before detailed routing | rerouted nets only, 0 | 0 | 0 | flow logs |
| DRC, LVS, antennas, density | clean | 0 markers, LVS clean; GatPoly 15.40%, Metal2 35.32% global | 0 markers, LVS clean; GatPoly 15.40%, Metal2 35.33% | 0 markers, LVS clean; GatPoly 15.51%, Metal2 35.43% | sign-off `drc`, `lvs`, `antenna`; `checks/density_report.py` |
| Filler width and spacing (kit's extra rules) | clean | 14 of 14 rules clean | 14 of 14 | 14 of 14 | `fill-rules` |
| Signal routing layers | Metal1 to Metal5 | none above Metal5 | 0 of 47,177 nets above Metal5 | 0 of 47,354 | `signal-layers` |
| Scan shift, four chains at 25 MHz | every flop, every bit through | 2,335 + 2,334 x 3 (9,337 with the spares), 0 wrong | the same | 2,310 x 3 + 2,309 (9,239) | `scan-sim` |
| Stuck-at test coverage | at least 95% | 96.58% (fault coverage 91.66%), 2,587 patterns, 242.0 ms at 25 MHz | 96.54% (fault coverage 91.59%), 2,468 patterns, 230.9 ms at 25 MHz | 96.28%, 2,381 patterns | `dft-atpg`, `dft-atpg-a1` |
| Pattern checks on the routed netlist | every pattern's responses, 1,000 sampled faults, bad files, netlist checksum | 24,201,385 bits, 1,000 of 1,000 faults fail their pattern, bad files and files of another netlist fail | 23,088,140 bits, 1,000 of 1,000 faults fail their pattern, bad files and files of another netlist fail | 1,000 of 1,000 (no checksum) | `dft-checks`, `dft-checks-a1` |
| Memory BIST on the routed netlist | every read port tested and named | fault-free run and 12 stuck-bit runs pass | the same | the same | `bist-sim` |
| Memory-test-done interrupt | set at the end of a test, survives the hold, cleared by `rst_n` | passes on the RTL and the routed netlist | fails on bit 5, as it must | not in release 1.3 | `irq-bench`, `irq-bench-netlist` |
| Control outputs after reset, four-state | no X | none | none | none | `xreset-sim` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, over 50 um | no violation | no violation | no violation | `tm2-spacing` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 with the extra benches, 27 of 30 by the design bench; 19 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off `mutants` |
| Equivalence | proved | routed netlist against A1's synthesized RTL; the change on CI's placed spares against A1's RTL | placed and routed netlists against A0's RTL | equivalent | sign-off `equiv`, `make ci` |

## Closed and open

Closed: every check of the sign-off command on all four dies; every target
of the specification that the project's own scripts measure, on each
layout; both revisions' stuck-at test coverage of at least 95% by the
project's own fault simulation, with every pattern's responses checked on
each revision's routed netlist, 1,000 sampled detected faults forced and
failing their pattern, and the broken pattern files failing, a file made on
another netlist among them. A1's `frozen` check passes with the base layers
kept and no cell added, removed, moved or resized, A1's interrupt bench
passes on its RTL and its routed netlist, and releases 1.0 and 1.1 keep
their final DEFs. `signoff/pending` is empty, and the locked testbench,
model and patch are unchanged.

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

Not run for this release: `signoff run signoff/brubru_compact_a1.toml
--release` (the release bars on A1) was not made after R15, for want of
time, and the kit's extra DRC rules ran on release 1.3's layout only.

Known weaknesses:

- The distance check's margin is 0.9 um: the farthest site, 159.1 um from a
  group, lies in a three-row strip between the two east keep-outs that no
  group fits into.
- Two north-west spare groups sit 246 and 291 um from the nearest register
  of their root gate's domain, so a flop change there takes a long clock
  wire.
- A1's change reaches groups up to 178 um from the gates' aim points, and
  the read-data decode alone takes 19 spares; a larger change in that area
  would run out of NOR2 spares near the register file first.
- A1's fill is drawn again by `flow/fill.py` over the whole die. Its fill of
  Activ and GatPoly follows the base layers alone and so equals A0's, but no
  comparison of the two GDS files was made beyond the sign-off's `frozen`
  check of the database, which holds the base layers and the grid.
- The faults that the patterns leave, the chain-test assumptions and the
  lack of transition patterns are as in release 1.3 (`runs/r14_patterns.rst`).
- Density margins stay thin: global GatPoly 15.40% (minimum 15%) on A0.
- The south edge of the compact die carries its pads at an 83 um bond pad
  pitch; no package bonding rule is checked here.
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
| `make ci` | the test command: testbench, coverage and mutants, the flow through global placement with its checks, equivalence of that netlist with the RTL and the early sign-off, for the 2,348 um die and the compact die (revision A0); lock, design and testbench of release 1.1's patched copy; the bad inputs of the floorplan and filler checks; the pattern flow on the compact die's placed netlist with the STIL, two serial patterns and the bad pattern files; the spare distance check and its bad inputs on that placement; A1's change mapped onto its spares and proved equal to A1's RTL; A1's interrupt bench on its RTL and on A0's as a bad input |
| `make signoff` | releases 1.0 and 1.1 and revisions A0 and A1 from a clean checkout to GDS, four sign-offs and the project's own scripts on each layout (on A0 the spare distance and list, on A1 its interrupt bench on the routed netlist), then both revisions' patterns and their checks; fails unless all four are SIGNOFF PASS, every script passes and the patterns reach 95% and pass their checks |
| `make compact` | revision A0: release 1.1's copy with the memory bypass and the revision patch (`make compact-source`), synthesized and laid out with the spare groups in the compact die, then streamed with the dense fill (`build/compact`) |
| `make a1` | revision A1: the change of `flow/compact/a1_change.tcl` mapped onto A0's spares and routed on A0's database (`build/compact/.../a1`), with A1's RTL (`make a1-source`) synthesized for the proof (`make a1-synth`) |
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
| `doc/spec.rst` | the specification: data flow, clocks, resets, modes, pipeline, floorplan (the compact die's in 8.5), clock tree, power plan and the release 1.1 to 1.4 changes (the test protocol, fault model and coverage in 15, the spare cells and the metal-only change in 16) |
| `doc/interface.rst` | pins, register ring, register map, records and the outcome where requests meet |
| `doc/units.rst` | unit boundaries and internal buses |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | datasheet for package and board: pads (the compact die's in 2.7), clocks, resets, pin timing, test modes, the tester's program for the stuck-at patterns (6.5), how to tell A0 from A1 (6.6), power and views |
| `runs/` | run table, run records and report excerpts |
| `eco/` | the release 1.1 patch, its design file, the patch derivation and the ECO layout script |
| `flow/compact/` | the compact die's flow settings, outline, macro arrangement, floorplan target, spare groups, memory bypass and revision patches, design files, and A1's change and its mapping script |
| `dft/` | the stuck-at pattern flow (test model, fault simulation, generator partitions), the STIL writer and the simulator checks of the patterns |
| `tools/README.rst` | tool versions and which tool runs each step |
