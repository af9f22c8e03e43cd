# Brubru-PTR

Brubru-PTR is the baseband chip of a positioning tag for underground mines
and large plants. It takes 4-bit I and Q samples at 40.92 MS/s from a
separate RF chip, tracks six time-slotted pulsed pseudolites in parallel
lanes, closes their carrier and code loops in one shared loop engine, and
streams measurement records to the host, which configures it over a serial
register ring. It is one flat chip in IHP SG13G2 at 133 MHz (slow corner,
1.08 V, 125 C): 35,773 synthesized cells in release 1.0 (34,075 at the
first synthesis), to which the release 1.1 ECO adds 391, six SRAM macros
and 60 pads.

<img src="runs/brubru_layout.png" width="360" alt="Routed chip, release 1.1">

**Release 1.1 is commit `785774b`. Status: signed off.** Release 1.1
adds the memory BIST's result by read port: the register `BIST_RESULT`
(0x00E) gives done, fail and a sticky flag for each of the eight SRAM read
ports that the test checks, readable over the ring while the test holds the
core in reset, so that production test can bin a failing die by macro and
port. It is an ECO on the routed layout of release 1.0, which keeps its
placement, clock tree, pins and wiring: the change is a patch in `eco/`,
and `make eco` synthesizes the patched copy, copies the changed cones into
release 1.0's database, places the new cells in free sites and reroutes only
the nets whose pins changed (`runs/r12_eco.rst`, `doc/spec.rst` section 13).

A fresh clone of `785774b`, with an empty `build/`, ran `make signoff`,
which builds release 1.0, signs it off, builds the ECO and signs it off:
both ended SIGNOFF PASS (31 checks for release 1.1, `frozen` included, 30
for release 1.0, the locked limits compared), and every project script
passed on both layouts. `signoff run signoff/brubru_eco.toml --release`
then passed on the same build, and `make views` wrote release 1.1's views
(run R12 in `runs/runs.rst`). Release 1.0 is commit `b7a1b3a` (R11); its
design, flow and sign-off configuration are still those of this checkout,
and `make final gds`, `signoff run signoff/brubru.toml` and `make
views-1.0` rebuild it.

## Targets and results

Each figure names the run that measured it. R12 is the release 1.1 run on
the ECO layout; R11 is release 1.0's.

| Target | Limit | Measured (release 1.1) | Run and check |
|---|---|---|---|
| Setup, every mode, slow corner, 5% OCV, 225 ps | 133 MHz (7.518 ns) | +0.212 ns worst (func, bist, capture), +0.551 ns shift | R12, sign-off `slack` |
| Hold, every mode, slow and fast | 50 ps uncertainty | +0.053 ns fast, +0.114 ns slow | R12, sign-off `slack` |
| Loop dumps per 1,000 cycles | 1000 | 1000 | R12, bench `+test=workload` |
| Dump to NCO reload | at most 11 cycles | 9 | R12, bench `+test=workload` |
| Dump wait for the grant | at most 5 cycles | 4 | R12, bench `+test=workload` |
| Samples lost | 0 | 0 | R12, bench `+test=workload` |
| Static IR drop at virus power (81.0 mW) | 1.6% per rail | 0.449% VDD, 0.375% VSS (0.562% and 0.469% at 1.25 times the power) | R12, sign-off `ir`, `make eco-ir-maps` |
| Idle cell power / full tracking | at most 15% | 14.0% (2.604 / 18.660 mW, typical corner) | R12, `make eco-checks` |
| Insertion delay from the pad | at most 3.5 ns | 2.13 ns slow, 0.91 ns fast | R12, `make eco-clock-report` |
| Skew over every register and macro clock pin | at most 0.6 ns | 0.42 ns slow, 0.17 ns fast | R12, `make eco-clock-report` |
| Hold buffers | under 8% of cell area | 0.76% | R12, `make eco-clock-report` |
| Starting utilization | 52% | 51.95% at release 1.0's floorplan (R11); 52.82% of cells and macros after the ECO | R11, R12 |
| Die area | at most 5,513,104 um2 | 5,513,104 um2 | R12, sign-off `goals` |
| DRC, LVS, antennas, density | clean | 0 markers, LVS clean | R12, sign-off `drc`, `lvs`, `antenna` |
| Scan shift, four chains at 25 MHz | every bit through | 2,225, 2,224, 2,224, 2,224 flops, 0 wrong | R12, `make eco-checks` |
| Memory BIST on the routed netlist | every read port tested and named | fault-free run passes; a stuck bit in each of the eight read ports sets that port's flag alone; a fault on the last read is read with `DONE` | R12, `make eco-checks` |
| Control outputs after reset, four-state | no X | none | R12, `make eco-checks` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, over 50 um | no violation | R12, `make eco-tm2-spacing` |
| Signal routing layers | Metal1 to Metal5 | 0 of 45,193 routed signal nets above Metal5 | R12, `make eco-signal-layers` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 and 19 of 20 at `--release`; 28 of 30 with the stuck-bit bench | R12, sign-off `mutants` |
| ECO: start cells moved or resized | 0 | 0 moved, 0 resized, 195 swept cone cells removed | R12, sign-off `frozen`, `goals` |
| ECO: cells added | at most 391 (326 synthesized, 65 repair) | 391, and one antenna diode | R12, sign-off `goals` |

