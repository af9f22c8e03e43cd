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
anew for a smaller die, and 37,959 in release 1.3, which adds a test-mode
bypass of the SRAMs to it.

<img src="runs/brubru_compact_layout.png" width="360" alt="Routed compact die, release 1.3">

**Release 1.3 is commit `5cd5b9d`. Status: signed off.** The project
builds three dies from one checkout:

| Die | Release | What it is for | Outline | Build |
|---|---|---|---|---|
| 2,348 um die | 1.0 (`b7a1b3a`, R11) | the first release, as frozen at RTL freeze (52% starting utilization) | 5,513,104 um2 | `make final gds` |
| 2,348 um die with the BIST ECO | 1.1 (`785774b`, R12) | release 1.0 with the `BIST_RESULT` register, an ECO on its routed layout | 5,513,104 um2 | `make eco` |
| Compact die | 1.3 (`5cd5b9d`, R14) | the production part: release 1.1's function with a test-mode bypass of the SRAMs, implemented from synthesis in the smallest square outline that the pad ring allows at a routable density, with stuck-at scan patterns | 4,613,904 um2 | `make compact`, `make dft-atpg` |

Release 1.3 adds stuck-at scan patterns to the compact die of release 1.2
(`7ae601e`, R13). The project's own pattern flow (`dft/`) builds a test
model of one test cycle from the routed netlist and the kit's Liberty,
lists stuck-at faults on every pin of every logic cell, simulates the chain
test and the capture patterns three-valued with the SRAM outputs unknown,
and takes patterns from random fill and from the generator quaigh 0.0.5 on
cone partitions. On release 1.2's netlist 6.0% of the faults lay behind the
SRAMs, which capped test coverage at 92.6%. So each SRAM port of the
compact die now has a bypass register that drives the read data in test
mode and observes the port's inputs (`doc/spec.rst` section 15), and the
compact die was implemented again: its die side grew from 2,125 um to
2,148 um. Stuck-at test coverage is 96.28% (target 95%) with 2,381 patterns,
220.4 ms at 25 MHz, in STIL. Releases 1.0 and 1.1 are unchanged.

A fresh clone of `5cd5b9d`, with an empty `build/`, ran `make signoff`,
which builds the three dies, signs each off, runs every project script on
each layout, then makes the compact die's patterns and checks them on its
routed netlist: all three ended SIGNOFF PASS, and every script and pattern
check passed. `signoff run signoff/brubru_compact.toml --release` then
passed on the same build, and `make compact-views` wrote the compact die's
views (run R14, `runs/r14_patterns.rst`). Commits after `5cd5b9d` add
records, documents, report scripts and one RTL check in `make ci`
(`bypass-sim`); no input of a build or of a sign-off changed.

## Targets and results

Each figure names the run that measured it: R14 is the release 1.3 run on
the compact die, R13 the release 1.2 run.

