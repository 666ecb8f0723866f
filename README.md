# Uele-DNR

Uele-DNR is the grain reducer of a 4K broadcast restoration processor. It takes the
current frame and the motion-aligned previous output as two 12-bit streams of
vertical stripes, analyses the current frame with a three-level dual-tree complex
wavelet, shrinks the level-1 detail against a grain profile, and rebuilds the
stripe at one sample per cycle of a 1.188 GHz pixel clock. It also carries the
chip's 512-bit read-return bus from east to west in three cycles. The block is
placed flat in ASAP7 with twelve SRAM macros.

![Routed design](runs/layout.png)

The picture shows the M2 to M7 shapes of the routed GDS of commit 98c3ac6, with the
macro rows north and south (run record "Full run of the write data selects").

## Targets and results

Figures are from the runs named, on the commit given. A dash means the check has
not run yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function against the model | every bench run bit-exact | all 12 runs pass (16 of 16 bench items) | CI run, 04b7108 |
| Throughput, `line_cycles` | at most 4,400 | 4,386 (five 512 x 16 stripes) | CI run, 04b7108 |
| Throughput of taller stripes | at most 4,400 cycles per 4,350 samples | fail, 4,414 at five stripes of 512 x 64; on a copy of the bench 4,415 to 4,425 at 512 x 64 to 512 x 2,160 and up to 4,492 at 256 wide; the cause is the reference lag loop of record "Timing repair at global route" | rate run (`make bench-rate`), Tall stripe rate |
| Bus latency, `bus_latency_cycles` | 3, every bit | 3 on every bit | CI run, 04b7108 |
| Coverage | 90% of lines and branches | 99.96% of lines and 99.84% of branches, pass | CI run, 04b7108 |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% of all and 90% in control logic, pass | CI run, 04b7108 |
| BIST on every macro | all pass in simulation | all 12 pass on RTL and on the synthesized netlist of c902b02 from three random starts and from all ones | gatesim, c902b02 |
| Stripes of illegal height | keep their framing | pass (20 and 12 rows, then a legal stripe) | odd_height run, 9066586 |
| Row counts across stripes | input waits at most 512 cycles, bit-exact past current row 16,384 | pass, longest input wait 81 cycles, 1,284,276 cycles; on the RTL of 48355bc the input waited over 512 cycles at current row 8,196 | wrap run (`make bench-wrap`), Counter wrap |
| Size | about 50,000 cells (sign-off allows 150,000) | 182,556 cells in flat synthesis of ad3325d, which keeps the register arrays' names, against 177,428 before the client choice change; the size check reads 172,659 on the netlist of 48355bc | Client choice, ad3325d; Routed layout of the lowpass ready RTL |
| `GRAIN_BINS` | 16 to 64, nearest 50,000 cells | 16 | First synthesis, 23da30d |
| Outline | about 1.4:1 at 52% | core 382.97 x 272.16 um (1.41) at 52%, die 387.29 x 276.48 um (107,078 um2); the routed layout of c902b02 has a die of 383.51 x 276.48 um | Lowpass ready path, 48355bc |
| Placed setup at SS, 842 ps | worst slack -42 ps or better | -4.7 ps after the resizer stage (TNS -51.2 ps, 21 endpoints) | Lowpass ready path, 48355bc with the flow of 5583586 |
| SLVT share | at most 32% of cells | 2.5% after the clock tree stage | Clock gates as tree sinks, run F, 0068e87 |
| Four-state reset check | no control output unknown after reset | pass on the synthesized netlist; fails as it must with the ring reset synchronizer cut | CI run, 04b7108 |
| Scan shift through all 32 chains | pattern at every `scan_out` | pass on the final routed netlist, chain 0 with 244 `clk_ring` flops; fails on chain 7 alone with chain 7 cut | Routed layout of the lowpass ready RTL, 48355bc |
| Clock tree at SS | balanced tree | `clk_pix` registers 596.7 to 688.3 ps (91.6 ps), port registers within 36.4 ps of the registers' mean, largest clock pin slew 115.3 ps; setup -27.1 ps and hold -29.4 ps after the stage's repair | Lowpass ready path, 48355bc with the flow of 5583586 |
| Global route | no overflow | no overflow after 20 extra iterations; setup -271.3 ps and hold -87.0 ps with its parasitics, from long detoured wires and skew the tree stage did not estimate | Lowpass ready path, 48355bc with the flow of 5583586 |
| Repair at global route | no overflow after repair | no overflow; setup -174.5 ps (TNS -11.2 ns) and hold +6.1 ps with global-route parasitics, worst path the coarse engine's client choice | Timing repair at global route, run 024 B, RTL of cf33019 with the flow of 04b7108 |
| Detailed route | no violation | 0 router violations, 1 hour 26 minutes after repair at global route, GDS of 427 MB | Timing repair at global route, run 024 B, RTL of cf33019 with the flow of 04b7108 |
| Setup and hold, all modes, SS and FF, extracted | no negative slack | open, 48 of 63 items: setup -380.1 ps at SS in func and bist (983 of 101,965 endpoints), -294.5 ps at TT and -245.8 ps at FF, passing in shift; hold -78.0 ps at SS, -86.8 ps at TT and -92.1 ps at FF in every mode (1,265 endpoints at FF) | Routed layout of the lowpass ready RTL, 48355bc |
| Slew and capacitance, extracted | Liberty's limits | fail, 1 of 19 items: 2,515 pins over the slew limit at SS, worst 3.04 ns at the SE pins of ``u_fwd_ref``'s clock gates; 31 pins over the capacitance limit, worst 48.4 fF | Routed layout of the lowpass ready RTL, 48355bc |
| Static IR drop at peak workload | 2.4% per rail | 2.02% (14.1 mV) with 16 um bump pads, pass; 2.87% on VDD with one feed point a bump, the bound | Routed layout of the lowpass ready RTL, 48355bc |
| Power at peak workload | reported | 189.2 mW, macros 29.4 mW | Routed layout of the lowpass ready RTL, 48355bc |
| DRC, LVS, antennas, routing | clean | DRC pass, 0 violations on 219 of the die's 1,092 windows, 187,846 markers in 17 rules that stock blocks break too and that the command does not judge; LVS pass, 7 of 7 items; the kit has no antenna rules; routing check pass, 6 of 6 items | Routed layout of the lowpass ready RTL, 48355bc |
| Gate-level bench | every run on the synthesized and final netlists | all runs, BIST included, from three random starts and all ones, except the workload rate of the old RTL | First route, c902b02 |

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
`.ci/run` on a clean clone with an empty `HOME` passed in 31 minutes (1,831 s) on
commit 04b7108 while a global route stage shared the machine, against 39 minutes on
commit 5583586 without `-j3`. The aim of 20 minutes is missed. The mutants check
takes 11 minutes, and synthesis and placement of 177,000 cells take most of the 31.

