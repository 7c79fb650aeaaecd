# Bukoba-VLU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ifndef FLOW_HOME
$(error FLOW_HOME must point at the OpenROAD flow scripts, which hold the ASAP7 platform)
endif

DESIGN := vlu
BUILD := build/$(DESIGN)
RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))
PLATFORM := flow/settings/common.tcl flow/platform.tcl

export BUILD_DIR := $(BUILD)
export RTL_FILES := $(RTL)

YOSYS := yosys -c
OPENROAD := openroad -no_init -no_splash -exit

SYNTH_INPUTS := $(RTL) flow/settings/common.tcl flow/settings/synth.tcl flow/synth.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(PLATFORM) flow/settings/floorplan.tcl flow/floorplan.tcl flow/pins.tcl \
	flow/scan_swap.tcl
PDN_INPUTS := $(BUILD)/2_floorplan.odb $(PLATFORM) flow/settings/floorplan.tcl flow/settings/pdn.tcl flow/pdn.tcl
PLACE_INPUTS := $(BUILD)/3_pdn.odb $(PLATFORM) $(SDC) flow/settings/place.tcl flow/place.tcl flow/scan_enable.tcl \
	flow/reports.tcl
SCAN_INPUTS := $(BUILD)/4_place.odb $(PLATFORM) flow/settings/floorplan.tcl flow/settings/scan.tcl flow/scan.tcl

.PHONY: flow synth floorplan pdn place scan check-floorplan check-scan picture model bench ci clean FORCE

flow: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
scan: $(BUILD)/5_scan.odb

# Stamp each stage with a hash of its inputs' contents, rewritten only when the hash changes,
# so that a stage is redone for a changed input and never for a touched one
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $* changed"; fi

$(BUILD)/1_synth.inputs: $(SYNTH_INPUTS)
$(BUILD)/2_floorplan.inputs: $(FLOORPLAN_INPUTS)
$(BUILD)/3_pdn.inputs: $(PDN_INPUTS)
$(BUILD)/4_place.inputs: $(PLACE_INPUTS)
$(BUILD)/5_scan.inputs: $(SCAN_INPUTS)

# Run one stage with its log and its run time
define stage
	@mkdir -p $(BUILD)/logs
	@echo "Running $(1)"
	@/usr/bin/time -f "$(1) %e s, %M kB" -o $(BUILD)/logs/$(1).time $(2) > $(BUILD)/logs/$(1).log 2>&1 \
		|| { tail -n 30 $(BUILD)/logs/$(1).log; echo "$(1) failed, see $(BUILD)/logs/$(1).log"; exit 1; }
	@cat $(BUILD)/logs/$(1).time
endef

$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs
	@test -n "$(RTL)" || { echo "No RTL under rtl/"; exit 1; }
	$(call stage,1_synth,$(YOSYS) flow/synth.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.inputs
	$(call stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.inputs
	$(call stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/4_place.odb: $(BUILD)/4_place.inputs
	$(call stage,4_place,$(OPENROAD) flow/place.tcl)

$(BUILD)/5_scan.odb: $(BUILD)/5_scan.inputs
	$(call stage,5_scan,$(OPENROAD) flow/scan.tcl)

check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# Shift a pattern through every chain of the stitched netlist
check-scan: $(BUILD)/5_scan.odb
	scripts/scan_shift_sim $(BUILD)/5_scan.odb 2>&1 | tee $(BUILD)/logs/check_scan.log

# Draw the placed layout as a small PNG for the run records
picture: $(BUILD)/4_place.odb
	PICTURE_DB=$(BUILD)/4_place.odb PICTURE_DUMP=$(BUILD)/reports/4_place.dump \
		$(OPENROAD) scripts/layout_picture.tcl > $(BUILD)/logs/picture.log 2>&1
	python3 scripts/layout_picture.py $(BUILD)/reports/4_place.dump $(BUILD)/reports/4_place.png

# Everything that CI runs: the function checks beside the flow through placement
ci:
	scripts/ci.sh

model:
	$(MAKE) -C model

bench:
	signoff run signoff/vlu.toml --only lock,design,bench

clean:
	rm -rf $(BUILD)
