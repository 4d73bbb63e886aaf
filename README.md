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
| 1.0 | f5883cb | r15 (`make signoff`), `signoff run --release` at 03cd567 | signed off (runs/r15) |
| 1.1 | 5a30ecd | r23 and r24 (two clean `make signoff` runs, the same layouts), `signoff run --release` on r24's build | signed off (runs/r24) |
| 1.2 | 4b07f9f (layouts; later commits change documents only) | r27 (`make signoff` from a clean clone, in three parts on one build, runs/r27) | signed off: SIGNOFF PASS on base, `eco2` and `eco` (runs/r27) |
| 1.3 | 014428b (layouts as at f8ff871; later commits change documents only) | r31 (`make signoff` of 014428b from a clean clone with an empty build folder, uninterrupted; its layouts equal r29's) | signed off: SIGNOFF PASS on base, `eco2` and `eco` (runs/r31) |

**Release 1.3** holds the per-word first-tap loads of the combiner (design
review R3-7) with the `check-window` own simulation, and a core that takes
the fixed die less margins of 16 sites and 2 rows, so that the grown netlist
starts at 46.18%. Its layouts come from run r31 (runs/r31): one
uninterrupted `make signoff` of commit 014428b in a fresh clone with an empty
build folder, on an AMD EPYC host with 15 cores, which gave **SIGNOFF PASS**
on the base revision (30 checks), `eco2` (31) and `eco` (31), with every own
check of the three revisions passing. The final databases of all three
revisions are byte for byte those of run r29 (runs/r29), which had laid the
same RTL and flow out in two parts; the table below gives run r31's figures.

**Release 1.2** (4b07f9f, run r27) holds the repaired RTL of design review
R3-2 to R3-6 and R3-8 on the earlier core; its figures are in runs/r27.

| target | specification | base | eco2 | eco | run |
|---|---|---|---|---|---|
| sign-off, whole `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | r31 |
| core clock setup, slow corner, `func` | 7.142 ns, slack >= 0 | +0.1076 ns | +0.1074 ns | +0.1072 ns | r31 |
| front-end and APB clock setup | 10 ns and 20 ns | met | met | met | r31 |
| hold, every corner, both modes | slack >= 0 | +0.0217 ns (fast) | +0.0217 ns | +0.0217 ns | r31 |
| scan shift, 25 MHz (`shift`) | 40 ns | +3.929 ns at slow; 8 chains flush | +3.841 ns; flush | +3.807 ns; flush | r31 |
| port registers' skew to mean arrival | 0.5 ns | 0.248 ns | 0.248 ns | 0.247 ns | r31 |
| `clk_core` insertion and skew, slow | reported | 2.731 ns, 0.936 ns | 2.732 ns, 0.936 ns | 2.733 ns, 0.933 ns | r31 |
| register clock-pin slew at typical | 150 ps | 66.6 ps | 66.6 ps | 66.6 ps | r31 |
| clock slew at tree buffer and gate pins, slow | 230 ps | 186.0 ps (clock report) | not run on the ECO layouts | not run | r31 |
| slew, load and fanout limits | none over | none over at any corner | none over | none over | r31 |
| antenna | no net over | none | none | none | r31 |
| throughput per channel | >= 5.36 Msym/s at every offered size | 7.001 Msym/s (bench, LANES = 4); 5.385 and 7.001 Msym/s at LANES = 3 and 4 with no drop at the line rate (`check-rate`) | 7.001 Msym/s | 7.001 Msym/s | r31 |
| logic cells | planned 45,825 (requirement about 31,000; locked ceiling 62,000) | 46,936 | 46,859 | 47,286 | r31 |
| die area | 4,870,000 to 4,880,000 um2 | 4,874,567 um2 (1939.2 x 2513.7 um) | same outline | same outline | r31 |
| starting utilization | 46% | 46.18% (50.93% final) | 50.94% final | 50.97% final | r31 |
| outline, height to width | 1.3 : 1 | 1.299 (1923.84 x 2498.58 um core) | held | held | r31 |
| PLL keep-out 300 x 300 um | no cells, no routing, free in the abstract | clear | clear | clear | r31 |
| power grid and memories of an ECO revision | as in its start layout | n/a | TopMetal1 unchanged (`frozen`); Metal5 supply shapes and memories held (floorplan check) | TopMetal1 unchanged; Metal5 supply shapes and memories held (floorplan check) | r31 |
| static IR drop per rail | within 3% | 0.147% (1.76 mV, `VDD`) | 0.147% | 0.147% | r31 |
| power, workload at typical | none | 159.96 mW | 159.98 mW | 160.00 mW | r31 |
| DRC, LVS | clean | clean (kit deck, no waiver) | clean | clean | r31 |
| equivalence of netlist and RTL | proven | proven | proven, to the patched RTL | proven, to the patched RTL | r31 |
| coverage, lines and branches | 90% | 99.31%, 98.14% | 99.32%, 98.17% | 99.32%, 98.19% | r31 |
| mutants, all and control draws | caught or listed | 30 of 30, 18 of 20 | 30 of 30, 17 of 20 | 30 of 30, 18 of 20 | r31 |
| cells added by the ECO | at most 150 | n/a | 122 | 128 | r31 |
| cells moved by the ECO | at most 300 | n/a | 0 | 2 | r31 |

The `eco2` column counts against the base layout and the `eco` column against
the `eco2` layout, as each ECO's sign-off configuration freezes its start.
Revision `eco2` carries ECO 2, the sticky subtraction bits; revision `eco`
carries ECO 2 and, on top of it, ECO 1, the impulse freeze. Both are scripts
on the base revision's routed database (`make eco2`, `make eco`), with their
RTL and bench changes as patches in eco/; the integration notes, section
Revisions, say how the revisions differ. The ID register's bits 15:8 read 1
in the base revision, 2 in `eco2` and 3 in `eco`.

What changed since release 1.2:

* **First-tap loads** (design review R3-7). Each of the combiner's four
  first-tap words takes the window data on its own window write and its
  update otherwise, so a window read, or a write of another word, in the
  cycle of a first-tap update leaves the update in place. With `LANES` = 3
  the window slot at the end of the interval after a pass is that pass's
  predictor update cycle. `make check-window` times window accesses across
  a pass at `LANES` = 3 and 4.
* **Core margins**. The die stays at 1,939.2 x 2,513.7 um; the core takes it
  less margins of 16 sites and 2 rows (1,923.84 x 2,498.58 um), since the
  per-word loads took the netlist to 46.53% of the earlier core. The
  TopMetal1 supply straps moved 4.32 um west with the core (integration
  notes, Power grid), and the IR check's feed points with them.

What changed from release 1.1 to release 1.2:

* **First-tap window writes** (design review R3-4). A first-tap word that the
  window wrote after its channel's pass read it for the products skips that
  pass's update, so the pass before a window write writes back first and the
  written word stays. The window run sweeps such writes across a pass.
* **Lane counts** (R3-5). `LANES` = 5 stops elaboration, since it ran each
  channel at 5.19 Msym/s; the specification offers 3 and 4, and
  `make check-rate` runs each offered size with both channels at the line
  rate.
* **One ALPHA per detect update** (R3-6), taken at cycle 19 and held for the
  update; `make check-alpha` checks every update against the formula.
* **Reset assertion** (R3-3, R3-2). A reset of another domain asserts at the
  first edge of the receiving clock, so registers that it does not clear see
  its cleared values at one edge. Words that cross under a handshake are held
  through the sending domain's own reset, and the core reads the request
  words held at the APB end. `clk_apb` must now run while `rst_core_n` or
  `rst_fe_n` is asserted. `make check-reset-race` delays one clear net in each
  of six races.
* **Sample memory write address** (R3-8). Each buffer's memory takes its
  write address from a copy of the write pointer without a reset, so a write
  at the edge where `rst_fe_n` asserts lands in the slot that the pointer
  named and never on a stored pair (reset race case f).
* **ECO patches** rebased on the repaired RTL; ECO 2's STATUS clear bits are
  held with the request words.
* **ECO sign-off** freezes the TopMetal1 grid (`[frozen] layers`), and the
  floorplan check compares each ECO revision's Metal5 supply shapes and its
  memories' places and orientations with the start layout.
* **Flow**: the last repair round places no buffer weaker than
  `sg13g2_buf_4` in its slew and load repair (runs/r25). A hold stage after
  the rounds (`make hold`) gives each endpoint that they leave under +0.01 ns
  of hold on their last extraction a cell of its own, and the ECO stages run
  their hold repair only where the ECO region needs it (runs/r27).
* **Documents**: the interface's ENABLE, ALPHA and gain timing, the
  `rst_apb_n` row, the clock-stop clause, request meeting and wait-state
  bounds, and the specification's Resets section follow the RTL.

The layout picture is the base revision's, run r31 (the same layout as run
r29). No script or patch of an earlier ECO or metal change is left over: both
ECO patches in eco/ serve the new layouts, rebased on the repaired RTL.

Releases 1.0 and 1.1 keep their RTL and layouts at their commits; their
figures are in runs/r15 and runs/r24 and in the table of runs.

## Status

Closed: specification, interface and integration notes, the reference model,
the RTL with the repairs of design review R3-2 to R3-8, the self-checking
bench (17 runs; survivors of the mutant draw listed in the test plan),
constraints by mode, the flow from synthesis to GDS with lane anchors, west
input buffers and clock root buffers beside their pins, four repair rounds on
correlated parasitics and a hold stage, both functional ECOs as scripted
stages with their own sign-off configurations, the layouts of all three
revisions (run r31), all three with SIGNOFF PASS in one uninterrupted
`make signoff`, their hand-off views with the abstract and timing view checks, and the project's own scripts (scan flush of
each revision's netlist, four-state reset check, line rate of each offered
lane count, one ALPHA per detect update, first-tap updates beside window
accesses, reset races, clock report,
floorplan and abstract check with the ECO revisions' grid and memories held
to their start, placement gate). signoff/pending is empty: no check is
known to fail at this commit.

Open, and known weaknesses:

* the memory clock pins of `clk_core` reach 295.7 ps of slew at the slow
  corner in runs r29 and r31 (126.1 ps in run r27), within Liberty's limit; the
  project's 230 ps bound holds register, buffer and gate pins only, and the
  cause was not analysed;
* the hold stage judges its cells on estimates (+0.05 ns) and finds misses
  under +0.01 ns only; it mended the one miss of r27 (+0.021 ns once
  extracted). Why each repair round's `repair_timing -hold` read that miss
  as met was not analysed;
* `clk_apb` must run while `rst_core_n` or `rst_fe_n` is asserted, since a
  reset of another domain now acts at an edge of the receiving clock; with
  `clk_apb` stopped the core could repeat the last core-register access
  after a core reset (interface, APB transfers);
* a foreign reset's output stage samples its first stage's asynchronous
  assertion, so it can go metastable at the first receiving edge and then
  drives reset pins directly, with about one receiving period to resolve;
  and a held word can load a half-cleared value at the edge at which its own
  side's reset asserts (design review R3-3, argued, not simulated); a write
  to the sample memory at the edge where `rst_fe_n` asserts can take a
  half-cleared sample or enable into its own slot, which holds no stored
  word (the memory's behaviour under a setup miss of its enable is not
  given by its model);
* the reset race simulation cannot split the bits of one register, and on
  the repaired RTL each sweep meets one outcome only; the first-tap sweep
  accepts W or W plus one update for writes that may take the slot before the
  pass's product read, and checks the update only by its granule and range;
  the line-rate check reads the offered sizes from one sentence of the
  specification and checks refusal only for the size above them; the ALPHA
  check reads internal names and runs channel 0 only; the window-update check
  reads internal names, compares only the first-tap words read back after
  the pass, and checks neither the data of its timed reads nor a write to
  channel 0's own first tap at its update edge;
* mutant survivors 93, 96 and 107 stay listed in the test plan (96 is set
  aside by rule in some draws, as in run r31's base and `eco` draws, and
  survived in r27's, r29's and r31's `eco2` draw). Mutant 25 is caught only with `test_mode` at 1 (test
  plan). The ENABLE and STEP timing checks meet only the early case of the
  synchronizer in RTL simulation;
* `make signoff` runs the clock report on the base revision's final layout
  only;
* the GDS of two builds differs in the dates of its headers and the written
  SDC in the date of its first comment (runs/r24);
* the ECO stage's equivalence comparison of the patched cones stops at 20
  rounds; the global routes stored with a routed database do not reach every
  pin (RSZ-0074), so the ECO stages repair setup without new buffers
  (runs/r14); why round 3 of r25 and r26 left a weak-driver buffer with a
  fanout over the limit was not analysed; the ECO stages' hold repair at
  0.03 ns stopped in OpenROAD's insert_buffer (RSZ-3009) on r27's layout,
  and now runs at 0.02 ns only when the region needs it;
* the flow has no Metal2 or Metal3 space check of its own before sign-off
  (runs/r17).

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
| `make ci` | model self-check, `signoff run --only lock,design,bench,coverage,mutants`, the own simulations of the line rate, ALPHA, first-tap updates beside window accesses and reset races, the flow through placement with its gate, `signoff run --early` on the placed database and the floorplan check (590 s for `bash .ci/run` in a fresh clone of commit 846b8b7 with an empty HOME, confined to four cores) |
| `make place`, `cts`, `route`, `repair` to `repair4`, `hold`, `finish` | the flow into build/flow (or `FLOW=...`), one checkpoint a stage, each redone when its inputs' content changes; `hold` gives each hold miss that the repair rounds leave on their last extraction a cell of its own |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF per corner and a standalone SDC per mode into build/handoff/base; `VARIANT=eco` or `eco2` takes an ECO's final layout from build/eco or build/eco2 |
| `make signoff` | both revisions: every stage to GDS, the whole `signoff` run, the hand-off views and the project's own checks on the base, the ECO stages meanwhile, then each ECO revision's whole `signoff` run, scan flush, hand-off views and floorplan check of its final layout, which also holds the Metal5 grid and the memories to the start layout |
| `make eco2`, `make eco` | the ECO revisions on the closed database: eco/eco2.patch into build/eco2, then eco/eco1.patch on top into build/eco, each with the finish stage's outputs and eco_report.txt |
| `make signoff-eco2`, `signoff-eco` | `signoff run signoff/damson_eq.toml -D variant=eco2 -D design=build/eco2/design.json`, and the same for eco |
| `make check-scan`, `check-x`, `check-clocks`, `check_floorplan` | scan flush through every chain, four-state reset check, clock report, floorplan and scan targets |
| `make check-rate`, `check-alpha`, `check-window`, `check-reset-race` | line rate of each offered lane count with the next size refused, one ALPHA per detect update, window accesses around channel 0's first-tap updates at `LANES` = 3 and 4, six reset races with one clear net late |

`build/` is a link to a cache folder outside the checkout and is not committed. A whole
`make signoff` of both revisions from an empty build folder took 11,263 s
in run r15, 9,949 s in run r16, 11,173 s in run r24 and 13,713 s in run r26, with other runs beside it, and
12,323 s in run r31 with nothing beside it (timed end to end, eight flow
threads, sign-off on eight and then twice seven cores). Run r27
ran in three parts (runs/r27), and run r29 was stopped before its ECO
revisions' sign-off runs (runs/r29).

## Documents

doc/specification.rst (the plan), doc/interface.rst (ports and registers),
doc/integration.rst (floorplan, clocking and hand-off), doc/design_review.rst
and doc/test_plan.rst. runs/runs.rst is the table of runs, with a record of
each run that decided something beside it.
