# Uele-DNR

Uele-DNR is the grain reducer of a 4K broadcast restoration processor. It takes the
current frame and the motion-aligned previous output as two 12-bit streams of
vertical stripes, analyses the current frame with a three-level dual-tree complex
wavelet, shrinks the level-1 detail against a grain profile, and rebuilds the
stripe at one sample per cycle of a 1.188 GHz pixel clock. It also carries the
chip's 512-bit read-return bus from east to west in three cycles. The block is
placed flat in ASAP7 with twelve SRAM macros.

![Routed design](runs/layout.png)

The picture shows the M2 to M7 shapes of the routed GDS of the RTL of commit
77142e7, with the macro rows north and south, drawn by `flow/gds_picture.py` (run
045, run record "Row fetch at 112 samples wide").

## Targets and results

Figures are from the runs named, on the commit given. A dash means the check has
not run yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function against the model | every bench run bit-exact | all 12 sign-off runs pass (16 of 16 bench items), with the assertions too (`make bench-assert`), and the 11 runs of `make bench-extra` | bench, `make bench-assert` and `make bench-extra`, Row fetch at 112 samples wide, 77142e7 |
| Throughput, `line_cycles` | at most 4,400 | 4,363 (five 512 x 16 stripes) | bench (`signoff run --only lock,design,bench`), Row fetch at 112 samples wide, 77142e7 |
| Throughput of taller stripes | at most 4,400 cycles per 4,350 samples | pass, 4,361.0 at five stripes of 512 x 64 | rate run (`make bench-rate`), Row fetch at 112 samples wide, 77142e7 |
| Throughput at every legal width, luma and chroma | at most 4,400 cycles per 4,350 samples | pass in all 117 case sets (every legal width at 16 and 32 rows in luma and in chroma, and chroma 512 x 64), each at 20 starts over at least 100,000 samples, every sample bit-exact; worst chroma 496 x 16 at 4,378.9, worst luma 64 x 16 at 4,372.9, the sets 112 wide at most 4,370.8 | `make bench-rate-starts`, Row fetch at 112 samples wide, 77142e7 |
| Bus latency, `bus_latency_cycles` | 3, every bit | 3 on every bit | CI run, cb615ca |
| Coverage | 90% of lines and branches | 99.75% of lines and 99.41% of branches, pass | `make coverage-mutants`, Row fetch at 112 samples wide, 77142e7 |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% of all and 90% in control logic, pass; survivors 14, 15, 30, 93 and 106 | `make coverage-mutants`, Row fetch at 112 samples wide, 77142e7 |
| BIST on every macro | all pass in simulation | all 12 pass on RTL, on the synthesized netlist and on the final routed netlist of the mended RTL, from three random starts and from all ones | gatesim, run 040, Layout of the mended RTL, sign-off in a checkout of f311441 |
| Stripes of illegal height | keep their framing | pass (20 and 12 rows, then a legal stripe) | odd_height run, 9066586 |
| Stripe heights up to 4,088 rows, and taller stripes | bit-exact up to 4,088; taller keep their framing with `STATUS[0]` | pass, 64 x 4,088 bit-exact, 64 x 4,096 and 64 x 4,104 keep their framing, each followed by a legal stripe bit-exact | `tall_stripe` run, RTL repairs after the freeze, faaad8e |
| Chroma at every legal width | bit-exact | pass, 30 stripes, 96 x 16, 416 x 16, 416 x 32 and every other width at 16 rows | `chroma_widths` run, RTL repairs after the freeze, faaad8e |
| Chroma with pausing links | bit-exact | pass, 224 x 40 with `cur_valid` in a random half of the cycles or every other cycle, `ref_valid` or `pix_ready` in half, pauses at 96, 288 and 512 wide, and 512 x 16 and 128 x 24 in turn at full rate; each run stopped at the level-3 hold's assertion on the RTL of 358f1ae | the five `chroma_paced` runs and `chroma_width_change` in `make bench-extra`, 44bbc56 and 77142e7 |
| Pixel reset of any length | later stripes bit-exact | pass, pulses of 0.31, 2.01 and 4.55 ns; every pipeline known after 28 of the 32 edges that the synchronizer gives | `reset_short` run and `make reset-flush`, RTL repairs after the freeze, faaad8e |
| No transfer once a reset pin has fallen | none on `cur`, `ref`, `pix` | pass, a monitor in every run, and eight resets at phases 0.03 to 0.73 ns after an edge | `reset_phase` run, RTL repairs after the freeze, faaad8e |
| Ring reset with 0.3 ns of skew on one flop | one access | pass, `STATUS` written once | `make ring-skew`, RTL repairs after the freeze, faaad8e |
| Row counts across stripes | input waits at most 512 cycles, bit-exact past current row 16,384 | pass, longest input wait 12 cycles, 1,155,452 cycles; on the RTL of 48355bc the input waited over 512 cycles at current row 8,196 | wrap run (`make bench-wrap`), Counter wrap and Row fetch at 112 samples wide, 77142e7 |
| Size | about 50,000 cells (sign-off allows 150,000) | 197,794 cells by the size check on the flat synthesis of the RTL of 77142e7, buffers and ties aside, open | `signoff run --only size`, run 045, Row fetch at 112 samples wide, 77142e7 |
| `GRAIN_BINS` | 16 to 64, nearest 50,000 cells | 16 | First synthesis, 23da30d |
| Outline | about 1.4:1 at 52% | core 395.226 x 280.800 um (1.41) at 52%, die 399.546 x 285.120 um (113,919 um2) | run 045, Row fetch at 112 samples wide, 77142e7 |
| Placed setup at SS, 842 ps | worst slack -42 ps or better | pass, -21.3 ps after the resizer stage, -229.2 ps before it; -56.6 ps setup and -36.6 ps hold after the clock tree stage | run 045, Row fetch at 112 samples wide, 77142e7 |
| SLVT share | at most 32% of cells | 0.4% at placement (1,234 of 279,576 cells) | `scripts/check_floorplan.py`, run 045, Row fetch at 112 samples wide, 77142e7 |
| Four-state reset check | no control output unknown after reset | pass on the synthesized netlist; fails as it must with the ring reset synchronizer cut | CI run, cb615ca |
| Scan shift through all 32 chains | pattern at every `scan_out` | pass on the final routed netlist, chain 0 with 241 `clk_ring` flops and chains 1 to 31 with 1,711 to 1,715; fails on chain 7 alone with chain 7 cut (48355bc) | `make scan-shift SCAN_NETLIST=build/uele_dnr/6_final.v`, run 045, Row fetch at 112 samples wide, 77142e7 |
| Clock tree at SS | balanced tree | `clk_pix` registers 552.3 to 649.2 ps (96.9 ps), port registers 561.0 to 606.8 ps, largest clock pin slew 59.5 ps in the estimate; setup -56.6 ps and hold -36.6 ps after the stage's repair | `scripts/clock_report.tcl`, run 045, Row fetch at 112 samples wide, 77142e7 |
| Clock slew, extracted | 60 ps | pass on the ECO round's layout of 414a197, 51.1 ps at TT at `u_store.current_rotate_replica[0]_reg/CLK`, and port skew 35.7 ps at SS against 42.1 ps, the clocks check passing every item but its stale pending row; before the round 142.7 ps at TT, 36 of 48,421 clock pins over; not run on the layout of run 036 | Full run of the frozen RTL with clock net split, e2efd3c; Whole sign-off run of the layout of 414a197, 0a16c5d |
| Global route | no overflow | pass, no overflow in the first route, setup -54.3 ps (TNS -4.43 ns) and hold -70.2 ps with its parasitics, before repair | run 045, Row fetch at 112 samples wide, 77142e7 |
| Repair at global route | no overflow after repair | no overflow; setup -3.8 ps (TNS -16.0 ps) at the bus inputs of `u_bus_pipe` and hold +9.6 ps with global-route parasitics, 337,082 instances | run 045, Row fetch at 112 samples wide, 77142e7 |
| Detailed route | no violation | 0 router violations after 17 iterations, 1 hour 19 minutes at 14 threads at a peak of 31.8 GB, 2,382,905 um of wire, GDS of 474 MB | run 045, Row fetch at 112 samples wide, 77142e7 |
| Setup and hold, all modes, SS and FF, extracted | no negative slack | open; first route of the mended RTL without the ECO round, sign-off: 52 of 63 items; setup -51.9 ps at SS in func and bist (429 of 106,323 endpoints, 9.25 ns in all) from `u_sram_delay_4`'s read data to `u_store.u_current_buffers`, met at TT and FF; hold -9.1 ps at SS (1 endpoint), -2.7 ps at TT (2) and -23.2 ps at FF (29) in every mode | run 040, Layout of the mended RTL, sign-off in a checkout of f311441 |
| Slew and capacitance, extracted | Liberty's limits | open; first route of the mended RTL without the ECO round, sign-off: 10 of 19 items; 210 pins over the slew limit at SS, 84 at TT and 88 at FF in every mode, the worst 0.419 ns at `u_engine.cd_push_values[50]_reg/D`; no pin over the capacitance limit | run 040, Layout of the mended RTL, sign-off in a checkout of f311441 |
| Static IR drop at peak workload | 2.4% per rail | fail, listed in `signoff/pending`; over the workload's full-rate window from 12,699.5 to 40,316.2 ns, 2.56% (17.9 mV) on VDD and 2.48% (17.4 mV) on VSS with 16 um bump pads, worst at `clkbuf_leaf_87_clk_pix_root`, at a row end beside a macro; the single-feed bound has not run on this layout. The grid of 2d024b9 adds M5 pairs at such row ends: with it rebuilt on a copy of run 040's database, the IR script of that sign-off run gave an estimate of 1.96% on VDD and 1.54% on VSS, which is not a sign-off figure | run 040, Layout of the mended RTL, sign-off in a checkout of f311441; estimate in Level-3 hold, narrow chroma rate and row end straps |
| Power at peak workload | reported | the power check passes (4 of 4 items) over the full-rate window from 12,699.5 to 40,316.2 ns; its per-instance table sums the cells to 179.7 mW at TT (112.3 mW internal, 67.1 mW switching, 0.36 mW leakage), the macros apart | power check, run 040, Layout of the mended RTL, sign-off in a checkout of f311441 |
| DRC, LVS, antennas, routing | clean | DRC pass, 3 of 3 items on 232 of the die's 1,160 windows, 194,596 markers in 17 rules that stock blocks break too and that the command does not judge; LVS pass, 7 of 7 items; the kit has no antenna rules; routing: see the run record | run 040, Layout of the mended RTL, sign-off in a checkout of f311441 |
| Gate-level bench | every run on the synthesized and final netlists | pass, 24 of 24 items, every run from three random starts and from all ones | run 040, Layout of the mended RTL, sign-off in a checkout of f311441 |

