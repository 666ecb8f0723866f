SHELL := /bin/bash
PYTHON ?= python3
VENV := build/venv
SIGNOFF_CONFIG := signoff/uele_dnr.toml

.PHONY: ci test lint model cases bench bench-wrap bench-rate bench-rate-geometries bench-assert bench-extra ring-skew ring-skew-demo coverage-mutants early check-floorplan flow reset-check reset-check-demo reset-flush reset-flush-demo signoff

ci: lint model bench bench-wrap bench-rate bench-rate-geometries bench-assert bench-extra ring-skew ring-skew-demo coverage-mutants flow early check-floorplan check-floorplan-demo reset-check reset-check-demo reset-flush reset-flush-demo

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

# The rate run sends five stripes of 512 x 64 with the same bench.
# RATE_CASES=workload runs it on the workload's 512 x 16 stripes.
RATE_WORK := build/bench_rate
RATE_CASES ?= rate

bench-rate: $(WRAP_WORK)/obj/bench
	mkdir -p $(RATE_WORK)
	$(WRAP_WORK)/obj/bench +test=rate +rate_cases=$(RATE_CASES) > $(RATE_WORK)/run.log; status=$$?; \
	  cat $(RATE_WORK)/run.log; \
	  test $$status -eq 0 && grep -qx "BENCH PASS" $(RATE_WORK)/run.log && ! grep -q "BENCH FAIL" $(RATE_WORK)/run.log

# The rate run on stripes of one geometry each, every legal width at 16 and 32 rows
# in luma and in chroma, and chroma 512 x 64. The case sets run BENCH_JOBS at a time,
# every one runs, and the target fails if any of them fails. The listed misses are
# sets that the RTL is known to fail on the rate (README, open items): each still
# runs and prints its figures, and the target fails if one of them passes or fails
# for another reason, so that the list stays true.
RATE_WIDTHS := $(shell seq 64 16 512)
RATE_GEOMETRIES := $(foreach mode,luma chroma,$(foreach rows,16 32,$(foreach width,$(RATE_WIDTHS),rate_$(mode)_$(width)x$(rows))))
RATE_GEOMETRIES += rate_chroma_512x64
RATE_LISTED_MISSES := rate_luma_112x32

bench-rate-geometries: $(WRAP_WORK)/obj/bench
	mkdir -p $(RATE_WORK)
	rm -f $(RATE_WORK)/rate_*.status
	printf '%s\n' $(RATE_GEOMETRIES) | xargs -P $(BENCH_JOBS) -I CASES sh -c \
	  '$(WRAP_WORK)/obj/bench +test=rate +rate_cases=CASES > $(RATE_WORK)/CASES.log 2>&1; echo $$? > $(RATE_WORK)/CASES.status'
	failed=0; for cases in $(RATE_GEOMETRIES); do \
	  grep -E "^rate: (worst|first)|FAIL" $(RATE_WORK)/$$cases.log; \
	  listed=0; case " $(RATE_LISTED_MISSES) " in *" $$cases "*) listed=1;; esac; \
	  if test "$$(cat $(RATE_WORK)/$$cases.status)" = 0 && grep -qx "BENCH PASS" $(RATE_WORK)/$$cases.log; then \
	    if test $$listed -eq 1; then echo "$$cases: pass, but listed as a miss"; failed=1; else echo "$$cases: pass"; fi; \
	  elif test $$listed -eq 1 && grep -q "samples, over 4400" $(RATE_WORK)/$$cases.log \
	      && ! grep -q -e "%Error" -e "expected" $(RATE_WORK)/$$cases.log; then \
	    echo "$$cases: fail on the rate alone (listed miss)"; \
	  else tail -3 $(RATE_WORK)/$$cases.log; echo "$$cases: fail"; failed=1; fi; \
	done; test $$failed -eq 0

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
signoff: final eco views reset-check scan-shift check-floorplan
	status=0; signoff run $(SIGNOFF_CONFIG) --out build/signoff/full || status=$$?; \
	  signoff run $(SIGNOFF_CONFIG) --only power,ir -D feed=_single --out build/signoff/ir_single || status=$$?; \
	  exit $$status
