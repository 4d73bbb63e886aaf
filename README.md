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

## Releases

Git tags do not travel with the main branch, so releases are named by commit.

| release | commit | runs | state |
|---|---|---|---|
| 1.0 | f5883cb | r15 (`make signoff`), `signoff run --release` at 03cd567 | signed off, figures below |
| 1.1 | 5a30ecd | r23 and r24 (two clean `make signoff` runs, the same layouts), `signoff run --release` at 5a30ecd on r24's build | signed off, figures below |

**Release 1.1** is commit 5a30ecd, the first release whose clean rebuild
repeats its layouts. Its figures come from run r24, a clean-checkout
`make signoff` of 5a30ecd with an empty build folder, which took 11,173 s (3 h 6 min).
- Every stage of the base revision and both ECO stages wrote the same files
  as run r23 (runs/r24): databases, DEF and netlists byte for byte; SPEF but
  for its date line; GDS but for the dates in its headers.
- Run r23 was the first clean-checkout `make signoff`, of commit 2a469ff,
  whose flow files, constraints, RTL and patches equal 5a30ecd's (only the
  floorplan check, the clock report, documents and run records differ). Its ECO part
  was ended by a stop and resumed in its build folder. The record rows of all
  three revisions in runs/signoff.csv were written from its layouts with
  `signoff run --record`.
- r24 gave **SIGNOFF PASS** on all three revisions, lock and record compared:
  base 30 checks, `eco2` 31, `eco` 31. The project's own checks passed on
  each: scan flush, hand-off views and abstract, floorplan check; on the base
  also the four-state reset check, the clock report and the placement gate.
- `signoff run --release` at 5a30ecd gave **SIGNOFF PASS** on all three revisions on
  r24's build (30, 31 and 31 checks). It also
  gave **SIGNOFF PASS** on r23's build (30, 31 and 31 checks).

| target | specification | base | eco2 | eco | run |
|---|---|---|---|---|---|
| sign-off, `make signoff` from a clean checkout | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks | PASS, 31 checks | r24 |
| sign-off, `signoff run --release` | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks | PASS, 31 checks | r24 |
| layouts equal to the first clean run's | equal | equal, every stage | equal | equal | r23, r24 |
| core clock setup, slow corner, `func` | 7.142 ns, slack >= 0 | +0.0732 ns | +0.0732 ns | +0.0378 ns (a reset recovery check) | r24 |
| front-end and APB clock setup | 10 ns and 20 ns | met | met | met | r24 |
| hold, every corner, both modes | slack >= 0 | +0.0244 ns (fast, `func`) | +0.0246 ns | +0.0278 ns | r24 |
| scan shift, 25 MHz (`shift`) | 40 ns | +3.252 ns at slow; 8 chains flush | +2.901 ns; flush | +2.887 ns; flush | r24 |
| port registers' skew to mean arrival | 0.5 ns | 0.175 ns | 0.177 ns | 0.179 ns | r24 |
| `clk_core` insertion and skew, slow | reported | 2.580 ns, 0.607 ns | 2.581 ns, 0.607 ns | 2.586 ns, 0.607 ns | r24 |
| register clock-pin slew at typical | 150 ps | 73.8 ps | 73.8 ps | 73.8 ps | r24 |
| clock slew at tree buffer and gate pins, slow | 230 ps | 172.7 ps (clock report) | 172.7 ps (clock report, by hand) | 172.7 ps (clock report, by hand) | r24 |
| sample input load, slow corner | at most 50 fF | 25.5 fF largest (`fe_q1[9]`), 14.9 fF median (flow extraction) | west and clock inputs at most 33.0 fF (views check) | at most 33.1 fF (views check) | r24 |
| clock input load, slow corner | at most 50 fF | 19.2, 33.0, 20.6 fF (`clk_core`, `clk_fe`, `clk_apb`) | see above | see above | r24 |
| slew, load and fanout limits | none over | none over at any corner | none over | none over | r24 |
| antenna | no net over | none | none | none | r24 |
| throughput per channel | >= 5.36 Msym/s | 7.001 Msym/s | 7.001 Msym/s | 7.001 Msym/s | r24 (bench) |
| logic cells | planned 45,825 (requirement about 31,000; locked ceiling 62,000) | 46,366 | 46,543 | 46,608 | r24 |
| die area | 4,870,000 to 4,880,000 um2 | 4,874,567 um2 (1939.2 x 2513.7 um) | same outline | same outline | r24 |
| starting utilization | 46% | 46.26% (50.81% final) | 50.82% | 50.85% | r24 |
| outline, height to width | 1.3 : 1 | 1.301 (1915.2 x 2491.0 um core) | held | held | r24 |
| PLL keep-out 300 x 300 um | no cells, no routing, free in the abstract | clear | clear | clear | r24 |
| signal layers | Metal2 to Metal5 | held (floorplan check) | held | held | r24 |
| static IR drop per rail | within 3% | 0.111% (1.34 mV, `VDD`) | 0.111% | 0.111% | r24 |
| power, workload at typical | none | 158.96 mW | 158.98 mW | 159.00 mW | r24 |
| DRC, LVS | clean | clean (kit deck, no waiver) | clean | clean | r24 |
| equivalence of netlist and RTL | proven | proven | proven, to the patched RTL | proven, to the patched RTL | r24 |
| coverage, lines and branches | 90% | 98.94%, 97.62% | 98.94%, 97.66% | 98.95%, 97.69% | r24 |
| mutants, all and control draws | caught or listed | 28 of 30, 18 of 20; survivors listed in the test plan | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | r24 |
| cells added by the ECO | at most 150 | n/a | 120 | 119 | r24 |
| cells moved by the ECO | at most 300 | n/a | 0 | 2 | r24 |