## Tests

The test command is `make ci`. `.ci/run` installs what it needs and runs it. It
lints the RTL, runs the model's checks, runs the sign-off command's `lock`,
`design`, `bench`, `coverage` and `mutants` checks, takes the design through
synthesis, floorplan, power grid and placement with electrical repair, runs the
sign-off command's early checks on the placed database, holds the placed design to
the floorplan targets with `scripts/check_floorplan.py`, and runs the four-state
reset check. `make reset-flush` counts, in a three-valued simulation of the
elaborated design, the edges of pixel reset that the pipelines without reset need to
clear (28) against the 32 that the reset synchronizer gives, and `make ring-skew`
runs a bench of the ring node in which one flop takes the ring reset 0.3 ns late; CI
runs both. Each of the project's own checks also runs once on a bad input that it
must reject. `make bench-wrap` runs the bench's `wrap` run, which sends 16,544 rows
in about 32 s of simulation, more than the sign-off bench allows beside its twelve
runs, and CI runs it too. `make bench-extra`
runs the `tall_stripe`, `chroma_widths`, `reset_short` and `reset_phase` runs and
six chroma runs in which a link pauses or the width changes
(`chroma_paced_current`, `_alternate`, `_reference`, `_output`, `_widths` and
`chroma_width_change`), and the `mode_change` run, in which chroma, luma and chroma
stripes follow each other without a gap. `make bench-assert` runs the twelve sign-off runs
again. These use one build of the bench that also
checks that no z2 row of the coarse engine
overwrites a slot group still to be read, and CI runs them all. `.ci/run` runs
`make -j3`, so that the bench and the mutants run beside the flow. A run of
`.ci/run` on a clean clone of commit 5815a00 with an empty `HOME` passed in 49
minutes beside the clock tree stage of run 045. The aim of 20 minutes is missed.
The mutants check takes 14 minutes, and synthesis and placement of 198,000 cells
take most of the rest.

