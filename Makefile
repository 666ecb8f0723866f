SHELL := /bin/bash
PYTHON ?= python3
VENV := build/venv
SIGNOFF_CONFIG := signoff/uele_dnr.toml

.PHONY: ci test lint model cases bench bench-wrap bench-rate bench-rate-geometries bench-rate-narrow bench-rate-starts bench-rate-demo bench-assert bench-extra ring-skew ring-skew-demo coverage-mutants early check-floorplan flow reset-check reset-check-demo reset-flush reset-flush-demo signoff

ci: lint model bench bench-wrap bench-rate bench-rate-geometries bench-rate-narrow bench-rate-demo bench-assert bench-extra ring-skew ring-skew-demo coverage-mutants flow early check-floorplan check-floorplan-demo reset-check reset-check-demo reset-flush reset-flush-demo

test: ci

# MODEL
$(VENV)/.stamp: model/requirements.txt
	$(PYTHON) -m venv $(VENV)
	$(VENV)/bin/pip install --quiet -r model/requirements.txt
	touch $@

model: $(VENV)/.stamp
	$(VENV)/bin/python model/test_model.py
	$(VENV)/bin/python model/check_float.py

cases: $(VENV)/.stamp
	$(VENV)/bin/python tests/gen_cases.py

# RTL
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module uele_dnr \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  tb/models/*.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# The counter wrap run sends 16,544 rows and takes about a minute, more than the
# sign-off bench allows beside its twelve runs, so it is built and run here.
# This build also binds the z2 slot check into the coarse engine. The sign-off
# bench runs the same testbench on netlists too, which have no such unit, so it
# leaves the check out.
WRAP_WORK := build/bench_wrap
BENCH_JOBS ?= 4
BENCH_SOURCES := tests/scan/clock_gate_model.v \
  $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  tb/uele_engine_slot_check.sv

$(WRAP_WORK)/obj/bench: design.json $(BENCH_SOURCES)
	mkdir -p $(WRAP_WORK)
	verilator --binary --timing --assert --timescale 1ns/1ps -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module uele_dnr_tb --Mdir $(WRAP_WORK)/obj -o bench $(BENCH_SOURCES) > $(WRAP_WORK)/build.log

bench-wrap: $(WRAP_WORK)/obj/bench
	$(WRAP_WORK)/obj/bench +test=wrap > $(WRAP_WORK)/run.log; status=$$?; cat $(WRAP_WORK)/run.log; \
	  test $$status -eq 0 && grep -qx "BENCH PASS" $(WRAP_WORK)/run.log && ! grep -q "BENCH FAIL" $(WRAP_WORK)/run.log

# The rate run sends stripes of 512 x 64 with the same bench, from the start right
# after the profile commit and from one start after the block has gone idle.
# RATE_CASES=workload runs it on the workload's 512 x 16 stripes.
RATE_WORK := build/bench_rate
RATE_CASES ?= rate

bench-rate: $(WRAP_WORK)/obj/bench
	mkdir -p $(RATE_WORK)
	$(WRAP_WORK)/obj/bench +test=rate +rate_cases=$(RATE_CASES) > $(RATE_WORK)/run.log; status=$$?; \
	  cat $(RATE_WORK)/run.log; \
	  test $$status -eq 0 && grep -qx "BENCH PASS" $(RATE_WORK)/run.log && ! grep -q "BENCH FAIL" $(RATE_WORK)/run.log

# RATE AT EVERY GEOMETRY
# One case set for each legal width at 16 and 32 rows in luma and in chroma, and
# chroma 512 x 64. A simulation sends the set's stripes again and again from reset in
# batches, each of at least 100,000 samples from its second stripe on. The first batch
# starts g cycles after the profile commit, and each later one after the block has
# gone idle and 300 + g, 304 + g and so on cycles. Every start is held to 4,400 cycles
# per 4,350 samples and every output sample to the model. A start after idle is not
# a start from reset, because the sample delay's row slots, the coarse engine's row
# counts and the pipeline phase carry on, so both kinds run. From reset the figure
# depends only on g modulo 4 in the sets we measured.
#
# bench-rate-starts runs four simulations of each set, g from 0 to 3, with four idle
# starts each, so every geometry is held at 20 starts (idle gaps of 300 to 315
# cycles). It takes about 3.6 CPU hours, so CI does not run it. bench-rate-geometries
# runs one simulation of each set, g = 0 with one idle start of 300 cycles, a tenth
# of the work, and CI runs it.
#
# Simulations run BENCH_JOBS at a time, every one runs, and the target fails if a set
# fails at any start for any reason. The listed misses are sets that the RTL is known
# to fail on the rate at some of the 20 starts (README, open items). Each still runs
# and prints its figures. bench-rate-starts fails if a listed set passes or fails for
# another reason, so that the list stays true. bench-rate-geometries fails if a
# listed set fails for another reason, and reports one that passes at its two starts.
RATE_WIDTHS := $(shell seq 64 16 512)
RATE_GEOMETRIES := $(foreach mode,luma chroma,$(foreach rows,16 32,$(foreach width,$(RATE_WIDTHS),rate_$(mode)_$(width)x$(rows))))
RATE_GEOMETRIES += rate_chroma_512x64
RATE_LISTED_MISSES :=

# $(1) work folder, $(2) gaps after the commit, $(3) idle starts, $(4) 1 to fail a listed set that passes,
# $(5) case sets
define rate_geometries
	mkdir -p $(1)
	rm -f $(1)/rate_*
	for cases in $(5); do for gap in $(2); do echo $$cases $$gap; done; done \
	  | xargs -P $(BENCH_JOBS) -L 1 sh -c '$(WRAP_WORK)/obj/bench +test=rate +rate_cases=$$0 +rate_commit_gap=$$1 \
	      +rate_gaps=$(3) +rate_gap_first=$$((300 + $$1)) +rate_gap_step=4 > $(1)/$$0_$$1.log 2>&1; \
	      echo $$? > $(1)/$$0_$$1.status'
	failed=0; for cases in $(5); do \
	  result=pass; \
	  for gap in $(2); do \
	    log=$(1)/$${cases}_$$gap.log; \
	    if test "$$(cat $(1)/$${cases}_$$gap.status)" = 0 && grep -qx "BENCH PASS" $$log; then :; \
	    elif grep -q "samples, over 4400" $$log && ! grep -q -e "%Error" -e "expected" $$log; then \
	      test $$result = other || result=rate; \
	    else result=other; grep -v "^- " $$log | tail -3; fi; \
	  done; \
	  figures=$$(cat $(1)/$${cases}_*.log | sed -n 's/^rate: start \(.*\), first output .* cycles, \([0-9.]*\) per 4350$$/\2 at the start \1/p' \
	    | sort -n); \
	  summary="worst $$(echo "$$figures" | tail -1), best $$(echo "$$figures" | head -1 | cut -d' ' -f1), $$(echo "$$figures" | grep -c .) starts"; \
	  test -n "$$figures" || summary="no start measured"; \
	  listed=0; case " $(RATE_LISTED_MISSES) " in *" $$cases "*) listed=1;; esac; \
	  if test $$result = pass && test $$listed -eq 1 && test $(4) -eq 1; then \
	    echo "$$cases: $$summary: pass, but listed as a miss"; failed=1; \
	  elif test $$result = pass && test $$listed -eq 1; then echo "$$cases: $$summary: pass at these starts (listed miss)"; \
	  elif test $$result = pass; then echo "$$cases: $$summary: pass"; \
	  elif test $$result = rate && test $$listed -eq 1; then echo "$$cases: $$summary: fail on the rate alone (listed miss)"; \
	  else echo "$$cases: $$summary: fail"; failed=1; fi; \
	done; test $$failed -eq 0
endef

bench-rate-geometries: $(WRAP_WORK)/obj/bench
	$(call rate_geometries,$(RATE_WORK)/geometries,0,1,0,$(RATE_GEOMETRIES))

bench-rate-starts: $(WRAP_WORK)/obj/bench
	$(call rate_geometries,$(RATE_WORK)/starts,0 1 2 3,4,1,$(RATE_GEOMETRIES))

# The 112-wide sets at all 20 starts, in CI. A row of 112 samples ends on a word of
# two samples, the case in which the inverse's row fetch once left an output gap at
# every row end, and luma 112 x 16 missed the rate at four starts.
RATE_NARROW := rate_luma_112x16 rate_luma_112x32 rate_chroma_112x16 rate_chroma_112x32

bench-rate-narrow: $(WRAP_WORK)/obj/bench
	$(call rate_geometries,$(RATE_WORK)/narrow,0 1 2 3,4,1,$(RATE_NARROW))

# The rate check must fail when pix_ready is low in one cycle of every 32, which
# holds the output to 4,490 cycles per 4,350 samples.
bench-rate-demo: $(WRAP_WORK)/obj/bench
	mkdir -p $(RATE_WORK)/demo
	$(WRAP_WORK)/obj/bench +test=rate +rate_cases=rate_luma_512x16 +rate_ready_period=32 > $(RATE_WORK)/demo/run.log 2>&1; \
	  cat $(RATE_WORK)/demo/run.log; \
	  grep -q "samples, over 4400" $(RATE_WORK)/demo/run.log && grep -qx "BENCH FAIL" $(RATE_WORK)/demo/run.log

# The sign-off bench's twelve runs again, with the assertions and the slot check
ASSERT_WORK := build/bench_assert
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')

bench-assert: $(WRAP_WORK)/obj/bench
	mkdir -p $(ASSERT_WORK)
	for run in $(BENCH_RUNS); do \
	  $(WRAP_WORK)/obj/bench +test=$$run > $(ASSERT_WORK)/$$run.log 2>&1; status=$$?; \
	  if test $$status -eq 0 && grep -qx "BENCH PASS" $(ASSERT_WORK)/$$run.log; then echo "$$run: pass"; \
	  else tail -5 $(ASSERT_WORK)/$$run.log; echo "$$run: fail"; exit 1; fi; \
	done

# Runs beyond the sign-off bench, each on the assertion build
EXTRA_WORK := build/bench_extra
EXTRA_RUNS :=
EXTRA_RUNS += tall_stripe
EXTRA_RUNS += chroma_widths
EXTRA_RUNS += chroma_paced_current
EXTRA_RUNS += chroma_paced_alternate
EXTRA_RUNS += chroma_paced_reference
EXTRA_RUNS += chroma_paced_output
EXTRA_RUNS += chroma_paced_widths
EXTRA_RUNS += chroma_width_change
EXTRA_RUNS += mode_change
EXTRA_RUNS += reset_short
EXTRA_RUNS += reset_phase

bench-extra: $(WRAP_WORK)/obj/bench
	mkdir -p $(EXTRA_WORK)
	for run in $(EXTRA_RUNS); do \
	  $(WRAP_WORK)/obj/bench +test=$$run > $(EXTRA_WORK)/$$run.log 2>&1; status=$$?; \
	  if test $$status -eq 0 && grep -qx "BENCH PASS" $(EXTRA_WORK)/$$run.log; then echo "$$run: pass"; \
	  else tail -5 $(EXTRA_WORK)/$$run.log; echo "$$run: fail"; exit 1; fi; \
	done

# RING RESET SKEW
# A copy of the ring node in which ring_clearing takes the ring reset 0.3 ns after
# the other flops, as the far end of a buffered reset net would. A ring reset right
# after a write must still perform that write exactly once.
RING_WORK := build/ring_skew
RING_SOURCES := rtl/uele_reset_sync.sv rtl/uele_sync.sv rtl/uele_ring_crossing_pixel.sv

ring-skew:
	mkdir -p $(RING_WORK)
	$(PYTHON) tests/ring/skew_ring_reset.py rtl/uele_ring_node.sv $(RING_WORK)/uele_ring_node_skewed.sv 0.3
	iverilog -g2012 -o $(RING_WORK)/bench.vvp -s uele_ring_node_tb tests/ring/uele_ring_node_tb.sv \
	  $(RING_WORK)/uele_ring_node_skewed.sv $(RING_SOURCES)
	vvp -n $(RING_WORK)/bench.vvp > $(RING_WORK)/run.log; status=$$?; cat $(RING_WORK)/run.log; \
	  test $$status -eq 0 && grep -qx "RING SKEW PASS" $(RING_WORK)/run.log

# The run must fail when the flops take the synchronizer's output directly.
ring-skew-demo:
	mkdir -p $(RING_WORK)/demo
	$(PYTHON) tests/ring/skew_ring_reset.py rtl/uele_ring_node.sv $(RING_WORK)/demo/uele_ring_node_skewed.sv 0.3 --direct
	iverilog -g2012 -o $(RING_WORK)/demo/bench.vvp -s uele_ring_node_tb tests/ring/uele_ring_node_tb.sv \
	  $(RING_WORK)/demo/uele_ring_node_skewed.sv $(RING_SOURCES)
	vvp -n $(RING_WORK)/demo/bench.vvp > $(RING_WORK)/demo/run.log; cat $(RING_WORK)/demo/run.log; \
	  grep -qx "RING SKEW FAIL" $(RING_WORK)/demo/run.log

coverage-mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants -j 4 --out build/signoff/coverage_mutants

# FLOW
include flow/flow.mk

flow: place

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/uele_dnr/4_place.odb --out build/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py build/uele_dnr

# FOUR-STATE RESET CHECK
reset-check: $(FLOW_OUT)/1_synth.v
	$(PYTHON) scripts/reset_check.py $(FLOW_OUT)/1_synth.v --work build/reset/check

# The check must fail on a netlist whose ring reset synchronizer is cut.
reset-check-demo: $(FLOW_OUT)/1_synth.v
	mkdir -p build/reset
	$(PYTHON) scripts/cut_ring_reset.py $(FLOW_OUT)/1_synth.v build/reset/cut_1_synth.v
	! $(PYTHON) scripts/reset_check.py build/reset/cut_1_synth.v --work build/reset/demo

# RESET LENGTH
# Every register that the pixel reset sets by clocking a pipeline must be set
# before the reset synchronizer releases.
reset-flush:
	$(PYTHON) scripts/reset_flush.py --work build/reset/flush

# The check must fail when the reset is one edge shorter than the deepest pipeline.
reset-flush-demo: reset-flush
	! $(PYTHON) scripts/reset_flush.py --netlist build/reset/flush/gates.json --hold-cycles 25 \
	  --work build/reset/flush_demo

# FULL RUN
# Every stage to the GDS and the hand-off views, the project's own checks, then
# the whole sign-off run.
# The drop with one feed point a bump follows as the bound beside its figure.
signoff: final views reset-check scan-shift check-floorplan
	status=0; signoff run $(SIGNOFF_CONFIG) --out build/signoff/full || status=$$?; \
	  signoff run $(SIGNOFF_CONFIG) --only power,ir -D feed=_single --out build/signoff/ir_single || status=$$?; \
	  exit $$status
