FLOW_DIR ?= flow
CONSTRAINTS_DIR ?= constraints
FLOW_OUT ?= build/uele_dnr
YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLACE_TIMING_DRIVEN ?= 1
PLACE_REPAIR_TNS ?= 100
DESIGN_FILES ?= $(shell $(FLOW_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
# The list is expanded once, as make would otherwise run the script again for every shell it starts.
DESIGN_FILES := $(DESIGN_FILES)

export FLOW_DIR CONSTRAINTS_DIR FLOW_OUT FLOW_HOME DESIGN_FILES PLACE_TIMING_DRIVEN PLACE_REPAIR_TNS

.PHONY: synth floorplan pdn place resize sources check-floorplan-demo

# A stage whose script or checks fail leaves no database behind.
.DELETE_ON_ERROR:

# SETTINGS STAMPS
# Settings given on make's command line are kept in files that change only when
# the settings do, so that a stage reruns on a new value and on nothing else.
define settings_stamp
$(shell mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports $(FLOW_OUT)/lib; \
  echo '$(2)' | cmp -s - $(1) || echo '$(2)' > $(1))
endef
FLOW_LIST := $(FLOW_OUT)/design_files.txt
FLOW_PLACE_STAMP := $(FLOW_OUT)/place_settings.txt
$(call settings_stamp,$(FLOW_LIST),$(DESIGN_FILES))
FLOW_RESIZE_STAMP := $(FLOW_OUT)/resize_settings.txt
$(call settings_stamp,$(FLOW_PLACE_STAMP),PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN))
$(call settings_stamp,$(FLOW_RESIZE_STAMP),PLACE_REPAIR_TNS=$(PLACE_REPAIR_TNS))

# CONTENT STAMPS
# A stage depends on a stamp of its source files' sums, rewritten only when a sum
# changes, so that a checkout that only touches a file reruns nothing. Databases
# are not summed because each is written only by its own stage.
# A new stamp is dated 1970, so a folder built before its stamps existed counts as
# built from the present sources. A dry run on a folder that must not be written
# can keep its stamps elsewhere through FLOW_STAMPS.
FLOW_STAMPS ?= $(FLOW_OUT)/stamps
define content_stamp
$(shell mkdir -p $(FLOW_STAMPS); stamp=$(FLOW_STAMPS)/$(1).sha256; sums="$$(sha256sum $(2) 2>/dev/null)"; \
  test -e $$stamp || { echo "$$sums" > $$stamp; touch -d @0 $$stamp; }; \
  echo "$$sums" | cmp -s - $$stamp || echo "$$sums" > $$stamp)
endef

FLOW_SETTINGS := $(FLOW_DIR)/settings/platform.tcl
FLOW_LIBRARY := $(FLOW_DIR)/lib.tcl $(FLOW_SETTINGS)
FLOW_SDC := $(wildcard $(CONSTRAINTS_DIR)/*.sdc)
FLOW_MACROS := fakeram_256x128 fakeram7_256x256 fakeram_256x64
FLOW_MACRO_LIBS := $(patsubst %,$(FLOW_OUT)/lib/%.lib,$(FLOW_MACROS))
FLOW_OPENROAD = $(OPENROAD) -no_init -exit

# The test modes' constraints are checked on a stage's database, each in a session of its own.
define check_modes
for mode in shift bist; do \
  FLOW_MODE=$$mode FLOW_STAGE=$(1) $(FLOW_OPENROAD) $(FLOW_DIR)/check_mode.tcl > $(FLOW_OUT)/logs/$(1)_$$mode.log 2>&1 \
    || { tail -20 $(FLOW_OUT)/logs/$(1)_$$mode.log; exit 1; }; \
done
endef

# MACRO VIEWS
FLOW_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
$(foreach macro,$(FLOW_MACROS),$(call content_stamp,$(macro).lib,$(FLOW_NLDM)/$(macro).lib $(FLOW_DIR)/strip_liberty.py))

$(FLOW_OUT)/lib/%.lib: $(FLOW_STAMPS)/%.lib.sha256 | $(FLOW_NLDM)/%.lib $(FLOW_DIR)/strip_liberty.py
	$(FLOW_PYTHON) $(FLOW_DIR)/strip_liberty.py $(FLOW_NLDM)/$*.lib $@

# SYNTHESIS
SYNTH_INPUTS := $(DESIGN_FILES) $(FLOW_LIST) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(FLOW_SETTINGS) $(FLOW_DIR)/settings/synth.tcl
$(call content_stamp,1_synth,$(SYNTH_INPUTS))
$(call content_stamp,cells_by_unit,$(SYNTH_INPUTS) $(FLOW_DIR)/cells_by_unit.py)

$(FLOW_OUT)/1_synth.v: $(FLOW_STAMPS)/1_synth.sha256 $(FLOW_MACRO_LIBS) | $(SYNTH_INPUTS)
	$(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(FLOW_OUT)/logs/1_synth.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/1_synth.log; false)

$(FLOW_OUT)/cells_by_unit.txt: $(FLOW_STAMPS)/cells_by_unit.sha256 $(FLOW_MACRO_LIBS) | $(SYNTH_INPUTS) $(FLOW_DIR)/cells_by_unit.py
	SYNTH_COUNT=1 $(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(FLOW_OUT)/logs/1_synth_units.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/1_synth_units.log; false)
	$(FLOW_PYTHON) $(FLOW_DIR)/cells_by_unit.py $(FLOW_OUT)/reports/synth_units.json $(FLOW_OUT)/lib $@

synth: $(FLOW_OUT)/1_synth.v $(FLOW_OUT)/cells_by_unit.txt

# FLOORPLAN
FLOORPLAN_SCRIPTS := $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/settings/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/pins.tcl \
  $(FLOW_DIR)/bus_regions.tcl $(FLOW_DIR)/layout_picture.py
FLOORPLAN_INPUTS := $(FLOORPLAN_SCRIPTS) $(FLOW_DIR)/check_mode.tcl $(FLOW_LIBRARY) $(FLOW_SDC)
$(call content_stamp,2_floorplan,$(FLOORPLAN_INPUTS))

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/1_synth.v $(FLOW_STAMPS)/2_floorplan.sha256 | $(FLOORPLAN_INPUTS)
	$(FLOW_OPENROAD) $(FLOW_DIR)/floorplan.tcl > $(FLOW_OUT)/logs/2_floorplan.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/2_floorplan.log; false)
	$(call check_modes,2_floorplan)

floorplan: $(FLOW_OUT)/2_floorplan.odb

# POWER GRID
PDN_INPUTS := $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/settings/pdn.tcl $(FLOW_LIBRARY)
$(call content_stamp,3_pdn,$(PDN_INPUTS))

$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/2_floorplan.odb $(FLOW_STAMPS)/3_pdn.sha256 | $(PDN_INPUTS)
	$(FLOW_OPENROAD) $(FLOW_DIR)/pdn.tcl > $(FLOW_OUT)/logs/3_pdn.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/3_pdn.log; false)

pdn: $(FLOW_OUT)/3_pdn.odb

# Supply sources for sign-off's drop analysis, from the bump plan and the top straps.
sources: $(FLOW_OUT)/3_pdn.odb $(FLOW_DIR)/bump_sources.py
	$(FLOW_PYTHON) $(FLOW_DIR)/bump_sources.py $(FLOW_OUT)/reports/top_straps.txt signoff/sources.toml

# PLACEMENT
PLACE_INPUTS := $(FLOW_DIR)/place.tcl $(FLOW_DIR)/settings/place.tcl $(FLOW_DIR)/check_mode.tcl $(FLOW_PLACE_STAMP) \
  $(FLOW_LIBRARY) $(FLOW_SDC)
$(call content_stamp,4_place,$(PLACE_INPUTS))

$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/3_pdn.odb $(FLOW_STAMPS)/4_place.sha256 | $(PLACE_INPUTS)
	$(FLOW_OPENROAD) $(FLOW_DIR)/place.tcl > $(FLOW_OUT)/logs/4_place.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/4_place.log; false)
	$(call check_modes,4_place)

place: $(FLOW_OUT)/4_place.odb

# TIMING REPAIR
RESIZE_INPUTS := $(FLOW_DIR)/resize.tcl $(FLOW_DIR)/settings/place.tcl $(FLOW_DIR)/check_mode.tcl $(FLOW_RESIZE_STAMP) \
  $(FLOW_LIBRARY) $(FLOW_SDC)
$(call content_stamp,5_resize,$(RESIZE_INPUTS))

$(FLOW_OUT)/5_resize.odb: $(FLOW_OUT)/4_place.odb $(FLOW_STAMPS)/5_resize.sha256 | $(RESIZE_INPUTS)
	$(FLOW_OPENROAD) $(FLOW_DIR)/resize.tcl > $(FLOW_OUT)/logs/5_resize.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/5_resize.log; false)
	$(call check_modes,5_resize)

resize: $(FLOW_OUT)/5_resize.odb

# A copy of the placed design with one port moved to the wrong edge must fail the
# floorplan check; the target fails if the check passes it.
check-floorplan-demo: $(FLOW_OUT)/4_place.odb
	$(OPENROAD) -python -no_init -exit $(FLOW_DIR)/move_pin.py $(FLOW_OUT)/4_place.odb $(FLOW_OUT)/demo_moved_pin.odb cur_valid
	! $(FLOW_PYTHON) scripts/check_floorplan.py $(FLOW_OUT) --database $(FLOW_OUT)/demo_moved_pin.odb
	$(OPENROAD) -python -no_init -exit $(FLOW_DIR)/swap_threshold.py $(FLOW_OUT)/4_place.odb $(FLOW_OUT)/demo_slvt.odb
	! $(FLOW_PYTHON) scripts/check_floorplan.py $(FLOW_OUT) --database $(FLOW_OUT)/demo_slvt.odb
include $(FLOW_DIR)/late.mk