`make signoff` builds every later stage (resizer, scan stitching, clock tree,
global and detailed routing, fill and GDS), runs the project's own checks, the
whole sign-off run and the single-feed drop analysis. It runs outside CI. Its
stages last ran to the GDS on the netlist of commit 48355bc, and the sign-off run on
that layout ran in pieces (run record "Routed layout of the lowpass ready RTL").
The global route stage repairs slew, capacitance, setup and hold with global-route
parasitics and routes the changed nets again incrementally. Flow stages rerun when the content of their inputs changes, which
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

The design is not signed off. RTL freeze is not declared. The RTL changed after its
last layout for the row count tests (run record "Counter wrap"), the coarse
engine's client order (run record "Tall stripe rate") and the write data selects
(commit 991c2be) and the coarse engine's client choice (run record "Client
choice"), and synthesis changed to keep register names (commit 19212f5). Stripes
taller than the workload's still miss the rate, so further RTL changes are due.

Closed:
- The specification, the interface and the review table, with the requirements
  conflict of the nested inverse stated with its figures.
- The bit-exact model and its checks, the full RTL of every unit, and the bench with
  all twelve runs passing, the workload at 4,386 cycles per 4,350 samples.
- The row count tests across stripes, with the bench's wrap run in CI.
- Coverage and mutants by the sign-off command's checks, in CI.
- Constraints by mode, the flow from synthesis to the GDS, and CI.
- Placed timing at SS within 5% of the period: -4.7 ps after the resizer stage on
  commit 48355bc (run record "Lowpass ready path").