## Closed and open

Closed: every check of the sign-off command on both releases, at
`--release` too for release 1.1, and every target of the specification that
the project's own scripts measure. Coverage passes (98.8% of lines, 98.0%
of branches). `signoff/pending` is empty. Against release 1.0 the ECO cost
8 ps of hold at the slow corner and 2 ps at the fast one, on the same paths
into `u_loop_state0`, whose clock branch picked up wire capacitance from the
patch's new wires. Setup moved by 3 ps at most (+1 ps on the worst path)
and the worst IR drop by 0.002 mV. `runs/r12_patch_map.png` shows the cells
that the ECO added and removed.

`make signoff` fails unless both verdicts are SIGNOFF PASS and every script
passes. It was seen to fail, with exit status 2, on a build whose ECO DEF
had one net's wiring cut (`runs/r12_eco.rst`).

Open: nothing is open in the sign-off. Three mutants survive, each because
no behaviour that the specification gives shows it at the pins:

- `spine_valid` in the sample broadcast without its reset reloads from a
  reset register on every core edge, and differs only while every lane is
  in reset or parked.
- The first stage of `sync_cell` without its reset brings `irq` back on the
  third ring edge after a ring reset instead of the fourth, which the
  interface allows ("within 4 `ring_clk` cycles"), and takes the ring's copy
  of the BIST result one edge earlier, before any frame can arrive.
- The ring port's `accept` condition inverted for `command_data` loads the
  command one ring edge late, still before the core reads it, so only the
  crossing's timing rule is broken, which a zero-delay simulation cannot
  show.

The BIST compare-bit mutant is caught by the stuck-bit bench, which is an
extra bench and so does not count at a release; a compare mutant on another
bit or macro is caught only by a stuck fault on exactly that bit.

Known weaknesses: the 22 flops that the ECO adds join no scan chain; the
late-fault BIST runs exercise one alignment of `bist_done` against
`ring_clk`, in zero delay; the capture-mode run stops `core_clk` just after
a `meas_clk` fall, because the `launch_only` assertion in `meas_output`
misfires on a reset given with the clock stopped elsewhere; the lanes are
placed by the placer, not in the plan's two rows (`runs/placement_regions.rst`);
IR drop needed no hot-spot strap (`runs/r12_ir_vdd.png`, `runs/r12_ir_vss.png`);
the kit's extra DRC rules are not run, as at a release of this size; no
capture patterns or fault coverage figure exist, only the shift path is
simulated.

## Use

Tools needed: the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD-flow-scripts, KLayout, the IHP
SG13G2 PDK, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants, the flow through global placement with its checks, equivalence of that netlist with the RTL, the early sign-off, and lock, design and testbench of release 1.1's patched copy |
| `make signoff` | release 1.0 and its ECO (release 1.1) from a clean checkout to GDS, both sign-offs and the project's own scripts on each; fails unless both are SIGNOFF PASS and every script passes |
| `make eco` | release 1.1: the patch applied to a copy, synthesized, derived against release 1.0's netlist and patched into its routed layout, then streamed |
| `make views` | release 1.1's hand-off views into `build/views`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, with sizes and checksums (`make views-1.0` for release 1.0) |
| `make bist-sim` | the testbench's BIST runs on the routed netlist, fault-free and with a stuck read bit in each macro |
| `make checks-sim` | every netlist check and its bad input |

`build/` holds every result and is never committed.

## Documents

| File | Contents |
|---|---|
| `doc/spec.rst` | the specification: data flow, clocks, resets, modes, pipeline, floorplan, clock tree, power plan and the release 1.1 change |
| `doc/interface.rst` | pins, register ring, register map, records and the outcome where requests meet |
| `doc/units.rst` | unit boundaries and internal buses |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | datasheet for package and board: pads, clocks, resets, pin timing, test modes, power and views |
| `runs/` | run table, run records and report excerpts |
| `eco/` | the release 1.1 patch, its design file, the patch derivation and the ECO layout script |
| `tools/README.rst` | tool versions and which tool runs each step |
