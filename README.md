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

**Release 1.0 is commit `b7a1b3a`. Status: signed off.** A fresh clone of
that commit, with an empty `build/`, ran `make signoff` to SIGNOFF PASS
(30 checks, the locked limits compared) with every project script passing,
then `signoff run --release` on the same build, which also passed 30
checks, and `make views` (run R11 in `runs/runs.rst`,
`runs/r11_release.rst`, with the view list and checksums). The design and
flow are those of commit `08e33e3`, where RTL freeze is declared, with
`CHANNELS` = 6, 35,773 synthesized cells and the outline below. Later
commits leave the RTL, the constraints and the layout flow as they were.

## Targets and results

Each figure names the run that measured it: R11 is the release run, which
repeats every layout figure of R10 and R08 on the same layout.

| Target | Limit | Measured | Run and check |
|---|---|---|---|
| Setup, every mode, slow corner, 5% OCV, 225 ps | 133 MHz (7.518 ns) | +0.211 ns worst (func, bist, capture), +0.554 ns shift | R11, sign-off `slack` |
| Hold, every mode, slow and fast | 50 ps uncertainty | +0.055 ns fast, +0.122 ns slow | R11, sign-off `slack` |
| Loop dumps per 1,000 cycles | 1000 | 1000 | R11, bench `+test=workload` |
| Dump to NCO reload | at most 11 cycles | 9 | R11, bench `+test=workload` |
| Dump wait for the grant | at most 5 cycles | 4 | R11, bench `+test=workload` |
| Samples lost | 0 | 0 | R11, bench `+test=workload` |
| Static IR drop at virus power (81.0 mW) | 1.6% per rail | 0.449% VDD, 0.375% VSS (0.561% and 0.469% at 1.25 times the power) | R11, sign-off `ir`, `make ir-maps` |
| Idle cell power / full tracking | at most 15% | 13.9% (2.590 / 18.639 mW, typical corner) | R11, `make power-ratio` |
| Insertion delay from the pad | at most 3.5 ns | 2.13 ns slow, 0.90 ns fast | R11, `make clock-report` |
| Skew over every register and macro clock pin | at most 0.6 ns | 0.41 ns slow, 0.17 ns fast | R11, `make clock-report` |
| Hold buffers | under 8% of cell area | 0.71% | R11, `make clock-report` |
| Starting utilization | 52% | 51.95% at the floorplan (51.97% at the freeze, R07); core 1621.62 um, die 2348 um | R11, floorplan log |
| Die area | at most 5,513,104 um2 | 5,513,104 um2 | R11, sign-off `goals` |
| DRC, LVS, antennas, density | clean | 0 markers, LVS clean | R11, sign-off `drc`, `lvs`, `antenna` |
| Scan shift, four chains at 25 MHz | every bit through | 2,225, 2,224, 2,224, 2,224 flops, 0 wrong | R11, `make scan-sim` |
| Memory BIST on the routed netlist | every macro tested | fault-free run passes; a stuck bit in each of the six macros raises `bist_fail` | R11, `make bist-sim` |
| Control outputs after reset, four-state | no X | none | R11, `make xreset-sim` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, over 50 um | no violation | R11, `make tm2-spacing` |
| Signal routing layers | Metal1 to Metal5 | 0 of 44,997 routed signal nets above Metal5 | R11, `make signal-layers` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 and 19 of 20 at `--release`; 28 of 30 with the stuck-bit bench | R11, sign-off `mutants` |

## Closed and open

Closed: every check of the sign-off command, at `--release` too, and every
target of the specification that the project's own scripts measure.
Coverage passes (98.8% of lines, 97.9% of branches). `signoff/pending` is
empty.

The limit key `[routing] top_layer`, which in R08 counted the 42 bond-pad
ports on TopMetal2 as signal nets, is no longer among the limits. The
specification's rule, signals on Metal1 to Metal5, is held on the routed
signal nets by `checks/signal_layers.py`, which is part of `make signoff`
and fails on any signal wire above Metal5.

Open: nothing is open in the sign-off. Three mutants survive, each because
no behaviour that the specification gives shows it at the pins:

- `spine_valid` in the sample broadcast without its reset reloads from a
  reset register on every core edge, and differs only while every lane is
  in reset or parked.
- The first stage of the `irq` synchronizer without its reset brings `irq`
  back on the third ring edge after a ring reset instead of the fourth,
  which the interface allows ("within 4 `ring_clk` cycles").
- The ring port's `accept` condition inverted for `command_data` loads the
  command one ring edge late, still before the core reads it, so only the
  crossing's timing rule is broken, which a zero-delay simulation cannot
  show.

The BIST compare-bit mutant is caught by the stuck-bit bench, which is an
extra bench and so does not count at a release; a compare mutant on another
bit or macro is caught only by a stuck fault on exactly that bit.

Known weaknesses: the lanes are placed by the placer, not in the plan's two
rows, because unit regions cost timing and routing (`runs/placement_regions.rst`);
IR drop needed no hot-spot strap, so the maps before and after that step are
one map (`runs/ir_vdd.png`, `runs/ir_vss.png`), and no grid change was made;
the kit's extra DRC rules are not run, as at a release of this size; the
BIST gives no failing macro, only `bist_fail`; no capture patterns or fault
coverage figure exist, only the shift path is simulated.

## Use

Tools needed: the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD-flow-scripts, KLayout, the IHP
SG13G2 PDK, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants, the flow through global placement with its checks, equivalence of that netlist with the RTL, and the early sign-off |
| `make signoff` | the chip from a clean checkout to GDS, the full sign-off and the project's own scripts |
| `make views` | hand-off views into `build/views`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, with sizes and checksums |
| `make bist-sim` | the testbench's BIST runs on the routed netlist, fault-free and with a stuck read bit in each macro |
| `make checks-sim` | every netlist check and its bad input |

`build/` holds every result and is never committed.

## Documents

| File | Contents |
|---|---|
| `doc/spec.rst` | the specification: data flow, clocks, resets, modes, pipeline, floorplan, clock tree and power plan |
| `doc/interface.rst` | pins, register ring, register map, records and the outcome where requests meet |
| `doc/units.rst` | unit boundaries and internal buses |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | datasheet for package and board: pads, clocks, resets, pin timing, test modes, power and views |
| `runs/` | run table, run records and report excerpts |
| `tools/README.rst` | tool versions and which tool runs each step |
