# Brubru-PTR

Brubru-PTR is the baseband chip of a positioning tag for underground mines
and large plants. It takes 4-bit I and Q samples at 40.92 MS/s from a
separate RF chip, tracks six time-slotted pulsed pseudolites in parallel
lanes, closes their carrier and code loops in one shared loop engine, and
streams measurement records to the host, which configures it over a serial
register ring. It is one flat chip in IHP SG13G2 at 133 MHz (slow corner,
1.08 V, 125 C), with six SRAM macros and 60 pads: 35,773 synthesized cells
in release 1.0 (34,075 at the first synthesis), to which the release 1.1
ECO adds 391, and 35,664 in release 1.2, which synthesizes release 1.1's
RTL anew for a smaller die.

<img src="runs/brubru_compact_layout.png" width="360" alt="Routed compact die, release 1.2">

**Release 1.2 is commit `7ae601e`. Status: signed off.** The project builds
three dies from one checkout:

| Die | Release | What it is for | Outline | Build |
|---|---|---|---|---|
| 2,348 um die | 1.0 (`b7a1b3a`, R11) | the first release, as frozen at RTL freeze (52% starting utilization) | 5,513,104 um2 | `make final gds` |
| 2,348 um die with the BIST ECO | 1.1 (`785774b`, R12) | release 1.0 with the `BIST_RESULT` register, an ECO on its routed layout | 5,513,104 um2 | `make eco` |
| Compact die | 1.2 (`7ae601e`, R13) | the cost-reduced part: release 1.1's function implemented again from synthesis in the smallest square outline that the pad ring allows at a routable density | 4,515,625 um2 | `make compact` |

Release 1.2 holds release 1.1's RTL, model and testbench unchanged and
proves its netlist equal to release 1.1's patched RTL. Its core is square at
70% utilization (cells and macros over the core), a target of its own that
departs from the 52% of releases 1.0 and 1.1 by design (`doc/spec.rst`
section 8.5): the die side is 2,125 um, 18.1% less area. The loop-state
macros form a facing stack in the south-east corner, with the loop engine
in the channel between their pin rows and beside its open west end, chosen
from three arrangements judged at global route. Every flop is on the four scan chains, the 22 flops of the
BIST result included. The compact die has its own flow settings
(`flow/compact/`), floorplan target, fill profile and build folder
(`build/compact`), so releases 1.0 and 1.1 build exactly as before: their
final DEFs in R13 have the SHA-256 of R12's.

A fresh clone of `7ae601e`, with an empty `build/`, ran `make signoff`, which
builds the three dies, signs each off and runs every project script on each
layout: all three ended SIGNOFF PASS, and every script passed.
`signoff run signoff/brubru_compact.toml --release` then passed on the same
build, and `make compact-views` wrote the compact die's views (run R13,
`runs/r13_compact.rst`). Commits after `7ae601e` add records, documents and
report scripts only; no input of a build or check changed.

## Targets and results

Each figure names the run that measured it: R13 is the release 1.2 run on
the compact die, R12 the release 1.1 run on the ECO layout.

