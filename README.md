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
414a197, with the macro rows north and south (run record "Full run with scan input
branches").

## Targets and results

Figures are from the runs named, on the commit given. A dash means the check has
not run yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function against the model | every bench run bit-exact | all 12 runs pass (16 of 16 bench items) | CI run, cb615ca |
| Throughput, `line_cycles` | at most 4,400 | 4,386 (five 512 x 16 stripes) | CI run, cb615ca |
| Throughput of taller stripes | at most 4,400 cycles per 4,350 samples | fail, 4,414 at five stripes of 512 x 64; on a copy of the bench 4,415 to 4,425 at 512 x 64 to 512 x 2,160 and up to 4,492 at 256 wide; the cause is the reference lag loop of record "Timing repair at global route" | rate run (`make bench-rate`), Tall stripe rate |
| Bus latency, `bus_latency_cycles` | 3, every bit | 3 on every bit | CI run, cb615ca |
| Coverage | 90% of lines and branches | 99.96% of lines and 99.84% of branches, pass | CI run, cb615ca |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% of all and 90% in control logic, pass | CI run, cb615ca |
| BIST on every macro | all pass in simulation | all 12 pass on RTL, on the synthesized netlist and on the final routed netlist of 98c3ac6, from three random starts and from all ones | gatesim, Full run of the write data selects, 98c3ac6 |
| Stripes of illegal height | keep their framing | pass (20 and 12 rows, then a legal stripe) | odd_height run, 9066586 |
| Row counts across stripes | input waits at most 512 cycles, bit-exact past current row 16,384 | pass, longest input wait 81 cycles, 1,284,276 cycles; on the RTL of 48355bc the input waited over 512 cycles at current row 8,196 | wrap run (`make bench-wrap`), Counter wrap |
| Size | about 50,000 cells (sign-off allows 150,000) | 185,176 cells in flat synthesis of cb615ca, which keeps the register arrays' names, against 177,428 before the client choice and datapath timing changes; the size check reads 185,130 on the final netlist of the RTL of 414a197, buffers and ties aside | CI run, cb615ca; Full run with scan input branches, 414a197 |
| `GRAIN_BINS` | 16 to 64, nearest 50,000 cells | 16 | First synthesis, 23da30d |
| Outline | about 1.4:1 at 52% | core 384.26 x 276.48 um (1.39) at 52%, die 388.58 x 280.80 um (109,114 um2) | Full run with scan input branches, 414a197 |
| Placed setup at SS, 842 ps | worst slack -42 ps or better | +0.1 ps after the resizer stage (TNS 0), -180.8 ps before it | Full run with scan input branches, 414a197 |
| SLVT share | at most 32% of cells | 0.4% at placement (1,165 of 260,189 cells) | `scripts/check_floorplan.py`, Full run with scan input branches, 414a197 |
| Four-state reset check | no control output unknown after reset | pass on the synthesized netlist; fails as it must with the ring reset synchronizer cut | CI run, cb615ca |
| Scan shift through all 32 chains | pattern at every `scan_out` | pass on the final routed netlist, chain 0 with 244 `clk_ring` flops and chains 1 to 31 with 1,552 to 1,555; fails on chain 7 alone with chain 7 cut (48355bc) | Full run of the write data selects, 98c3ac6 |
| Clock tree at SS | balanced tree | `clk_pix` registers 603.8 to 678.2 ps (74.4 ps), port registers 604.4 to 636.5 ps, largest clock pin slew 95.8 ps; setup -4.7 ps and hold -33.9 ps after the stage's repair | Full run with scan input branches, 414a197 |
| Global route | no overflow | no overflow in the first route; setup -175.1 ps and hold -134.8 ps with its parasitics, before repair | Full run with scan input branches, 414a197 |
| Repair at global route | no overflow after repair | no overflow; setup -119.2 ps (TNS -1.46 ns) and hold -17.5 ps with global-route parasitics; the worst path has a net that the router took 59 um beyond its pins | Full run with scan input branches, 414a197 |
| Detailed route | no violation | 0 router violations, 1 hour 5 minutes at a peak of 29.5 GB, GDS of 450 MB | Full run with scan input branches, 414a197 |
| Setup and hold, all modes, SS and FF, extracted | no negative slack | open, 55 of 63 items: setup -172.7 ps at SS in func and bist (895 of 101,888 endpoints), +61.2 ps at TT and +142.6 ps at FF, passing in shift; hold +4.1 ps at SS, -3.3 ps at TT (1 endpoint) and -15.9 ps at FF (83 endpoints) in every mode; on the layout of 48355bc setup was -380.1 ps and hold -92.1 ps; the flow's extraction of the routed layout of 414a197, not yet through sign-off, reads setup -138.8 ps at SS, +90.2 ps at TT and +163.9 ps at FF, and hold -20.4 ps, -12.0 ps and -32.1 ps | Full run of the write data selects, 98c3ac6; Full run with scan input branches, 414a197 |
| Slew and capacitance, extracted | Liberty's limits | open, 1 of 19 items: at SS 402 pins over the slew limit, the worst 1.19 ns behind a hold buffer, the clock gate clones' SE and ENA pins up to 0.53 ns, and 47.3 fF at that hold buffer; on the layout of 48355bc 2,515 pins and SE pins at 3.04 ns | Full run of the write data selects, 98c3ac6 |
| Static IR drop at peak workload | 2.4% per rail | 2.39% (16.7 mV) on VDD and 1.76% on VSS with 16 um bump pads, pass; 3.25% (22.8 mV) on VDD with one feed point a bump, the bound | Full run of the write data selects, 98c3ac6 |
| Power at peak workload | reported | 187.3 mW, macros 29.3 mW, clock network 49.8 mW | Full run of the write data selects, 98c3ac6 |
| DRC, LVS, antennas, routing | clean | DRC pass, 0 violations, 183,390 markers in rules that stock blocks break too and that the command does not judge; LVS pass, 7 of 7 items; the kit has no antenna rules; routing 5 of 6 items pass, no open and no short, and its rules item lost a tile's session to memory | Full run of the write data selects, 98c3ac6 |
| Gate-level bench | every run on the synthesized and final netlists | pass, 24 of 24 items, every run from three random starts and from all ones | Full run of the write data selects, 98c3ac6 |

## Tests

The test command is `make ci`. `.ci/run` installs what it needs and runs it. It
lints the RTL, runs the model's checks, runs the sign-off command's `lock`,
`design`, `bench`, `coverage` and `mutants` checks, takes the design through
synthesis, floorplan, power grid and placement with electrical repair, runs the
sign-off command's early checks on the placed database, holds the placed design to
the floorplan targets with `scripts/check_floorplan.py`, and runs the four-state
reset check. Each of the project's own checks also runs once on a bad input that it
must reject. `make bench-wrap` runs the bench's `wrap` run, which sends 16,544 rows
in about 32 s of simulation, more than the sign-off bench allows beside its twelve
runs, and CI runs it too. `make bench-rate` runs the bench's `rate` run on five
stripes of 512 x 64 in about 5 s of simulation and fails with 4,414 cycles per
4,350 samples against 4,400, so CI does not run it. `.ci/run` runs
`make -j3`, so that the bench and the mutants run beside the flow. A run of
`.ci/run` on a clean clone with an empty `HOME` passed in 38 minutes on commit
cb615ca while sign-off runs shared the machine, and in 31 minutes on commit 04b7108
beside a global route stage. The aim of 20 minutes is missed. The mutants check
takes 12 minutes, and synthesis and placement of 185,000 cells take most of the rest.

`make signoff` builds every later stage (resizer, scan stitching, clock tree,
global and detailed routing, fill and GDS), runs the project's own checks, the
whole sign-off run and the single-feed drop analysis. It runs outside CI. The
global route stage repairs slew, capacitance, setup and hold with global-route
parasitics and routes the changed nets again incrementally. An ECO round on the
routed database (`make eco`) extracts the layout, repairs at SS, TT and FF and
routes the changed nets again, but its detailed route failed on the last layout, so
it stays outside the chain to the GDS. The stages last ran on the RTL of commit 414a197 (run record
"Full run with scan input branches"), and the sign-off command last ran, in
pieces, on the layout of commit 98c3ac6 (run record "Full run of the write data
selects"). Flow stages rerun when the content of their inputs changes, which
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

## Documents

- `doc/plan.rst`: the function, storage and latency budget, units, clocking and the
  requirements conflict.
- `doc/interface.rst`: ports, links, registers, resets and conflicts.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/floorplan.rst`: floorplan, pins, power grid, flow stages and timing plan.
- `runs/`: the run table and a record of each run that decided something.

## Status

The design is not signed off. RTL freeze is not declared. The last layout to go
through the sign-off command, in pieces, is that of commit 98c3ac6 (run record "Full
run of the write data selects"). The RTL of commit 414a197, with the client choice,
the lowpass and inverse selects and the register changes of the rtl check, went
through the flow of commit 2986f1a to detailed routing with no violation, and
through the final stage of commit 07e8427 to the GDS (run record "Full run with
scan input branches"). Setup at SS and stripes taller than the workload's still miss.

Closed:
- The specification, the interface and the review table, with the requirements
  conflict of the nested inverse stated with its figures.
- The bit-exact model and its checks, the full RTL of every unit, and the bench with
  all twelve runs passing, the workload at 4,386 cycles per 4,350 samples.
- The row count tests across stripes, with the bench's wrap run in CI.
- Coverage and mutants by the sign-off command's checks, in CI. Survivors 91 and 94
  change nothing at any output (run record "Mutant survivors 91 and 94"), and
  neither does 30 at the design's clock ratio (run record "Mutant survivors 13 and
  30").
- Constraints by mode, the flow from synthesis to the GDS, and CI.
- A full pass of the netlist of 98c3ac6 to the GDS with detailed routing to no
  violations, the scan shift on the final netlist, and the sign-off command's
  gatesim (BIST on every macro included), placement, grid, macros, power, ir,
  structure, equiv, crossings, drc and lvs checks passing (run record "Full run of
  the write data selects").
- A clock tree whose gates are sinks of the tree, so that the gate enables no
  longer fail after the tree (run record "Clock gates as tree sinks").
- Timing repair inside the global route stage with no overflow (run record "Timing
  repair at global route").
- The sign-off command's rtl check passes on the final netlist of the RTL of 414a197
  (run record "Full run with scan input branches"). 56 of its 149,317 compare
  points rest on 20,000 random cycles rather than a proof, and it compares with
  `scan_en` and `test_mode` at 0.

Open, each in `signoff/pending` or the run records:
- Setup at SS on the routed layout. The layout of 98c3ac6 fails by -172.7 ps in func
  and bist and passes at TT and FF. Its worst path has a net between two hold
  buffers 6 um apart that the global router took about 45 um south and back. The
  layout of 414a197 ended the global route stage at -119.2 ps (TNS -1.46 ns), with a
  net on its worst path that the router took 59 um beyond its pins, and about 1,100
  nets reach over 20 um beyond their cells on both layouts. Extraction of the routed
  layout of 414a197 reads setup -138.8 ps at SS, +90.2 ps at TT and +163.9 ps at
  FF, and hold -20.4 ps, -12.0 ps and -32.1 ps, by the flow's extraction, which gave
  sign-off's figures on the layout of 98c3ac6. An ECO round reached +4.5 ps at SS
  before its second route, and that route failed.
- Hold at every corner. The layout of 98c3ac6 misses by -3.3 ps at TT at one
  endpoint and by -15.9 ps at FF at 83. The global route stage of 414a197 ended at
  -17.5 ps at FF after its hold repair stayed at one scan input for about 2,500
  iterations, and its routed layout misses at all three corners, by up to -32.1 ps
  at FF.
- Slew and capacitance: on the layout of 98c3ac6 the worst slew at SS is 1.19 ns at
  a scan input behind a hold buffer that drives a 40 um scan hop with 47.3 fF, and
  the clock gate clones' SE and ENA pins reach 0.53 ns against 0.32 ns. The flow now
  runs the design repair again after hold repair and in the ECO round.
- The size, 185,176 cells against the sign-off limit of 150,000 and the plan's
  50,000.
- Stripes taller than the workload's miss the rate. `make bench-rate` gives 4,414
  cycles per 4,350 samples on five stripes of 512 x 64, against 4,400 in the
  specification. The store waits for reference row 2i + 6, which the reference lag
  lets in only after current row 2i + 21, and that row is held in each block row by
  the coarse engine's z2 slot test or the store's full write queue. A third write
  queue entry with a sixth z2 slot passed in a scratch copy, but the slot needs
  storage (run record "Timing repair at global route").
- The drop with one feed point a bump, the bound beside the 16 um pad model, is
  3.25% on VDD on the layout of 98c3ac6, over the 2.4% that the pad model meets
  with 2.39%, a margin of 0.01 points.
- The clocks, sdc, constrained and exceptions checks of the timing piece and a
  second run of the routing check had not ended on the layout of 98c3ac6 when its
  record was written.
- Mutant 13 is reached by no input that we found, and 14 sits in one macro's BIST
  compare tree. Mutant 30 changes no output at the design's clock ratio, but the
  same proof fails without a clock rule, so the ring crossing's reset handshake
  relies on ``clk_pix`` being much faster than ``clk_ring`` (run record "Mutant
  survivors 13 and 30").