| Target | Limit | Compact die, release 1.3 (R14) | Release 1.2 (R13) | Check |
|---|---|---|---|---|
| Setup, every mode, slow corner, 5% OCV, 225 ps | 133 MHz (7.518 ns) | +0.141 ns worst (func, bist), +0.209 ns capture, +0.612 ns shift | +0.246 ns, +1.475 ns shift | sign-off `slack` |
| Hold, every mode, slow and fast | 50 ps uncertainty | +0.015 ns fast, +0.071 ns slow | +0.055 ns fast, +0.187 ns slow | sign-off `slack` |
| Loop dumps per 1,000 cycles | 1000 | 1000 | 1000 | bench `+test=workload` |
| Dump to NCO reload | at most 11 cycles | 9 | 9 | bench `+test=workload` |
| Dump wait for the grant | at most 5 cycles | 4 | 4 | bench `+test=workload` |
| Samples lost | 0 | 0 | 0 | bench `+test=workload` |
| Static IR drop at virus power | 1.6% per rail | 0.513% VDD, 0.364% VSS at 82.49 mW | 0.498%, 0.372% at 82.04 mW | sign-off `ir`, `make compact-ir-maps` |
| Idle cell power / full tracking | at most 15% | 14.4% (2.782 / 19.336 mW, typical corner) | 12.8% (2.427 / 19.031 mW) | `make compact-scripts` (`power-ratio`) |
| Insertion delay from the pad | at most 3.5 ns | 2.05 ns slow, 0.87 ns fast | 1.97 ns, 0.86 ns | `make compact-scripts` (`clock-report`) |
| Skew over every register and macro clock pin | at most 0.6 ns | 0.28 ns slow, 0.10 ns fast | 0.29 ns, 0.13 ns | `make compact-scripts` (`clock-report`) |
| Hold buffers | under 8% of cell area | 0.99% (863 cells) | 1.00% (805 cells) | `make compact-scripts` (`clock-report`) |
| Utilization of the core | 70% for the compact die (52% for releases 1.0 and 1.1) | 69.84% at the floorplan, 70.91% routed | 69.90%, 71.10% | floorplan log, sign-off `size` |
| Die area | at most 4,613,904 um2 for the compact die of release 1.3 (the smallest outline at 70%; 5,513,104 um2 for releases 1.0 and 1.1) | 4,613,904 um2 (2,148 um square) | 4,515,625 um2 (2,125 um) | sign-off `goals` |
| Global-route overflow | none before detailed routing | 0 | 0 | flow log `5_1_grt.log` |
| DRC, LVS, antennas, density | clean | 0 markers, LVS clean; GatPoly 15.51%, Metal2 35.43% global | 0 markers; 15.31%, 35.69% | sign-off `drc`, `lvs`, `antenna`; `checks/density_report.py` |
| Filler width and spacing (kit's extra rules) | clean | 14 of 14 rules clean | 14 of 14 | `fill-rules` |
| Scan shift, four chains at 25 MHz | every flop, every bit through | 2,310, 2,310, 2,310, 2,309 flops (all 9,239), 0 wrong | 2,230, 2,230, 2,230, 2,229 (all 8,919) | `make compact-scripts` (`scan-sim`) |
| Stuck-at test coverage | at least 95% | 96.28% (fault coverage 92.95%), 2,381 patterns, 220.4 ms at 25 MHz | not made (91.71% possible on its netlist) | `make dft-atpg` |
| Pattern checks on the routed netlist | every pattern's responses, 1,000 sampled faults, two bad files | 22,040,917 bits, 1,000 of 1,000 faults fail their pattern, bad files fail | none | `make dft-checks` |
| Memory BIST on the routed netlist | every read port tested and named | fault-free run and 12 stuck-bit runs pass | the same | `make compact-scripts` (`bist-sim`) |
| Control outputs after reset, four-state | no X | none | none | `make compact-scripts` (`xreset-sim`) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, over 50 um | no violation | no violation | `make compact-scripts` (`tm2-spacing`) |
| Signal routing layers | Metal1 to Metal5 | 0 of 47,354 routed signal nets above Metal5 | 0 of 44,423 | `make compact-scripts` (`signal-layers`) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 with the stuck-bit bench, 27 of 30 by the design bench; 19 of 20 in control | 28 of 30, 27 of 30; 19 of 20 | sign-off `mutants` |
| Equivalence with the patched RTL | proved | equivalent (placed and routed netlists) | equivalent | `make ci` (`compact-ci`), sign-off `equiv` |

## Closed and open

Closed: every check of the sign-off command on all three dies, and at
`--release` on the compact die; every target of the specification that the
project's own scripts measure, on each layout; the compact die's stuck-at
test coverage of at least 95% by the project's own fault simulation, with
every pattern's responses checked on the routed netlist, 1,000 of 1,000
sampled detected faults failing their pattern and the broken pattern files
failing. `signoff/pending` is empty, and the locked testbench, model and
patch are unchanged. The kit's extra DRC rules ran once on the compact die
(`runs/r14_drc_extra.rst`): no marker is the design's; each class lies in
one kit cell or where two kit cells abut, as a reference layout of those
cells alone shows, the 765 bond-pad markers included. CI (`make ci`) now
also runs the pattern flow on the CI build's placed compact netlist, the
STIL, two serial patterns and the bad pattern files, and the memory
bypass run on the RTL in test mode with its bad input. `.ci/run`, which
now installs Debian's cargo, passed in a fresh clone with an empty HOME: at
`4066887` in 12 minutes beside the R14 sign-offs, and at `680ef86` in 9
minutes.

Where release 1.3 is worse than release 1.2 (`runs/r14_patterns.rst`
section 3):

- Setup slack is +0.141 ns against +0.246 ns: the worst functional path now
  ends at a read data register behind the bypass mux.
- Hold slack at the fast corner is +0.015 ns against +0.055 ns, on a path
  into a loop-state macro's data input, whose write data now also feeds a
  bypass register.
- The idle power ratio is 14.4% against 12.8%, close to its limit of 15%:
  the eight bypass clock gates and the larger clock tree are clocked in
  operation, although the bypass registers are not.
- The die is 23 um wider and 2.2% larger in area, for the 2,295 cells of
  the bypass.

Open: nothing is open in the sign-off. In the compact die's draw of
mutants, three survive the benches (run R14): the first stage of
`sync_cell` without its reset and the ring port's `accept` inverted for
`command_data`, as in release 1.1 (`runs/r12_eco.rst` gives the reasons),
and a read data bit of `u_meas_bank1`'s bypass register inverted at the
test-mode mux, which the design bench cannot show because it never sets
`test_mode`. That one has a better test of its own, `make bypass-sim` (in
`make ci`), which runs the RTL in test mode and fails on an inverted bypass
register, but the sign-off's mutant runs build the flattened design, in
which that bench's references into the wrappers do not exist, so it cannot
count there. At `--release` a fourth, the BIST compare-bit mutant, survives
too: the stuck-bit bench that catches it is an extra bench and does not
count at a release.

Known weaknesses:

- 4,611 faults (1.35%) stay not detected, 2,218 of them in the lanes'
  correlators and NCOs. The generator proves on its own model that it can
  not detect its remaining faults, but those proofs are not mapped onto
  the project's list, so none is claimed redundant.
- 7,611 faults (2.24%) stay blocked: the read strobes and BIST paths that
  only enter a macro (the bypass observes the port's inputs, not the
  strobes made from them inside the wrapper), and the reset paths that the
  test holds inactive.
- A capture detection assumes an intact load and unload; 7 faults that
  reach the chains are counted by capture patterns alone. Chain-test
  detections from a known power-up state are shown from all-0 and all-1
  states only. No transition (at-speed) patterns are made.
- The compact die's density margins stay thin: global GatPoly 15.51%
  (minimum 15%), global Metal2 35.43% (35%), 26.84% in the sparsest Metal2
  window (25%). The filler width and spacing rules are also checked by the
  project's `fill-rules` on every die.
- The south edge of the compact die carries its 18 pads at an 83 um bond
  pad pitch; no package bonding rule is checked here.
- As in release 1.1: the late-fault BIST runs exercise one alignment of
  `bist_done` against `ring_clk`, in zero delay; the capture-mode run stops
  `core_clk` just after a `meas_clk` fall, because the `launch_only`
  assertion in `meas_output` misfires on a reset given with the clock
  stopped elsewhere; the lanes are placed by the placer, not in the plan's
  two rows; SRAM power is an estimate from Liberty.
- Release 1.1 keeps its 22 BIST-result flops off the scan chains; only the
  compact die has them on, and only the compact die has patterns.

## Earlier releases

Release 1.2 (`7ae601e`, `runs/r13_compact.rst`) is the compact die without
the memory bypass, in a 2,125 um die; its sources are release 1.1's, and its
layout is rebuilt by checking out that commit. Release 1.1 (`785774b`, `runs/r12_eco.rst`) is an ECO on release 1.0's
routed layout: the change is a patch in `eco/`, and `make eco` synthesizes
the patched copy, copies the changed cones into release 1.0's database,
places the new cells in free sites and reroutes only the nets whose pins
changed (`doc/spec.rst` section 13). Release 1.0 (`b7a1b3a`, R11) is the
base flow of `flow/`. Both are built by this checkout: `make final gds` and
`make eco`, signed off with `signoff run signoff/brubru.toml` and
`signoff run signoff/brubru_eco.toml`, and their views written by `make
views-1.0` and `make views`. Their limits, scripts and results are those of
R11 and R12.

## Use

Tools needed: the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD-flow-scripts, KLayout, the IHP
SG13G2 PDK, the `signoff` command, which is the project's sign-off, and
Rust's cargo, which builds the pattern flow (`dft/`) and the generator
quaigh 0.0.5 from crates.io (`make dft-generator`).

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants, the flow through global placement with its checks, equivalence of that netlist with the RTL and the early sign-off, for the 2,348 um die and the compact die; lock, design and testbench of release 1.1's patched copy; the bad inputs of the floorplan and filler checks; the pattern flow on the compact die's placed netlist with the STIL, two serial patterns and the bad pattern files |
| `make signoff` | releases 1.0, 1.1 and 1.3 from a clean checkout to GDS, three sign-offs and the project's own scripts on each layout, then the compact die's patterns and their checks; fails unless all three are SIGNOFF PASS, every script passes and the patterns reach 95% and pass their checks |
| `make compact` | release 1.3: release 1.1's copy with the memory bypass (`make compact-source`), synthesized and laid out in the compact die, then streamed with the dense fill (`build/compact`) |
| `make dft-atpg` | the compact die's stuck-at patterns and coverage report into `build/compact/dft`; fails below 95% test coverage |
| `make dft-checks` | the STIL program, the serial, parallel-load and fault-injection runs on the routed netlist and the bad pattern files (`build/compact/dft_checks`) |
| `make drc-extra`, `make drc-reference` | the kit's DRC deck with its extra rules on the compact die, and the reference layouts of kit cells and pairs (over an hour; not in `make signoff`) |
| `make compact-scripts` | the project's scripts on the compact die (after its sign-off, whose extraction and IR results they read) |
| `make compact-trial TRIAL=name TRIAL_CPUS=0-3 BRUBRU_ARRANGEMENT="..."` | one macro arrangement of the compact die to global routing, in `build/trials/name` |
| `make eco` | release 1.1: the patch applied to a copy, synthesized, derived against release 1.0's netlist and patched into its routed layout, then streamed |
| `make views` | release 1.1's hand-off views into `build/views`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, with sizes and checksums (`make views-1.0` for release 1.0, `make compact-views` for release 1.3 into `build/views-compact`) |
| `make bist-sim` | the testbench's BIST runs on the routed netlist, fault-free and with a stuck read bit in each macro |
| `make checks-sim` | every netlist check and its bad input |

`build/` holds every result and is never committed.

## Documents

| File | Contents |
|---|---|
| `doc/spec.rst` | the specification: data flow, clocks, resets, modes, pipeline, floorplan (the compact die's in 8.5), clock tree, power plan and the release 1.1, 1.2 and 1.3 changes (the test protocol, fault model and coverage in 15) |
| `doc/interface.rst` | pins, register ring, register map, records and the outcome where requests meet |
| `doc/units.rst` | unit boundaries and internal buses |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | datasheet for package and board: pads (the compact die's in 2.7), clocks, resets, pin timing, test modes and the tester's program for the stuck-at patterns (6.5), power and views |
| `runs/` | run table, run records and report excerpts |
| `eco/` | the release 1.1 patch, its design file, the patch derivation and the ECO layout script |
| `flow/compact/` | the compact die's flow settings, outline, macro arrangement, floorplan target, memory bypass patch and design file |
| `dft/` | the stuck-at pattern flow (test model, fault simulation, generator partitions), the STIL writer and the simulator checks of the patterns |
| `tools/README.rst` | tool versions and which tool runs each step |