The bench's `rate` run holds the block to the specification's line of 4,400 cycles
per 4,350 samples. It sends the stripes of one case set again and again, with new
stripe numbers, in batches that each hold at least 100,000 samples from their
second stripe on, and checks every output sample against the model. The figure of
a batch is the number of cycles from the first output sample of its second stripe
to that of its last, per 4,350 samples. Each batch is a start of its own. The first
batch of a simulation starts a set number of cycles after the profile commit, and
each later one after the block has gone idle and a gap. A start after idle is not
a start from reset, since the sample delay's row slots and the coarse engine's row
counts carry on, and its figures differ.

- `make bench-rate` runs stripes of 512 x 64 at two starts, right after the commit
  and after idle and 300 cycles. `RATE_CASES=workload` runs the workload's
  512 x 16 stripes instead. CI runs it.
- `make bench-rate-geometries` runs 117 case sets at the same two starts, every
  legal width at 16 and 32 rows in luma and in chroma and chroma 512 x 64. It takes
  9 minutes at three jobs (27 CPU minutes) on commit ac165c1, and CI runs it.
- `make bench-rate-starts` runs the same sets at 20 starts each, four from reset
  (0 to 3 cycles after the commit) and 16 after idle gaps of 300 to 315 cycles. It
  takes about 3.6 CPU hours, 41 minutes at five jobs beside the flow on commit
  77142e7, so CI does not run it. From reset, gaps of 0 to 15 cycles after the commit gave figures that repeat
  every four cycles in the five sets we ran them on, so it runs four.