| Target | Limit | Compact die, release 1.2 (R13) | Release 1.1 (R12) | Check |
|---|---|---|---|---|
| Setup, every mode, slow corner, 5% OCV, 225 ps | 133 MHz (7.518 ns) | +0.246 ns worst (func, bist, capture), +1.475 ns shift | +0.212 ns, +0.551 ns shift | sign-off `slack` |
| Hold, every mode, slow and fast | 50 ps uncertainty | +0.055 ns fast, +0.187 ns slow | +0.053 ns fast, +0.114 ns slow | sign-off `slack` |
| Loop dumps per 1,000 cycles | 1000 | 1000 | 1000 | bench `+test=workload` |
| Dump to NCO reload | at most 11 cycles | 9 | 9 | bench `+test=workload` |
| Dump wait for the grant | at most 5 cycles | 4 | 4 | bench `+test=workload` |
| Samples lost | 0 | 0 | 0 | bench `+test=workload` |
| Static IR drop at virus power | 1.6% per rail | 0.498% VDD, 0.372% VSS at 82.04 mW | 0.449%, 0.375% at 81.05 mW | sign-off `ir`, `make compact-ir-maps` |
| Idle cell power / full tracking | at most 15% | 12.8% (2.427 / 19.031 mW, typical corner) | 14.0% (2.604 / 18.660 mW) | `make compact-scripts` (`power-ratio`) |
| Insertion delay from the pad | at most 3.5 ns | 1.97 ns slow, 0.86 ns fast | 2.13 ns, 0.91 ns | `make compact-scripts` (`clock-report`) |
| Skew over every register and macro clock pin | at most 0.6 ns | 0.29 ns slow, 0.13 ns fast | 0.42 ns, 0.17 ns | `make compact-scripts` (`clock-report`) |
| Hold buffers | under 8% of cell area | 1.00% (805 cells) | 0.76% | `make compact-scripts` (`clock-report`) |
| Utilization of the core | 70% for the compact die (52% for releases 1.0 and 1.1) | 69.90% at the floorplan, 71.10% routed | 51.95% at the floorplan, 52.82% routed | floorplan log, sign-off `size` |
| Die area | at most 4,515,625 um2 for the compact die (5,513,104 um2 for releases 1.0 and 1.1) | 4,515,625 um2 (2,125 um square) | 5,513,104 um2 | sign-off `goals` |
| Global-route overflow | none before detailed routing | 0 | 0 | flow log `5_1_grt.log` |
| DRC, LVS, antennas, density | clean | 0 markers, LVS clean | 0 markers, LVS clean | sign-off `drc`, `lvs`, `antenna` |
| Filler width and spacing (kit's extra rules) | clean | 14 of 14 rules clean | 14 of 14 | `fill-rules` |
| Scan shift, four chains at 25 MHz | every flop, every bit through | 2,230, 2,230, 2,230, 2,229 flops (all 8,919), 0 wrong | 2,225, 2,224, 2,224, 2,224 (22 flops off the chains) | `make compact-scripts` (`scan-sim`) |
| Memory BIST on the routed netlist | every read port tested and named | fault-free run and 12 stuck-bit runs pass | the same | `make compact-scripts` (`bist-sim`) |
| Control outputs after reset, four-state | no X | none | none | `make compact-scripts` (`xreset-sim`) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, over 50 um | no violation | no violation | `make compact-scripts` (`tm2-spacing`) |
| Signal routing layers | Metal1 to Metal5 | 0 of 44,423 routed signal nets above Metal5 | 0 of 45,193 | `make compact-scripts` (`signal-layers`) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 with the stuck-bit bench, 27 of 30 by the design bench; 19 of 20 in control | the same | sign-off `mutants` |
| Equivalence with the patched RTL | proved | equivalent (placed and routed netlists) | equivalent | `make ci` (`compact-ci`), sign-off `equiv` |

## Closed and open

Closed: every check of the sign-off command on all three dies, and at
`--release` on the compact die; every target of the specification that the
project's own scripts measure, on each layout. Coverage passes (98.8% of
lines, 98.0% of branches). `signoff/pending` is empty, and the locked
testbench, model and patch are unchanged. CI (`make ci`) now also takes the
compact die through global placement with its floorplan check, proves its
placed netlist equal to the patched RTL and runs `--early` on it. `.ci/run`
passed in a fresh clone with an empty HOME: at `7ae601e` in 11 minutes
beside the R13 sign-offs, and at `085abc7` in 7 minutes alone.

Where the compact die is worse than release 1.1 (`runs/r13_compact.rst`
section 6):

- Virus power is 82.04 mW against 81.05 mW (+1.2%), 0.80 mW of it clock
  power: the tree builder sized the compact die's clock tree up (678
  `inv_8` and 335 `buf_8` against 571 and 149), which also gave it the lower
  insertion delay and skew.
- The worst VDD drop is 0.498% against 0.449%: the same virus current flows
  through the same grid pitch over 74% of the core area. The maps show a
  smooth slope toward the root clock gates, the expected spot, and no
  local hot spot, so no strap was added and the timing is that of the one
  grid.
- Hold buffers are 1.00% of the cell area against 0.76%. Their chains end
  mostly on the scan inputs of shift paths (266 of 349 ends, against 178 of
  238), where the denser placement shortens the wires between neighbouring
  flops of a chain.
