# Damson-EQ

Damson-EQ is a narrowband ingress canceller and adaptive equalizer for two
J.83 Annex B 256-QAM downstream channels, implemented flat in IHP SG13G2 at
140 MHz. Four complex multiply-accumulate lanes run a 12-tap T/2 feed-forward
filter, a 16-tap decision-feedback filter and an 8-tap linear predictor for
both channels and adapt their taps by delayed sign-error LMS. A combiner
subtracts the predicted interferer when a channel's detect flag is set and
feeds the 256-QAM slicer. Samples enter on the front-end clock, decisions
leave as a valid stream, and the registers sit behind APB3 on their own clock.
The block holds fourteen two-port 256 x 32 memories.

![routed layout](runs/layout.png)

**The design is not signed off.** The last whole `signoff` run gave SIGNOFF
FAIL with 25 checks passed and antenna, slack, clocks and electrical failed;
every miss now stands in signoff/pending with its figure. The figures below
come from commit 90ec04e (flow) with the RTL of commit 73acc4c and the runs named in runs/.

| target | specification | measured | run |
|---|---|---|---|
| core clock setup, slow corner, `func` | 7.142 ns, slack >= 0 | -1.161 ns (207 endpoints) | r08 |
| front-end and APB clock setup | 10 ns and 20 ns | met | r08 |
| hold, slow and fast corners, both modes | slack >= 0 | met | r08 |
| scan shift, 25 MHz (`shift`) | 40 ns | met; 8 chains flush | r08 |
| port registers' skew to mean arrival | 0.5 ns (with macros) | met | r08 |
| clock-pin slew at typical | 150 ps | 256.8 ps on 4 of 7,415 pins | r08 |
| throughput per channel | >= 5.36 Msym/s | 7.001 Msym/s | bench |
| logic cells | planned 45,825 (requirement about 31,000; locked ceiling 62,000) | 45,825 | r08 |
| die area | 4,870,000 to 4,880,000 um2 | 4,874,600 um2 (1939.2 x 2513.7 um) | r08 |
| starting utilization | 46% | 45.97% | r08 |
| outline, height to width | 1.3 : 1 | 1.301 (1915.2 x 2491.0 um core) | r08 |
| PLL keep-out 300 x 300 um | no cells, no routing | clear | r08 |
| signal layers | Metal2 to Metal5 | held | r08 |
| static IR drop per rail | within 3% | 0.122% (1.47 mV) on VDD, 0.111% on VSS, fed where the chip's TopMetal2 straps cross the pins | r08 |
| power, workload at typical | none | 160.5 mW (memories 57.6, clock 47.4) | r08 |
| DRC, LVS | clean | clean (kit deck, no waiver) | r08 |
| ECO size | at most 150 cells added, 300 moved | not started | |

## Status

Closed: the specification and interface, the reference model, the full RTL
(frozen at commit 73acc4c), the self-checking bench (twelve runs, coverage
and mutants pass), constraints by mode, the flow from synthesis to GDS with a
repair stage on the routed database, DRC, LVS, equivalence, crossings, power
and IR drop.

Open: setup on clk_core at the slow corner, slew and load on nets that detour
round the memory strips, four clock pins over the typical slew bound, two
antenna nets (all in signoff/pending with their figures), and the two
functional ECOs. The project's own scripts (scan flush, four-state reset
check, floorplan and scan targets, the placement gate) pass on the final
layout. The clock report, which reads the extracted wires of each corner,
fails on the same four `clk_fe` clock pins as sign-off (runs/own-checks.rst).

There is one level, so there is no separate flat timing script: sign-off times
the whole block flat.

## Tools

The project needs the installed `signoff` command (its verdict SIGNOFF PASS is
the only sign-off), Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with
NumPy, GNU make and the IHP SG13G2 kit under `$PDK_ROOT` with the
OpenROAD-flow-scripts platform files under `$FLOW_HOME` (read in place, never
copied).

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` after installing what is missing |
| `make ci` | model self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its gate, `signoff run --early` on the placed database and the floorplan check (about 20 minutes) |
| `make place`, `cts`, `route`, `repair`, `finish` | the flow into build/flow, one checkpoint a stage, each redone when its inputs' content changes |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF per corner and a standalone SDC per mode into build/handoff/base; `VARIANT=eco` or `eco2` takes an ECO's final layout from build/eco or build/eco2 |
| `make signoff` | every stage to GDS, the whole `signoff` run, the hand-off views and the project's own checks |
| `make eco2`, `make eco` | the ECO revisions on the closed database: eco/eco2.patch into build/eco2, then eco/eco1.patch on top into build/eco, each with the finish stage's outputs and eco_report.txt |
| `make signoff-eco2`, `signoff-eco` | `signoff run signoff/damson_eq.toml -D variant=eco2 -D design=build/eco2/design.json`, and the same for eco |
| `make check-scan`, `check-x`, `check-clocks`, `check_floorplan` | scan flush through every chain, four-state reset check, clock report, floorplan and scan targets |

`build/` is a link to a folder under /var/cache and is not committed. A whole
`make signoff` from a clean checkout takes about two and a half hours on eight
cores (the sum of the stage and sign-off times in runs/; not timed end to end).

## Documents

doc/specification.rst (the plan), doc/interface.rst (ports and registers),
doc/integration.rst (floorplan, clocking and hand-off), doc/design_review.rst
and doc/test_plan.rst. runs/runs.rst is the table of runs, with a record of
each run that decided something beside it.
