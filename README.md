# Brubru-PTR

Brubru-PTR is the baseband chip of a positioning tag for underground mines
and large plants. It takes 4-bit I and Q samples at 40.92 MS/s from a
separate RF chip, tracks six time-slotted pulsed pseudolites in parallel
lanes, closes their carrier and code loops in one shared loop engine, and
streams measurement records to the host, which configures it over a serial
register ring. It is one flat chip in IHP SG13G2 at 133 MHz (slow corner,
1.08 V, 125 C): about 36,000 cells, six SRAM macros and 60 pads.

<img src="runs/brubru_layout.png" width="360" alt="Routed chip">

**Status: not signed off.** The figures below come from commit `STATUS_COMMIT`
and the runs named in the table; `runs/runs.rst` has the run table and
records. RTL freeze is declared in section "RTL freeze" below.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 133 MHz (7.518 ns) at slow with 5% OCV, 225 ps setup uncertainty | see sign-off excerpt | `runs/signoff_full2.txt` |
| Loop dumps per 1,000 cycles | 1000 | 1000 | bench `+test=workload` |
| Dump to NCO reload | at most 11 cycles | 9 | bench `+test=workload` |
| Samples lost | 0 | 0 | bench `+test=workload` |
| Idle cell power / tracking | at most 15% | 14.7% (2.887 / 19.642 mW) | `make power-ratio` on the routed netlist |
| Insertion delay from the pad | at most 3.5 ns | 2.86 ns slow, 1.21 ns fast | `make clock-report` |
| Skew, every register and macro clock pin | at most 0.6 ns | 0.33 ns slow, 0.13 ns fast | `make clock-report` |
| Hold buffers | under 8% of cell area | 0.63% | `make clock-report` |
| Static IR drop at virus power | at most 1.6% per rail | see sign-off excerpt | `runs/signoff_full2.txt` |
| Starting utilization | 52% | 51.97% (core 1621.62 um, die 2348 um) | floorplan log |
| Scan shift, four chains | every bit through | 4 chains of 2,223 to 2,224 flops, 0 errors | `make scan-sim` |
| Control outputs after reset | no X | none | `make xreset-sim` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines over 50 um | see `runs/` | `make tm2-spacing` |

## Closed and open

What passes and what is still open stands in `signoff/pending` (one row per
miss, with its figure) and in `runs/runs.rst`. The sign-off command judges
everything it measures; the project's own scripts under `checks/` measure
the rest (clock tree, hold buffers, idle power ratio, scan shift, reset
with unknown state, TopMetal2 spacing, routed signal layers).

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