- `make bench-rate-narrow` runs the four sets 112 samples wide, luma and chroma at
  16 and 32 rows, at the 20 starts of `make bench-rate-starts`. A row of 112 samples
  ends on a word of two samples, where the inverse's row fetch left an output gap
  before commit 77142e7. On 96a1c0b it fails on luma 112 x 16 at 4,400.2 (run record
  "Row fetch at 112 samples wide"). CI runs it.
- `make bench-rate-demo` runs one set with `pix_ready` low in one cycle of 32 and
  must fail on the rate. CI runs it.

The geometry targets fail if a set that the Makefile does not list as a miss fails.
The list is empty. A listed set must fail on the rate alone, and `make
bench-rate-starts` and `make bench-rate-narrow` also fail if a listed set passes at
all of its starts.

`make signoff` builds every later stage (resizer, scan stitching, clock tree,
global and detailed routing, fill and GDS, and the hand-off views), runs the project's own checks, the
whole sign-off run and the single-feed drop analysis. It runs outside CI. The
global route stage repairs slew, capacitance, setup and hold with global-route
parasitics, routes the changed nets again incrementally, and then repairs setup
and hold once more on those routes (added after run 040, which ran without it). The
final stage fills and streams the detailed route. An ECO round on the routed
database (`make eco`) extracts the layout, splits clock nets whose sinks see too
slow an edge, repairs at SS, TT and FF, and routes the whole block again from the
guides, in three sessions. `make final FINAL_FROM=6_3_eco` then streams its
database. The round is not part of `make signoff`, since on the layout of 414a197, with
the flow of e2efd3c, it lost setup behind a clock branch that moved by 270 ps (run
record "ECO round with a whole second route"). Detailed routing and the final stage
last ran on the RTL of 77142e7 (run 045, run record "Row fetch at 112 samples
wide"). The whole
sign-off command last ran as one run on the layout of 414a197, in a checkout of
0a16c5d (run record "Whole sign-off run of the layout of 414a197"). Flow stages rerun when the content of their inputs changes, which
`flow/flow.mk` keeps as checksums under `build/uele_dnr/stamps`.

The project needs the machine's `signoff` command. It is the project's sign-off.
Only its `SIGNOFF PASS` counts as signed off, and the project writes no check of
its own for what it measures. The project's own scripts cover what it does not
measure: the scan shift through every chain (`scripts/scan_shift.py`), the
four-state reset check (`scripts/reset_check.py`), the floorplan targets and the
SLVT share (`scripts/check_floorplan.py`), and the insertion delay and skew at the
registers, macros and port registers (`scripts/clock_report.tcl`, written by the
clock tree stage). The flow uses Yosys with its built-in
`read_slang`, OpenROAD and the ASAP7 platform in `$FLOW_HOME`. The bench runs
under Verilator, and the reset check and the scan shift simulation under Icarus
Verilog. The model needs Python with NumPy, and its floating-point check imports
the dtcwt package from PyPI. The sign-off command's own Python (`/opt/eda`) has no
NumPy on this machine image, so `.ci/run` installs it there before the first
sign-off run.

## Hand-off views

`make signoff` writes the views for chip integration. The final stage (`make
final`) writes the first four below, and the views stage (`make views`) writes the
abstract, parasitics, timing models and constraints from the final database. They
go to `build/uele_dnr` unless `FLOW_OUT` names another folder, and the sign-off run
writes the drop map and the power under `build/signoff/full`.

| View | File | Written by |
|---|---|---|
| GDS | `6_final.gds` | final stage, KLayout from the DEF |
| Netlist, without taps and fillers | `6_final.v` | final stage |
| Database and DEF | `6_final.odb`, `6_final.def` | final stage |
| Abstract | `views/uele_dnr.lef` | `write_abstract_lef -bloat_occupied_layers` |
| Parasitics at SS, TT and FF | `views/uele_dnr_SS.spef`, `_TT`, `_FF` | `extract_parasitics` with the platform's rules |
| Timing model at SS, TT and FF | `views/uele_dnr_SS.lib`, `_TT`, `_FF` | `write_timing_model` in `func` |
| Constraints of `func`, `shift` and `bist` | `views/uele_dnr_func.sdc`, `_shift`, `_bist` | `write_sdc` |
| Drop map | `build/signoff/full/ir/VDD.voltage.csv`, `VSS.voltage.csv` | sign-off's `ir` check |
| Peak-workload power | `power_mw` in `build/signoff/full/report.json`, each instance in `build/signoff/full/power/instances.tsv` | sign-off's `power` check |

The platform has one set of extraction rules, so the three SPEF files hold the
same parasitics. Each corner's timing model is written in an OpenROAD session
with that corner alone, since with several corners loaded the fast model takes
the slow clock-to-output. The session reads the `func` constraints with the clock
ports undriven, because `write_timing_model` counts a clock port's driving cell
into every arc. Each mode's SDC is written in a session with all three corners and
the extracted parasitics. The port delays, which the constraints set through a
procedure of the sign-off command, come out as plain `set_input_delay` and
`set_output_delay` commands against the reference register that the procedure
picks, so the SDC stands alone. The power check averages over the workload run's
full-rate window, from the first to the last pixel cycle in which both input links
transfer, which the run prints as `full_rate_from_ns` and `full_rate_to_ns`.

The views stage ran on the first route of the mended RTL (run 040, `make views
FINAL_FROM=6_2_route`) and wrote the abstract, the SPEF and timing model of each
corner and the `func` SDC. The sessions of the `shift` and `bist` SDC were stopped
to leave memory to the sign-off command and have not written their files, and the
sign-off run of run 040 was made in two parts with their own folders, so its drop
map and power lie under `build/signoff/rest2` there (run record "Layout of the
mended RTL").

## Documents

- `doc/plan.rst`: the function, storage and latency budget, units, clocking and the
  requirements conflict.
- `doc/interface.rst`: ports, links, registers, resets and conflicts.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/floorplan.rst`: floorplan, pins, power grid, flow stages and timing plan.
- `runs/`: the run table and a record of each run that decided something.
- `runs/signoff.csv`: the main figures that the sign-off command's record check
  compares, written by `signoff run --record`.

## RTL freeze

The RTL was frozen at commit be9016a. Cases of legal input that broke a rule of the
requirements or of the interface note have since been mended at commits faaad8e
(run record "RTL repairs after the freeze"), 004c6a0 (run record "Level-3 hold,
narrow chroma rate and row end straps"), 8161345 (run record "Narrow chroma rate")
and 77142e7 (run record "Row fetch at 112 samples wide"). The model has not changed
since faaad8e.

| Change after the freeze | Commit | Case that asked for it |
|---|---|---|
| Pack writes of the coarse engine, z2 first, m2' urgent slot | faaad8e | chroma stripes of 96 and 416 samples hung the coarse engine |
| Stripes taller than 4,088 rows taken in parts, H limited to 4,088 | faaad8e | a stripe of 4,096 rows or more hung the block |
| Pixel reset held for 32 edges after any pulse | faaad8e | a short pixel reset left old items in the pipelines |
| `cur_ready`, `ref_ready` and `pix_valid` gated by the reset synchronizer | faaad8e | transfers at the first three edges after `rst_pix_n` fell |
| Three prefetch banks, deeper write queues, earlier level 3 | faaad8e | one output sample per cycle failed at narrow widths and in chroma |
| Each domain's reset registered once | faaad8e | a ring reset with skew could replay the last access |
| Level-3 hold with room for every record that the level-3 credit admits, twelve level-3 record places | 004c6a0 | chroma with pausing links lost level-3 records |
| Level-2 request rows that overlap, stripe-end flush only before a stripe of the other mode | 8161345 | chroma stripes 64 to 112 wide and 208 x 32 missed the line budget |
| Row fetch of the inverse may request while its queue is full, in the head word's last cycle | 77142e7 | luma 112 x 16 missed the line budget at four starts |

The floorplan of the RTL of 77142e7 gives a die of 399.546 x 285.120 um
(113,919 um2) and a core of 395.226 x 280.800 um at 52% utilization (run 045, run
record "Row fetch at 112 samples wide").

## Status

The design is not signed off. The RTL of 77142e7 holds every repair of the table
above and passes every bench and rate target, with no listed miss. Its layout, run
045, is routed with no router violation and streamed to the GDS. The flow's own
extraction of it reads setup -51.7 ps at SS and hold -4.8 ps at FF. Of the sign-off
command's layout checks, structure, equiv, grid, placement, macros, crossings and
lvs pass on it; the other checks and the views have not reported on it (run record
"Row fetch at 112 samples wide").

The last layout through the sign-off command is of the RTL of faaad8e (runs 040
and 041, run records "Layout of the mended RTL" and "Level-3 hold, narrow chroma
rate and row end straps"). That RTL loses level-3 records in chroma with pausing
links, misses the line budget at chroma widths of 64 to 112 and at 208 x 32, and
leaves the output gap at the row ends of stripes 112 samples wide. The layout
figures of the table above are of run 040.

Closed:
- The specification, the interface and the review table, with the requirements
  conflict of the nested inverse stated with its figures.
- The bit-exact model and its checks, the full RTL of every unit, and the bench with
  all twelve sign-off runs, the runs of `make bench-extra` and `make bench-wrap`,
  and the rate at every legal width at 16 and 32 rows in luma and in chroma at 20
  starts each.
- Coverage and mutants by the sign-off command's checks, in CI (run record "Mutant
  survivors of the reset and rate repairs" for the survivors).
- Constraints by mode, the flow from synthesis to the GDS, and CI.

Open, each in `signoff/pending` or the run records:
- The whole sign-off command and the hand-off views on the layout of the RTL of
  77142e7 (run 045).
- Setup and hold after routing. On the first route of run 041 sign-off reads setup
  -56.2 ps at SS and hold -11.2 ps at FF. The flow's own extraction of run 043 F
  (RTL of 004c6a0, run record "Detailed route of run 043") reads setup -65.5 ps at
  SS and hold -27.8 ps at SS and -24.0 ps at FF, and the spread of clock arrival at
  SS (520.9 to 663.6 ps on the worst paths) holds much of both misses. A probe there
  that swapped 99 cells to a faster threshold flavor, which changes no wire, took
  setup at SS to +5.0 ps and hold at FF to -43.0 ps through one swapped hold buffer.
  The flow's ECO round routes the whole block again, and its runs on the layout of
  414a197 lost setup behind a clock branch that moved by 270 ps (run record "ECO
  round with a whole second route", flow of e2efd3c). An ECO stage of threshold
  swaps with a hold guard and a hold repair that routes only the changed nets is
  not yet written.
- Slew: 209 pins over Liberty's limit at SS on the first route of run 041.
- The static drop over the full-rate window, 2.56% on VDD on run 040 against 2.4%.
  The grid of 2d024b9 adds M5 pairs at the macro row ends, where the worst node lay,
  and no sign-off run has measured it. The bound with one feed point a bump has not
  run on the RTL of faaad8e or later.
- The size, 197,794 cells by the size check on the flat synthesis of the RTL of
  77142e7 against the sign-off limit of 150,000 and the plan's 50,000.
- Weaknesses of the repairs: room in the S, bins and m2' packs rests on runs, not a
  proof; a part of a stripe taller than 4,088 rows learns its width again in its
  first row; in test mode the pixel reset must be held for 28 edges at the pin, and
  the 30 hold flops are outside the scan chains (run record "RTL repairs after the
  freeze"). The level-3 hold has twelve entries, as many as the level-3 fetch's
  credit admits, but no run fills more than two (run record "Narrow chroma rate").
- Between stripes that follow each other the inverse's tail passes wait at most 63
  cycles for the next stripe to join them, and a later first column costs that
  stripe about 870 cycles. In the rate and workload runs the column comes 7 cycles
  after the tail pass is due (run record "Tall stripe slot release").
- Five mutants survive the draw on 77142e7. The state of survivor 14 is reached by
  no input that we found, 15 sits in one macro's BIST compare tree, and 93 and 106
  (the missing reset of `side_walk_units_read`) change no output by our reading
  (run record "Mutant survivors of the reset and rate repairs"). Survivor 30 changes
  no output at the design's clock ratio, but the same proof fails without a clock
  rule, so the ring crossing's reset handshake relies on `clk_pix` being much faster
  than `clk_ring` (run record "Mutant survivors 13 and 30").