The `eco2` column counts against the base layout and the `eco` column against
the `eco2` layout. The `eco` revision's worst setup path is the reset's recovery check at
`u_comb.coefficient_b_i[6]`; why ECO 1 lowered it from the base's figure
was not traced. Compared with
release 1.0 (run r15), setup slack rose from +0.0418 to +0.0732 ns, power fell
from 161.33 to 158.96 mW, and the sample inputs' largest load fell from
0.448 pF to 25.5 fF.

What changed since release 1.0:

* **Flow, repeatable.** The tree stage's closing `optimize_mirroring` gave
  different layouts from equal inputs, following the size of the process's
  environment (run r20), so it is left out of the placement and tree stages.
  The reset exceptions end on register clear pins, so antenna diodes on a
  reset net no longer change what they cover (16,458 endpoints in r16, 16,450
  in r19, 16,444 now on any layout of the base netlist). The repair rounds
  give weak drivers on failing paths a buffer beside them.
* **Sample pins.** The 52 west pins stand in the band between the keep-out
  and the elastic buffer strip (y = 309.12 to 330.54 um), in the interface's
  order, and each west input drives one `sg13g2_buf_4` fixed beside its pin.
  The specification bounds a west or clock input's load at 50 fF (section
  Port loads), and the hand-off view check fails a slow view that breaks it.
* **Clock roots.** Each clock pin drives one `sg13g2_buf_16` root beside it,
  each clock gate one buffer beside its output, and far sinks get a relay.
  The clock report holds every buffer and gate pin of the trees to the
  register pins' slew bound; the worst tree pin fell from 692.3 ps (r16,
  `channel_trunk_4/A`) to 172.7 ps, and `clk_core` insertion from 3.052 to
  2.580 ns.
* **Floorplan check.** The keep-out item reads routed wires shape by shape
  as drawn, where it widened their centre lines by 1 um (commit 17b39af).
* **ID field** (below): the ECO patches set the revision in the ID register.
* The interface is unchanged; the integration notes give the new pin
  positions, port loads, clock figures, drop and antenna figures.

