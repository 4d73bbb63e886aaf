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

**The base revision is signed off: SIGNOFF PASS** (run r14, layout of commit
ffb9d13: 29 checks passed; frozen, rebuilt, levels, faults and record not
applicable). Four repair rounds on r13's routed database, each reading its own
changes on placement estimates under the extraction, closed setup and the
slew and load limits. The ECO revisions and release 1.0 are described below.
Figures come from run r14 unless a row says otherwise.

| target | specification | base revision | run |
|---|---|---|---|
| core clock setup, slow corner, `func` | 7.142 ns, slack >= 0 | +0.034 ns | r14 |
| front-end and APB clock setup | 10 ns and 20 ns | met | r14 |
| hold, every corner, both modes | slack >= 0 | met, +0.016 ns at worst (fast, `func`) | r14 |
| scan shift, 25 MHz (`shift`) | 40 ns | met (+2.681 ns at slow); 8 chains flush | r14 |
| port registers' skew to mean arrival | 0.5 ns | 0.209 ns at worst (clk_fe, slow) | r14 |
| register clock-pin slew at typical | 150 ps | 84.1 ps | r14 |
| slew, load and fanout limits | none over | none over at any corner | r14 |
| antenna | no net over | none | r14 |
| throughput per channel | >= 5.36 Msym/s | 7.001 Msym/s | r14 (bench) |
| logic cells | planned 45,825 (requirement about 31,000; locked ceiling 62,000) | 46,366 | r14 |
| die area | 4,870,000 to 4,880,000 um2 | 4,874,567 um2 (1939.2 x 2513.7 um) | r14 |
| starting utilization | 46% | 46.26% (51.1% after the tree and repair) | r14 |
| outline, height to width | 1.3 : 1 | 1.301 (1915.2 x 2491.0 um core) | r14 |
| PLL keep-out 300 x 300 um | no cells, no routing, free in the abstract | clear | r14 |
| signal layers | Metal2 to Metal5 | held | r14 |
| static IR drop per rail | within 3% | 0.191% (2.29 mV) on the worse rail, fed where the chip's TopMetal2 straps cross the pins | r14 |
| power, workload at typical | none | 161.3 mW | r14 |
| DRC, LVS | clean | clean (kit deck, no waiver) | r14 |
| coverage, mutants | 90% lines and branches | 98.9% and 97.6%; 28 of 30 mutants caught | r14 |

The ECO revision (ECO 2, the sticky subtraction bits, then ECO 1, the impulse
freeze) exists as RTL and bench patches in eco/, as the scripted stages
`make eco2` and `make eco` on the base revision's final layout, and with its
own sign-off configurations. **ECO 2 alone (revision `eco2`) is signed off:
SIGNOFF PASS** on its r14-based layout (run e5-1, commit 81736b1, 30 checks
passed, its row written to runs/signoff.csv by that run); the first ECO 2
layout had failed fanout and the clear bits' slack, both fixed. The ECO
revision's layout (72 cells added, 1 resized, 0 moved) fails sign-off on setup
by 0.077 ps on one endpoint, `u_comb.u_slicer.pe_stored_q[6]`, whose load the
impulse freeze raises; the ECO stage repairs only below 0 ns and read
-0.000 ns there, so it needs a setup margin (open). The
bench passes 17 of 17 on the base and on both patched copies.

| target | specification | ECO 2 | ECO revision | run |
|---|---|---|---|---|
| cells added | at most 150 | 93 | 72 | e5-1 |
| cells moved | at most 300 | 0 | 0 | e5-1 |
| setup, hold at worst | slack >= 0 | +0.034 ns, +0.016 ns | -0.000077 ns (1 endpoint), +0.016 ns | e5-1 |
| SIGNOFF PASS | as the base | PASS, 30 checks | FAIL: slack and record, 29 passed | e5-1 |

## Status

Closed: specification, interface and integration notes, the reference model,
the RTL with the data-bank relay (commit 87cb9c2), the self-checking bench
(17 runs; survivors of the mutant draw listed in the test plan), constraints
by mode, the flow from synthesis to GDS with lane anchors, a clock-tree pass
for far sinks and four repair rounds on correlated parasitics (the flow reads
sign-off's slack to 2 ps, runs r09 and r14), and the base revision's sign-off:
DRC, LVS, equivalence, crossings, antenna, clocks, slack, electrical, power
and IR drop with chip feed points, the hand-off views and the abstract's
keep-out check. The project's own scripts (scan flush, four-state reset check,
clock report on the extracted wires of each corner, floorplan and abstract
check, placement gate) pass on the r14 layout. signoff/pending is empty.

Open:

* the ECO revision: setup at slow misses by 0.077 ps on one endpoint (needs a
  setup margin in the ECO stage's repair), and its record row;
* release 1.0 is not made: `signoff run --release` gave SIGNOFF PASS on the
  base revision (30 checks passed, the record compared; bench of commit
  9b337ea, before the case-folder plusarg of 8c2d086, which the base bench
  passes 17 of 17), and was not run on the ECO revisions, since the ECO
  revision fails setup;
* the two-revision `make signoff` recipe has not run end to end; its parts
  (flow, base sign-off and own checks, ECO stages, each revision's sign-off,
  scan flush and hand-off views) were run one by one for r14 and e5-1;
* finding R3-2 of the design review (a flush against the pass decision's
  setup window), not fixed, since the RTL is frozen;
* a whole `make signoff` from an empty build folder was last timed on r13's
  inputs (6,937 s, base revision only); the r14 layout was built by
  restarting at the repair stage on r13's routed database, which an empty
  build folder rebuilds stage for stage.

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
| `make place`, `cts`, `route`, `repair` to `repair4`, `finish` | the flow into build/flow (or `FLOW=...`), one checkpoint a stage, each redone when its inputs' content changes |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF per corner and a standalone SDC per mode into build/handoff/base; `VARIANT=eco` or `eco2` takes an ECO's final layout from build/eco or build/eco2 |
| `make signoff` | both revisions: every stage to GDS, the whole `signoff` run, the hand-off views and the project's own checks on the base, the ECO stages meanwhile, then each ECO revision's whole `signoff` run, scan flush and hand-off views |
| `make eco2`, `make eco` | the ECO revisions on the closed database: eco/eco2.patch into build/eco2, then eco/eco1.patch on top into build/eco, each with the finish stage's outputs and eco_report.txt |
| `make signoff-eco2`, `signoff-eco` | `signoff run signoff/damson_eq.toml -D variant=eco2 -D design=build/eco2/design.json`, and the same for eco |
| `make check-scan`, `check-x`, `check-clocks`, `check_floorplan` | scan flush through every chain, four-state reset check, clock report, floorplan and scan targets |

`build/` is a link to a folder under /var/cache and is not committed. A whole
`make signoff` from an empty build folder took 6,937 s on eight threads for the
base revision alone (run r13, timed end to end); it has not been timed with the
ECO revisions.

## Documents

doc/specification.rst (the plan), doc/interface.rst (ports and registers),
doc/integration.rst (floorplan, clocking and hand-off), doc/design_review.rst
and doc/test_plan.rst. runs/runs.rst is the table of runs, with a record of
each run that decided something beside it.