- A full pass of the netlist of 48355bc to the GDS, with detailed routing to no
  violations, the scan shift on the final netlist, and the sign-off command's
  placement, grid, macros, routing, structure, equiv, crossings, drc, lvs, power
  and ir checks passing (run record "Routed layout of the lowpass ready RTL").
- A clock tree whose gates are sinks of the tree, so that the gate enables no
  longer fail after the tree (run record "Clock gates as tree sinks").
- Timing repair inside the global route stage with no overflow and hold met at
  global route, +6.1 ps on the RTL of cf33019, and that layout routed to no
  violations and streamed to a GDS (run record "Timing repair at global route").

Open, each in `signoff/pending` or the run records:
- Setup and hold on the routed layout. Sign-off timing of the layout of 48355bc
  gives setup -380.1 ps at SS in func and bist and hold -92.1 ps at FF. With the new
  global route stage the RTL of cf33019 reaches -174.5 ps setup and +6.1 ps hold at
  global route, the worst path being the coarse engine's client choice through 36
  cells, with 121 ps of clock skew against it. Its routed layout has not yet been
  through the sign-off command. The client choice now has +188.6 ps of slack on the
  synthesized netlist with fan-out repair and no wires, against -261.0 ps before,
  and has not been placed.
- Slew and capacitance: 2,515 pins exceed Liberty's slew limit at SS on the layout
  of 48355bc, worst 3.04 ns at the SE pins of ``u_fwd_ref``'s clock gate clones,
  whose ``test_mode`` nets ``repair_design`` left alone as constants. The global
  route stage of aaea15d repairs them with both test inputs free, which cleared
  every slew and capacitance violator at global route, not yet measured after
  routing.
- The clocks, sdc, constrained and exceptions checks on a routed layout have not
  finished, so the clock pin slew at TT (limit 60 ps) is still unmeasured.
- The rtl check: 9,875 of 47,672 registers differ on the layout of 48355bc, from
  synthesis merging read pointer copies into memory ports and widening array words.
  With the synthesis of 2ea1426, without the fsm passes and with the coarse engine's
  constant output bits out of its registers, no register differs on the floorplan
  netlist, and the routed layout waits for the next flow run (run record "Register
  differences of the RTL check").
- The size, 177,428 cells against the sign-off limit of 150,000 and the plan's
  50,000.
- Stripes taller than the workload's miss the rate. `make bench-rate` gives 4,414
  cycles per 4,350 samples on five stripes of 512 x 64, against 4,400 in the
  specification. The store waits for reference row 2i + 6, which the reference lag
  lets in only after current row 2i + 21, and that row is held in each block row by
  the coarse engine's z2 slot test or the store's full write queue. A third write
  queue entry with a sixth z2 slot passed in a scratch copy, but the slot needs
  storage (run record "Timing repair at global route").
- The drop with one feed point a bump is 2.87%, over the 2.4% that the realistic
  16 um pad model meets with 2.02%.
- The gate-level bench has not run on a routed layout.
- The die of commit 48355bc is 387.29 x 276.48 um (core 382.97 x 272.16 um, 1.41, at
  52%). The floorplan of 04b7108 in CI gives a core of 382.91 x 274.32 um (1.396) at
  52%.
