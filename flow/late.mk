SCAN_FROM ?= 5_resize
SCAN_NETLIST ?= $(FLOW_OUT)/5_1_scan.v
SCAN_BROKEN_CHAIN ?= 7
FINAL_FROM ?= 6_2_route

export FLOW_SCAN_FROM := $(SCAN_FROM)
export FLOW_FINAL_FROM := $(FINAL_FROM)
export FLOW_PYTHON

.PHONY: scan cts global-route route eco final views picture scan-shift scan-shift-fault

LATE_CTS_SETTINGS := $(FLOW_DIR)/settings/cts.tcl
LATE_ROUTE_SETTINGS := $(FLOW_DIR)/settings/route.tcl

# SCAN STITCH
SCAN_INPUTS := $(FLOW_DIR)/scan_stitch.tcl $(LATE_CTS_SETTINGS) $(FLOW_DIR)/check_mode.tcl $(FLOW_LIBRARY) $(FLOW_SDC)
$(call content_stamp,5_1_scan,$(SCAN_INPUTS))

$(FLOW_OUT)/5_1_scan.odb: $(FLOW_OUT)/$(SCAN_FROM).odb $(FLOW_STAMPS)/5_1_scan.sha256 | $(SCAN_INPUTS)
	$(FLOW_OPENROAD) $(FLOW_DIR)/scan_stitch.tcl > $(FLOW_OUT)/logs/5_1_scan.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/5_1_scan.log; false)
	$(call check_modes,5_1_scan)

$(FLOW_OUT)/5_1_scan.v: $(FLOW_OUT)/5_1_scan.odb ;

scan: $(FLOW_OUT)/5_1_scan.odb

# CLOCK TREE
CTS_INPUTS := $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/clone_clock_gates.tcl $(FLOW_DIR)/trim_clock_skew.tcl scripts/clock_report.tcl \
  $(LATE_CTS_SETTINGS) $(FLOW_DIR)/check_mode.tcl $(FLOW_LIBRARY) $(FLOW_SDC)
$(call content_stamp,5_2_cts,$(CTS_INPUTS))

$(FLOW_OUT)/5_2_cts.odb: $(FLOW_OUT)/5_1_scan.odb $(FLOW_STAMPS)/5_2_cts.sha256 | $(CTS_INPUTS)
	$(FLOW_OPENROAD) $(FLOW_DIR)/cts.tcl > $(FLOW_OUT)/logs/5_2_cts.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/5_2_cts.log; false)
	$(call check_modes,5_2_cts)

cts: $(FLOW_OUT)/5_2_cts.odb

# ROUTING
GLOBAL_ROUTE_INPUTS := $(FLOW_DIR)/route.tcl $(FLOW_DIR)/repair.tcl $(LATE_CTS_SETTINGS) $(LATE_ROUTE_SETTINGS) $(FLOW_LIBRARY) $(FLOW_SDC)
ROUTE_INPUTS := $(FLOW_DIR)/route.tcl $(LATE_ROUTE_SETTINGS) $(FLOW_LIBRARY)
$(call content_stamp,6_1_global_route,$(GLOBAL_ROUTE_INPUTS))
$(call content_stamp,6_2_route,$(ROUTE_INPUTS))

$(FLOW_OUT)/6_1_global_route.odb: $(FLOW_OUT)/5_2_cts.odb $(FLOW_STAMPS)/6_1_global_route.sha256 | $(GLOBAL_ROUTE_INPUTS)
	FLOW_ROUTE_STEP=global $(FLOW_OPENROAD) $(FLOW_DIR)/route.tcl > $(FLOW_OUT)/logs/6_1_global_route.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/6_1_global_route.log; false)

global-route: $(FLOW_OUT)/6_1_global_route.odb

$(FLOW_OUT)/6_2_route.odb: $(FLOW_OUT)/6_1_global_route.odb $(FLOW_STAMPS)/6_2_route.sha256 | $(ROUTE_INPUTS)
	FLOW_ROUTE_STEP=detailed $(FLOW_OPENROAD) $(FLOW_DIR)/route.tcl > $(FLOW_OUT)/logs/6_2_route.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/6_2_route.log; false)

route: $(FLOW_OUT)/6_2_route.odb

# ECO ROUND
# The round repairs on the extracted routed database, and its own detailed route
# routes the whole block again. It is not part of the full run, since on the layout
# of 414a197 it lost setup behind a clock branch that moved; FINAL_FROM=6_3_eco
# fills and streams its database.
ECO_INPUTS := $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/repair.tcl $(LATE_CTS_SETTINGS) $(LATE_ROUTE_SETTINGS) $(FLOW_LIBRARY) $(FLOW_SDC)
$(call content_stamp,6_3_eco,$(ECO_INPUTS))

define eco_step
FLOW_ECO_STEP=$(1) $(FLOW_OPENROAD) $(FLOW_DIR)/eco.tcl > $(FLOW_OUT)/logs/6_3_eco_$(1).log 2>&1 || (tail -20 $(FLOW_OUT)/logs/6_3_eco_$(1).log; false)
endef

