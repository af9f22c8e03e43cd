# Brubru-PTR

Brubru-PTR is the baseband chip of a positioning tag for underground mines
and large plants. It takes 4-bit I and Q samples at 40.92 MS/s from a
separate RF chip, tracks six time-slotted pulsed pseudolites in parallel
lanes, closes their carrier and code loops in one shared loop engine, and
streams measurement records to the host, which configures it over a serial
register ring. It is one flat chip in IHP SG13G2 at 133 MHz (slow corner,
1.08 V, 125 C): 35,773 synthesized cells (34,075 at the first synthesis),
six SRAM macros and 60 pads.

<img src="runs/brubru_layout.png" width="360" alt="Routed chip">

**Status: signed off.** `make signoff` from a clean checkout of commit
`0396061`, with an empty `build/`, ended SIGNOFF PASS (29 checks), every
project script passed, and `signoff run --release` on the same build passed
too (30 checks, run R10 in `runs/runs.rst`, `runs/r10_signoff_clean.rst`).
The design and flow are those of commit `08e33e3`, where RTL freeze is
declared, with `CHANNELS` = 6, 35,773 synthesized cells and the outline
below. Later commits leave the RTL, the constraints and the layout flow as
they were.

## Targets and results

All figures are from run R10 (commit `0396061`) and the project's own
scripts on the same layout (`runs/r10_signoff_clean.rst`). R10 repeats
every figure of R08 (`runs/r08_signoff_final.rst`, `runs/r09_power_and_ir.rst`).

| Target | Limit | Measured | Check |
|---|---|---|---|
| Setup, every mode, slow corner, 5% OCV, 225 ps | 133 MHz (7.518 ns) | +0.211 ns worst (func, bist, capture), +0.554 ns shift | sign-off `slack` |
| Hold, every mode, slow and fast | 50 ps uncertainty | +0.055 ns fast, +0.122 ns slow | sign-off `slack` |
| Loop dumps per 1,000 cycles | 1000 | 1000 | bench `+test=workload` |
| Dump to NCO reload | at most 11 cycles | 9 | bench `+test=workload` |
| Dump wait for the grant | at most 5 cycles | 4 | bench `+test=workload` |
| Samples lost | 0 | 0 | bench `+test=workload` |
| Static IR drop at virus power (81.0 mW) | 1.6% per rail | 0.449% VDD, 0.375% VSS | sign-off `ir` |
| Idle cell power / full tracking | at most 15% | 13.9% (2.590 / 18.639 mW) | `make power-ratio` |
| Insertion delay from the pad | at most 3.5 ns | 2.13 ns slow, 0.90 ns fast | `make clock-report` |
| Skew over every register and macro clock pin | at most 0.6 ns | 0.41 ns slow, 0.17 ns fast | `make clock-report` |
| Hold buffers | under 8% of cell area | 0.71% | `make clock-report` |
| Starting utilization | 52% | 51.97% at the floorplan; core 1621.62 um, die 2348 um | floorplan log |
| DRC, LVS, antennas, density | clean | 0 markers, LVS clean | sign-off `drc`, `lvs`, `antenna` |
| Scan shift, four chains at 25 MHz | every bit through | 2,224 to 2,225 flops a chain, 0 wrong | `make scan-sim` |
| Control outputs after reset, four-state | no X | none | `make xreset-sim` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, over 50 um | no violation | `make tm2-spacing` |
| Signal routing layers | Metal1 to Metal5 | 0 of 44,997 routed signal nets above Metal5 | `make signal-layers` |

## Closed and open

Closed: every check of the sign-off command, at `--release` too, and every
target of the specification that the project's own scripts measure.
Coverage passes, and mutants are caught at 27 of 30 over all modules and
19 of 20 in control logic (R10, as R08). `signoff/pending` is empty.

The limit key `[routing] top_layer`, which in R08 counted the 42 bond-pad
ports on TopMetal2 as signal nets, is no longer among the limits. The
specification's rule, signals on Metal1 to Metal5, is held on the routed
signal nets by `checks/signal_layers.py`, which is part of `make signoff`
and fails on any signal wire above Metal5.

Open: the four surviving mutants, which are being answered with better
tests (`runs/r10_signoff_clean.rst`).

Known weaknesses: the lanes are placed by the placer, not in the plan's two
rows, because unit regions cost timing and routing (`runs/placement_regions.rst`);
IR drop needed no hot-spot strap, so the maps before and after that step are
one map (`runs/ir_vdd.png`, `runs/ir_vss.png`); the kit's extra DRC rules are
not run, as at a release of this size.

## Use

Tools needed: the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD-flow-scripts, KLayout, the IHP
SG13G2 PDK, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants, the flow through global placement with its checks, equivalence of that netlist with the RTL, and the early sign-off |
| `make signoff` | the chip from a clean checkout to GDS, the full sign-off and the project's own scripts |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |

`build/` holds every result and is never committed.

## Documents

| File | Contents |
|---|---|
| `doc/spec.rst` | the specification: data flow, clocks, resets, modes, pipeline, floorplan, clock tree and power plan |
| `doc/interface.rst` | pins, register ring, register map, records and the outcome where requests meet |
| `doc/units.rst` | unit boundaries and internal buses |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `runs/` | run table, run records and report excerpts |
| `tools/README.rst` | tool versions and which tool runs each step |
