# Uele-DNR

Uele-DNR is the grain reducer of a 4K broadcast restoration processor. It takes the
current frame and the motion-aligned previous output as two 12-bit streams of
vertical stripes, analyses the current frame with a three-level dual-tree complex
wavelet, shrinks the level-1 detail against a grain profile, and rebuilds the
stripe at one sample per cycle of a 1.188 GHz pixel clock. It also carries the
chip's 512-bit read-return bus from east to west in three cycles. The block is
placed flat in ASAP7 with twelve SRAM macros.

![Routed design](runs/layout.png)

The picture shows the M2 to M7 shapes of the routed GDS of the netlist of commit
c902b02 on the 40 um floorplan, with the macro rows north and south (run record
"First route").

## Targets and results

Figures are from the runs named, on the commit given. A dash means the check has
not run yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function against the model | every bench run bit-exact | all 12 runs pass (16 of 16 bench items) | CI run, 5583586 (RTL of 48355bc) |
| Throughput, `line_cycles` | at most 4,400 | 4,385 (five 512 x 16 stripes) | CI run, 5583586 |
| Throughput of taller stripes | at most 4,400 cycles per 4,350 samples | fail, 4,414 at five stripes of 512 x 64; on a copy of the bench 4,415 to 4,425 at 512 x 64 to 512 x 2,160 and up to 4,492 at 256 wide | rate run (`make bench-rate`), Tall stripe rate |
| Bus latency, `bus_latency_cycles` | 3, every bit | 3 on every bit | CI run, 5583586 |
| Coverage | 90% of lines and branches | pass (3 of 3 items of the sign-off command's check) | CI run, 5583586 |
| Mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 (90%) and 18 of 20 (90%), pass | Lowpass ready path, 48355bc; the check passes in the CI run of 5583586 |
| BIST on every macro | all pass in simulation | all 12 pass on RTL and on the synthesized netlist of c902b02 from three random starts and from all ones | gatesim, c902b02 |
| Stripes of illegal height | keep their framing | pass (20 and 12 rows, then a legal stripe) | odd_height run, 9066586 |
| Row counts across stripes | input waits at most 512 cycles, bit-exact past current row 16,384 | pass, longest input wait 81 cycles, 1,284,276 cycles; on the RTL of 48355bc the input waited over 512 cycles at current row 8,196 | wrap run (`make bench-wrap`), Counter wrap |
| Size | about 50,000 cells (sign-off allows 150,000) | 172,705 cells, flat synthesis | Lowpass ready path, 48355bc |
| `GRAIN_BINS` | 16 to 64, nearest 50,000 cells | 16 | First synthesis, 23da30d |
| Outline | about 1.4:1 at 52% | core 382.97 x 272.16 um (1.41) at 52%, die 387.29 x 276.48 um (107,078 um2); the routed layout of c902b02 has a die of 383.51 x 276.48 um | Lowpass ready path, 48355bc |
| Placed setup at SS, 842 ps | worst slack -42 ps or better | -4.7 ps after the resizer stage (TNS -51.2 ps, 21 endpoints) | Lowpass ready path, 48355bc with the flow of 5583586 |
| SLVT share | at most 32% of cells | 2.5% after the clock tree stage | Clock gates as tree sinks, run F, 0068e87 |
| Four-state reset check | no control output unknown after reset | pass on the synthesized netlist; fails as it must with the ring reset synchronizer cut | CI run, 5583586 |
| Scan shift through all 32 chains | pattern at every `scan_out` | pass on the final routed netlist (47,733 flops, chain 0 with 244 `clk_ring` flops) | First route, c902b02 |
| Clock tree at SS | balanced tree | `clk_pix` registers 596.7 to 688.3 ps (91.6 ps), port registers within 36.4 ps of the registers' mean, largest clock pin slew 115.3 ps; setup -27.1 ps and hold -29.4 ps after the stage's repair | Lowpass ready path, 48355bc with the flow of 5583586 |
| Global route | no overflow | no overflow after 20 extra iterations; setup -271.3 ps and hold -87.0 ps with its parasitics, from long detoured wires and skew the tree stage did not estimate | Lowpass ready path, 48355bc with the flow of 5583586 |
| Detailed route | no violation | 0 router violations | First route, c902b02 |
| Setup and hold, all modes, SS and FF, extracted | no negative slack | setup -221.2 ps at SS in func and bist (1,586 endpoints), passing at FF and in shift; hold fails in every mode, -131.0 ps at FF in func (17,593 endpoints), -167.6 ps at SS | First route, c902b02 |
| Static IR drop at peak workload | 2.4% per rail | not finished | First route, c902b02 |
| DRC, LVS, antennas, routing | clean | 0 router violations; DRC not finished, 1,418 to 1,897 markers in each of the first 4 of 219 windows, mostly in rules the command counts as stock and does not judge; LVS and the routing check not finished; the kit has no antenna rules | First route, c902b02 |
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
4,350 samples against 4,400, so CI does not run it. A run of `.ci/run` on a clean
clone with an empty `HOME` passed in 40 minutes on commit b446f38 and in 39 minutes
on commit 5583586, while flow runs shared the machine. The aim of 20 minutes is
missed. The mutants check takes 11 minutes of it, and synthesis and placement of
172,000 cells most of the rest.

`make signoff` builds every later stage (resizer, scan stitching, clock tree,
global and detailed routing, fill and GDS), runs the project's own checks, the
whole sign-off run and the single-feed drop analysis. It runs outside CI. Its
stages ran to the GDS in the run record "First route", on the netlist of commit
c902b02, and the sign-off run of that record is described there.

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

The design is not signed off. RTL freeze is not declared: the RTL of commit 48355bc
shortens the coarse engine's ready path, and its layout has not gone past global
routing, so the routed runs may still call for RTL changes.

Closed:
- The specification, the interface and the review table, with the requirements
  conflict of the nested inverse stated with its figures.
- The bit-exact model and its checks, the full RTL of every unit, and the bench with
  all twelve runs passing, the workload at 4,385 cycles per 4,350 samples.
- Coverage and mutants by the sign-off command's checks, in CI.
- Constraints by mode, the flow from synthesis to the GDS, and CI.
- Placed timing at SS within 5% of the period: -4.7 ps after the resizer stage on
  commit 48355bc (run record "Lowpass ready path").
- A first full pass of the netlist of c902b02: global route without overflow,
  detailed routing to no violations, fill, the GDS, the scan shift on the final
  netlist, and the sign-off checks listed in the run record "First route".
- A clock tree whose gates are sinks of the tree, so that the gate enables no
  longer fail after the tree (run record "Clock gates as tree sinks").

Open, each in `signoff/pending` or the run records:
- Setup and hold on a routed layout of the current RTL. After the tree stage's repair
  the RTL of 48355bc has setup -27.1 ps and hold -29.4 ps, but with global-route
  parasitics -271.3 ps and -87.0 ps: nets detoured by the global route, a macro
  read pin's wire among them, and clock wires longer than the tree stage estimated.
  Repair at global route did not finish, so the next step is a shorter estimate gap
  or an ECO on the routed database.
- Clock pin slew: 111.3 ps at SS after the tree, at registers driven by a gate. The
  sign-off command holds it to 60 ps at the typical corner, which we have not
  measured on this tree.
- DRC on a routed layout is not measured in full. The markers in the first windows
  of the first routed layout lie mostly in via enclosure and M4 and M5 spacing rules
  that the command counts as stock markers and does not judge.
- LVS, the routing check, power and IR on a routed layout of the current RTL.
- The size, 172,705 cells against the sign-off limit of 150,000 and the plan's
  50,000.
- Stripes taller than the workload's miss the rate. On a copy of the bench, stripes
  of 512 x 64 to 512 x 2,160 take 4,415 to 4,425 cycles per 4,350 samples across
  two stripe boundaries and stripes 256 wide up to 4,492, against 4,400 in the
  specification and 4,386 for the workload's 512 x 16. The late pass waits about
  15.5 cycles at each block row change inside ``uele_fwd_l1``, whose cause is not
  known, and the bench measures only 512 x 16 (run record "Tall stripe rate").
- Every layout figure above is of the RTL of 48355bc or earlier, before the fix of
  the row count tests (run record "Counter wrap").
- The die of commit 48355bc is 387.29 x 276.48 um (core 382.97 x 272.16 um, 1.41, at
  52%); the routed layout is of the earlier die, 383.51 x 276.48 um.