The layout picture is the base revision's, run r23, whose layout r24
repeated.

**Release 1.0** is commit f5883cb. Its figures come from run r15: one
`make signoff` from a clean checkout with an empty build folder, whose stage
inputs are those of commit 87f9a8b, rebuilt both revisions to GDS and signed
them off in 11,263 s (3 h 8 min), and `signoff run --release` then judged each
revision on that build at commit 03cd567, which adds only run records and the
ECO revision's record row. The base revision is signed off: **SIGNOFF PASS**,
in the `make signoff` run (29 passed) and with `--release` (30 passed, the
locked limits and the record compared). ECO 2 alone (revision `eco2`) is
signed off: **SIGNOFF PASS** in both runs. The ECO revision (`eco`, ECO 2 and
ECO 1) passed every check of the `make signoff` run but the record, since its
record row was committed after the clone's commit, and is signed off with
`--release`: **SIGNOFF PASS** (31 passed, its record compared).

| target | specification | base | eco2 | eco | run |
|---|---|---|---|---|---|
| sign-off, `make signoff` from a clean checkout | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | FAIL on record only, 29 passed | r15 |
| sign-off, `signoff run --release` | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks | PASS, 31 checks | r15 |
| core clock setup, slow corner, `func` | 7.142 ns, slack >= 0 | +0.0418 ns | +0.0418 ns | +0.0418 ns | r15 |
| front-end and APB clock setup | 10 ns and 20 ns | met | met | met | r15 |
| hold, every corner, both modes | slack >= 0 | +0.0162 ns (fast, `func`) | +0.0162 ns | +0.0128 ns | r15 |
| scan shift, 25 MHz (`shift`) | 40 ns | +2.681 ns at slow; 8 chains flush | +2.465 ns; flush | +2.467 ns; flush | r15 |
| port registers' skew to mean arrival | 0.5 ns | 0.197 ns | 0.197 ns | 0.200 ns | r15 |
| register clock-pin slew at typical | 150 ps | 84.2 ps | 84.2 ps | 84.2 ps | r15 |
| slew, load and fanout limits | none over | none over at any corner | none over | none over | r15 |
| antenna | no net over | none | none | none | r15 |
| throughput per channel | >= 5.36 Msym/s | 7.001 Msym/s | 7.001 Msym/s | 7.001 Msym/s | r15 (bench) |
| logic cells | planned 45,825 (requirement about 31,000; locked ceiling 62,000) | 46,366 | 46,537 | 46,483 | r15 |
| die area | 4,870,000 to 4,880,000 um2 | 4,874,567 um2 (1939.2 x 2513.7 um) | same outline | same outline | r15 |
| starting utilization | 46% | 46.26% (51.11% after the tree and repair) | 51.13% | 51.15% | r15 |
| outline, height to width | 1.3 : 1 | 1.301 (1915.2 x 2491.0 um core) | held | held | r15 |
| PLL keep-out 300 x 300 um | no cells, no routing, free in the abstract | clear | clear | clear | r15 |
| signal layers | Metal2 to Metal5 | held | held | held | r15 |
| static IR drop per rail | within 3% | 0.191% (2.29 mV), fed where the chip's TopMetal2 straps cross the pins | 0.191% | 0.191% | r15 |
| power, workload at typical | none | 161.33 mW | 161.36 mW | 161.37 mW | r15 |
| DRC, LVS | clean | clean (kit deck, no waiver) | clean | clean | r15 |
| equivalence of netlist and RTL | proven | proven | proven, to the patched RTL | proven, to the patched RTL | r15 |
| coverage | 90% of lines and branches | 98.9%, 97.6% | 98.9%, 97.7% | 98.9%, 97.7% | r15 |
| mutants | caught or listed | 28 of 30 (93.3%); survivors listed in the test plan | 93.3% | 93.3% | r15 |
| cells added by the ECO | at most 150 | n/a | 94 | 72 | r15 |
| cells moved by the ECO | at most 300 | n/a | 0 | 0 | r15 |