$(FLOW_OUT)/6_3_eco_repair.odb: $(FLOW_OUT)/6_2_route.odb $(FLOW_STAMPS)/6_3_eco.sha256 | $(ECO_INPUTS)
	$(call eco_step,repair)

$(FLOW_OUT)/6_3_eco.odb: $(FLOW_OUT)/6_3_eco_repair.odb $(FLOW_STAMPS)/6_3_eco.sha256 | $(ECO_INPUTS)
	$(call eco_step,route)

$(FLOW_OUT)/reports/6_3_eco_routed.txt: $(FLOW_OUT)/6_3_eco.odb $(FLOW_STAMPS)/6_3_eco.sha256 | $(ECO_INPUTS)
	$(call eco_step,report)

eco: $(FLOW_OUT)/reports/6_3_eco_routed.txt

# FILL AND FINAL VIEWS
FINAL_INPUTS := $(FLOW_DIR)/finish.tcl $(LATE_ROUTE_SETTINGS) $(FLOW_LIBRARY)
$(call content_stamp,6_final,$(FINAL_INPUTS))

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/$(FINAL_FROM).odb $(FLOW_STAMPS)/6_final.sha256 | $(FINAL_INPUTS)
	$(FLOW_OPENROAD) $(FLOW_DIR)/finish.tcl > $(FLOW_OUT)/logs/6_final.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/6_final.log; false)

$(FLOW_OUT)/6_final.gds $(FLOW_OUT)/6_final.v: $(FLOW_OUT)/6_final.odb ;

final: $(FLOW_OUT)/6_final.gds

# HAND-OFF VIEWS
# An abstract, each corner's parasitics and timing model, and each mode's
# constraints, from the final database, each kind in sessions of its own.
VIEWS := $(FLOW_OUT)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift bist
VIEWS_INPUTS := $(FLOW_DIR)/views.tcl $(LATE_CTS_SETTINGS) $(LATE_ROUTE_SETTINGS) $(FLOW_LIBRARY) $(FLOW_SDC)
$(call content_stamp,6_views,$(VIEWS_INPUTS))

define views_step
$(2) FLOW_VIEW=$(1) $(FLOW_OPENROAD) $(FLOW_DIR)/views.tcl > $(FLOW_OUT)/logs/6_views_$(3).log 2>&1 \
  || (tail -20 $(FLOW_OUT)/logs/6_views_$(3).log; false)
endef

$(VIEWS)/uele_dnr.lef: $(FLOW_OUT)/6_final.odb $(FLOW_STAMPS)/6_views.sha256 | $(VIEWS_INPUTS)
	$(call views_step,abstract,,abstract)

$(VIEWS)/uele_dnr_%.spef $(VIEWS)/uele_dnr_%.lib: $(FLOW_OUT)/6_final.odb $(FLOW_STAMPS)/6_views.sha256 | $(VIEWS_INPUTS)
	$(call views_step,corner,FLOW_VIEW_CORNER=$*,$*)

$(VIEWS)/uele_dnr_%.sdc: $(patsubst %,$(VIEWS)/uele_dnr_%.spef,$(VIEW_CORNERS)) $(FLOW_STAMPS)/6_views.sha256 | $(VIEWS_INPUTS)
	$(call views_step,constraints,FLOW_MODE=$*,$*)

views: $(VIEWS)/uele_dnr.lef $(patsubst %,$(VIEWS)/uele_dnr_%.lib,$(VIEW_CORNERS)) \
  $(patsubst %,$(VIEWS)/uele_dnr_%.spef,$(VIEW_CORNERS)) $(patsubst %,$(VIEWS)/uele_dnr_%.sdc,$(VIEW_MODES))

# LAYOUT PICTURE
# runs/layout.png is a copy of this picture.
$(call content_stamp,6_final.png,$(FLOW_DIR)/gds_picture.py)

$(FLOW_OUT)/reports/6_final.png: $(FLOW_OUT)/6_final.gds $(FLOW_STAMPS)/6_final.png.sha256 | $(FLOW_DIR)/gds_picture.py
	$(PYTHON_EXE) $(FLOW_DIR)/gds_picture.py $< $@

picture: $(FLOW_OUT)/reports/6_final.png

# SCAN SHIFT SIMULATION
SCAN_SHIFT_INPUTS := scripts/scan_shift.py tests/scan/scan_shift_tb.sv tests/scan/clock_gate_model.v $(SCAN_NETLIST)
SCAN_SHIFT_ARGUMENTS := --netlist $(SCAN_NETLIST) --chains $(FLOW_OUT)/reports/scan_chains.txt --liberty-corner SS

scan-shift: $(SCAN_SHIFT_INPUTS)
	$(FLOW_PYTHON) scripts/scan_shift.py $(SCAN_SHIFT_ARGUMENTS) --work $(FLOW_OUT)/scan_shift

# A copy of the netlist with one chain cut in the middle must fail the shift
# simulation on that chain alone; the target fails otherwise.
scan-shift-fault: $(SCAN_SHIFT_INPUTS)
	$(FLOW_PYTHON) scripts/scan_shift.py $(SCAN_SHIFT_ARGUMENTS) --work $(FLOW_OUT)/scan_shift_fault --break-chain $(SCAN_BROKEN_CHAIN)