- Capture-mode setup at the typical and fast corners is 60 and 14 ps lower
  (+1.831 and +2.509 ns): the worst path there runs from a lockup latch to
  the next flop of its chain, which the chains, stitched again by location,
  changed. At the slow corner, where setup binds, every mode is better.

Open: nothing is open in the sign-off. Three mutants survive, as in release
1.1, each because no behaviour that the specification gives shows it at the
pins (`spine_valid` without its reset, the first stage of `sync_cell`
without its reset, the ring port's `accept` inverted for `command_data`;
`runs/r12_eco.rst` gives the reasons). At `--release` a fourth, the BIST
compare-bit mutant, survives too: the stuck-bit bench that catches it is an
extra bench and does not count at a release.

Known weaknesses:

- The compact die's density margins are thin: global GatPoly 15.31%
  (minimum 15%), global Metal2 35.69% (35%), and 27.1% in the sparsest
  Metal2 window (25%). It takes a denser fill profile than releases 1.0
  and 1.1. The filler width and spacing rules, which belong to the kit's
  extra rules, are checked by the project's `fill-rules` on every die.
- The kit's extra DRC rules are not run, as at a release of this size; the
  765 markers where a bond pad meets its I/O cell are not counted.
- The south edge of the compact die carries its 18 pads at an 82 um bond
  pad pitch; no package bonding rule is checked here.
- As in release 1.1: the late-fault BIST runs exercise one alignment of
  `bist_done` against `ring_clk`, in zero delay; the capture-mode run stops
  `core_clk` just after a `meas_clk` fall, because the `launch_only`
  assertion in `meas_output` misfires on a reset given with the clock
  stopped elsewhere; the lanes are placed by the placer, not in the plan's
  two rows; no capture patterns or fault coverage figure exist, only the
  shift path is simulated; SRAM power is an estimate from Liberty.
- Release 1.1 keeps its 22 BIST-result flops off the scan chains; only the
  compact die has them on.

## Earlier releases

Release 1.1 (`785774b`, `runs/r12_eco.rst`) is an ECO on release 1.0's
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
SG13G2 PDK, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants, the flow through global placement with its checks, equivalence of that netlist with the RTL and the early sign-off, for the 2,348 um die and the compact die; lock, design and testbench of release 1.1's patched copy; the bad inputs of the floorplan and filler checks |
| `make signoff` | releases 1.0, 1.1 and 1.2 from a clean checkout to GDS, three sign-offs and the project's own scripts on each layout; fails unless all three are SIGNOFF PASS and every script passes |
| `make compact` | release 1.2: the patched copy synthesized and laid out in the compact die, then streamed with the dense fill (`build/compact`) |
| `make compact-scripts` | the project's scripts on the compact die (after its sign-off, whose extraction and IR results they read) |
| `make compact-trial TRIAL=name TRIAL_CPUS=0-3 BRUBRU_ARRANGEMENT="..."` | one macro arrangement of the compact die to global routing, in `build/trials/name` |
| `make eco` | release 1.1: the patch applied to a copy, synthesized, derived against release 1.0's netlist and patched into its routed layout, then streamed |
| `make views` | release 1.1's hand-off views into `build/views`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, with sizes and checksums (`make views-1.0` for release 1.0, `make compact-views` for release 1.2 into `build/views-compact`) |
| `make bist-sim` | the testbench's BIST runs on the routed netlist, fault-free and with a stuck read bit in each macro |
| `make checks-sim` | every netlist check and its bad input |

`build/` holds every result and is never committed.

## Documents

| File | Contents |
|---|---|
| `doc/spec.rst` | the specification: data flow, clocks, resets, modes, pipeline, floorplan (the compact die's in 8.5), clock tree, power plan and the release 1.1 and 1.2 changes |
| `doc/interface.rst` | pins, register ring, register map, records and the outcome where requests meet |
| `doc/units.rst` | unit boundaries and internal buses |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | datasheet for package and board: pads (the compact die's in 2.7), clocks, resets, pin timing, test modes, power and views |
| `runs/` | run table, run records and report excerpts |
| `eco/` | the release 1.1 patch, its design file, the patch derivation and the ECO layout script |
| `flow/compact/` | the compact die's flow settings, outline, macro arrangement and floorplan target |
| `tools/README.rst` | tool versions and which tool runs each step |