The `eco2` column counts against the base layout and the `eco` column against
the `eco2` layout, as each ECO's sign-off configuration freezes its start.
Revision `eco2` carries ECO 2, the sticky subtraction bits; revision `eco`
carries ECO 2 and, on top of it, ECO 1, the impulse freeze. Both are scripts
on the base revision's routed database (`make eco2`, `make eco`), with their
RTL and bench changes as patches in eco/; the integration notes, section
Revisions, say how the revisions differ.

**After release 1.0**, commit 9457cab gave the ID register a revision field:
bits 15:8 read 1 in the base revision (its frozen RTL unchanged), 2 in
`eco2` and 3 in `eco`, so that firmware can tell the revisions apart. Only
the ECO patches changed. Run r18 rebuilt both ECO revisions with them on
run r16's base layout and signed both off (runs/r18). At commit 9982e9c,
`signoff run --release` passed all three revisions on those layouts (30, 31
and 31 checks, lock and record compared):

| target | specification | eco2 | eco | run |
|---|---|---|---|---|
| sign-off, whole run, lock and record compared | SIGNOFF PASS | PASS, 31 checks | PASS, 31 checks | r18 |
| core clock setup, slow corner, `func` | slack >= 0 | +0.0123 ns | +0.0123 ns | r18 |
| hold, every corner, both modes | slack >= 0 | +0.0162 ns | +0.0162 ns | r18 |
| cells added by the ECO | at most 150 | 121 | 118 | r18 |
| cells moved by the ECO | at most 300 | 0 | 0 | r18 |
| coverage, lines and branches | 90% | 98.94%, 97.66% | 98.95%, 97.69% | r18 |
| mutants, all and control draws | caught or listed | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 | r18 |
| ID register | revision in bits 15:8 | 0xDA5E_0204 | 0xDA5E_0304 | r18 (bench) |

Each ECO now carries the whole fan-in cone of the changed read-data bits,
so the cells added rose from 94 and 72 (r15) to 121 and 118.

## Status

Closed: specification, interface and integration notes, the reference model,
the RTL with the data-bank relay (commit 87cb9c2), the self-checking bench
(17 runs; survivors of the mutant draw listed in the test plan), constraints
by mode, the flow from synthesis to GDS with lane anchors, west input buffers
and clock root buffers beside their pins, four repair rounds on correlated
parasitics, both functional ECOs as scripted stages with their own sign-off
configurations, the sign-off of all three revisions (release 1.1, run r24,
two clean `make signoff` runs giving the same layouts), their hand-off views
(the abstract with antenna areas on every signal pin) with the abstract and
timing view checks, and the project's own scripts (scan flush of each
revision's netlist, four-state reset check, clock report on the extracted
wires of each corner, floorplan and abstract check, placement gate), which
passed in run r24. signoff/pending is empty.

Open, and known weaknesses:

* release 1.0's layouts (r15) cannot be rebuilt exactly: the tree stage's
  mirroring step followed the process's memory layout (run r20), which is why
  runs r16 and r19 differ (their base revisions failed only the record, by 8
  excepted endpoints, runs/r19), and the repair rounds then sorted pins by
  memory address (runs/r15). Both are fixed since (commits dae2615 and
  "Repair and ECO fanout split: pins and nets sorted by name"); release 1.0
  keeps its pins and its layouts;
* the GDS of two builds differs in the dates of its library and structure
  headers and the written SDC in the date of its first comment, so those
  files are compared record by record and line by line; every other output
  is compared byte for byte (runs/r24);
* `make signoff` runs the clock report on the base revision's final layout
  only; run by hand on r24's ECO layouts, it passed on both (worst tree pin
  172.7 ps at the slow corner);
