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

**The design is not signed off, and release 1.0 is not made.** One timed
`make signoff` from an empty build folder (run r13, 6,937 s on eight threads)
rebuilt the base revision to GDS; its sign-off run failed on a stale bench
offset and on two pending rows that no longer failed, both corrected in commits
c38354c and 2d84a11. A second `signoff run --record` on the same layout with
those inputs gave **SIGNOFF OPEN: 27 checks passed; open: slack and
electrical**, both in signoff/pending with their causes: setup misses by
0.151 ns on 9 endpoints, and 27 pins miss a slew or load limit. The figures
below come from run r13 on the inputs of commit 2d84a11 (RTL of 87cb9c2)
unless a row says otherwise.

| target | specification | base revision | run |
|---|---|---|---|
| core clock setup, slow corner, `func` | 7.142 ns, slack >= 0 | -0.151 ns (9 of 16,167 endpoints, 0.545 ns in all) | r13 |
| front-end and APB clock setup | 10 ns and 20 ns | met | r13 |
| hold, every corner, both modes | slack >= 0 | met, +0.021 ns at worst | r13 |
| scan shift, 25 MHz (`shift`) | 40 ns | met; 8 chains flush | r13 |
| port registers' skew to mean arrival | 0.5 ns | 0.207 ns at worst (clk_fe, slow) | r13 |
| register clock-pin slew at typical | 150 ps | 84.2 ps | r13 |
| slew and load limits | none over | 7 slew pins (worst 0.815 ns against 0.595 ns) and 20 pins over 300 fF at slow | r13 |
| antenna | no net over | none | r13 |
| throughput per channel | >= 5.36 Msym/s | 7.001 Msym/s | r13 (bench) |
| logic cells | planned 45,825 (requirement about 31,000; locked ceiling 62,000) | 46,366 | r13 |
| die area | 4,870,000 to 4,880,000 um2 | 4,874,600 um2 (1939.2 x 2513.7 um) | r13 |
| starting utilization | 46% | 46.26% | r13 |
| outline, height to width | 1.3 : 1 | 1.301 (1915.2 x 2491.0 um core) | r13 |
| PLL keep-out 300 x 300 um | no cells, no routing, free in the abstract | clear | r13 |
| signal layers | Metal2 to Metal5 | held | r13 |
| static IR drop per rail | within 3% | 0.157% (1.89 mV) on VDD, 0.191% (2.29 mV) on VSS, fed where the chip's TopMetal2 straps cross the pins | r13 |
| power, workload at typical | none | 161.3 mW | r13 |
| DRC, LVS | clean | clean (kit deck, no waiver) | r13 |
| ECO 2 size | at most 150 cells added, 300 moved | trial on the r13 layout: 83 added, 22 removed, 0 moved | e4-1 |
| ECO revision size | at most 150 cells added, 300 moved | trial on the r13 layout: 69 added, 1 resized, 0 moved | e4-1 |

The ECO revision (ECO 2, the sticky subtraction bits, then ECO 1, the impulse
freeze) exists as RTL and bench patches in eco/ and as the scripted stages
`make eco2` and `make eco`. Both stages were tried on a copy of the r13
layout, which misses setup, so their layouts are not deliverables: frozen,
goals, equivalence and crossings pass on both, and the ECO revision adds two
failing setup endpoints (-0.02 ns) to r13's nine (run e4-1). The bench passes
on the base and on both patched copies.

## Status

Closed: specification, interface and integration notes, the reference model,
the RTL with the data-bank relay (commit 87cb9c2), the self-checking bench
(17 runs; coverage 98.9% of lines and 97.6% of branches; mutants 28 of 30
caught, the survivors listed in the test plan), constraints by mode, the flow
from synthesis to GDS with lane anchors, a clock-tree pass for far sinks and
two repair rounds on correlated parasitics (the flow reads sign-off's slack to
a picosecond, run r09), DRC, LVS, equivalence, crossings, antenna, clock
slew, power and IR drop with chip feed points, the hand-off views for the
base revision and the abstract's keep-out check.

Open, each with its cause in signoff/pending and runs/r13:

* setup at slow: 9 accumulator endpoints behind the lanes' pass-control
  registers (-0.151 ns) and two combiner history words; three layouts missed it
  (r08 -1.161 ns, r11 -2.281 ns in the flow, r13 -0.151 ns);
* slew and load: the flow does not set sign-off's 300 fF limit, so the
  capture registers' nets along the strips were never repaired against it;
* finding R3-2 of the design review (a flush against the pass decision's
  setup window), not fixed;
* the ECO revisions: layouts only as a trial on r13, whose full sign-off and
  hand-off views were not run; `make signoff-eco` runs the bench from the
  checkout's root, where the impulse run reads the base revision's case and
  fails; release 1.0 and `signoff run --release` not run.

The project's own scripts (scan flush, four-state reset check, clock report on
the extracted wires of each corner, floorplan and abstract check, the placement
gate) pass on the r13 layout.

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
| `make place`, `cts`, `route`, `repair`, `repair2`, `finish` | the flow into build/flow (or `FLOW=...`), one checkpoint a stage, each redone when its inputs' content changes |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF per corner and a standalone SDC per mode into build/handoff/base; `VARIANT=eco` or `eco2` takes an ECO's final layout from build/eco or build/eco2 |
| `make signoff` | every stage to GDS, the whole `signoff` run, the hand-off views and the project's own checks |
| `make eco2`, `make eco` | the ECO revisions on the closed database: eco/eco2.patch into build/eco2, then eco/eco1.patch on top into build/eco, each with the finish stage's outputs and eco_report.txt |
| `make signoff-eco2`, `signoff-eco` | `signoff run signoff/damson_eq.toml -D variant=eco2 -D design=build/eco2/design.json`, and the same for eco |
| `make check-scan`, `check-x`, `check-clocks`, `check_floorplan` | scan flush through every chain, four-state reset check, clock report, floorplan and scan targets |

`build/` is a link to a folder under /var/cache and is not committed. A whole
`make signoff` from an empty build folder took 6,937 s on eight threads (run
r13, timed end to end).

## Documents

doc/specification.rst (the plan), doc/interface.rst (ports and registers),
doc/integration.rst (floorplan, clocking and hand-off), doc/design_review.rst
and doc/test_plan.rst. runs/runs.rst is the table of runs, with a record of
each run that decided something beside it.