* the `eco` revision's worst setup path (+0.0378 ns) is the reset's
  recovery check at `u_comb.coefficient_b_i[6]`, against +0.0732 ns in the
  base and `eco2`; why ECO 1 lowered it was not traced;
* mutant survivors 8, 24, 96 and 107 stay listed in the test plan. Mutant
  113 of the ECO revisions' release draw (the DFE step taken at every core
  edge) is caught by the regs run's step check since commit 63f33a1, in the
  release draws at commit 2f67e84 and on copies with the change planted by
  hand. The ENABLE and STEP timing checks meet only the
  early case of the synchronizer in RTL simulation, so they cannot see a
  change that acts one edge late;
* the ECO stage's equivalence comparison of the patched cones stops at 20
  rounds, close to what the ECO revision needs; the global routes stored with
  a routed database do not reach every pin (RSZ-0074), so the ECO stages
  repair setup without new buffers; the fourth repair round's setup pass
  stopped on GRT-0703 and is skipped (runs/r14);
* the floorplan check reads routed wires shape by shape since commit
  17b39af; it had widened each segment's centre line by 1 um, and so failed
  r23's final layout on two wires whose metal stands 0.62 and 0.38 um outside
  the keep-out. The router keeps only its spacing rule from the keep-out's
  obstructions;
* run r17 had a connected wire that the extraction read as open (where
  five shapes meet) and a Metal2 notch that the detailed router drew at a
  stacked via and did not report, and only sign-off found them (runs/r17).
  Since commit "Extraction check", every stage that reads an extraction
  stops on a driver that reaches only part of its loads (it stops on r17's
  layout and passes on r16's and r18's); the flow still has no Metal2 or
  Metal3 space check of its own before sign-off;
* mutant 93 of the `eco2` draw in r18's whole run (the APB end's stall term
  inverted) survived; a probe shows that no bench run reaches the state in
  which it acts, and the release run then proved it equivalent (test plan).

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
| `make ci` | model self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its gate, `signoff run --early` on the placed database and the floorplan check (421 s for `bash .ci/run` in a fresh clone of commit ba1ace2 with an empty HOME; 548 s at commit 5a30ecd, pinned to seven cores beside another run) |
| `make place`, `cts`, `route`, `repair` to `repair4`, `finish` | the flow into build/flow (or `FLOW=...`), one checkpoint a stage, each redone when its inputs' content changes |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF per corner and a standalone SDC per mode into build/handoff/base; `VARIANT=eco` or `eco2` takes an ECO's final layout from build/eco or build/eco2 |
| `make signoff` | both revisions: every stage to GDS, the whole `signoff` run, the hand-off views and the project's own checks on the base, the ECO stages meanwhile, then each ECO revision's whole `signoff` run, scan flush, hand-off views and floorplan check of its final layout, which also holds the Metal5 grid and the memories to the start layout |
| `make eco2`, `make eco` | the ECO revisions on the closed database: eco/eco2.patch into build/eco2, then eco/eco1.patch on top into build/eco, each with the finish stage's outputs and eco_report.txt |
| `make signoff-eco2`, `signoff-eco` | `signoff run signoff/damson_eq.toml -D variant=eco2 -D design=build/eco2/design.json`, and the same for eco |
| `make check-scan`, `check-x`, `check-clocks`, `check_floorplan` | scan flush through every chain, four-state reset check, clock report, floorplan and scan targets |

`build/` is a link to a cache folder outside the checkout and is not committed. A whole
`make signoff` of both revisions from an empty build folder took 11,263 s
in run r15, 9,949 s in run r16 and 11,173 s in run r24 (timed end to end,
eight flow threads, sign-off on eight and then twice seven cores).

## Documents

doc/specification.rst (the plan), doc/interface.rst (ports and registers),
doc/integration.rst (floorplan, clocking and hand-off), doc/design_review.rst
and doc/test_plan.rst. runs/runs.rst is the table of runs, with a record of
each run that decided something beside it.
