DESIGN := eupheme_rxde
BUILD := build/$(DESIGN)
NUM_ENGINES ?= 3
THREADS ?= 8
CPUS ?= 0-7
PIN = taskset -c $(CPUS)

RTL := rtl/rxde_pkg.sv $(filter-out rtl/rxde_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIGNOFF := signoff/$(DESIGN).toml

include tools/tools.mk
-include model/model.mk

.PHONY: all synth floorplan scan pdn place early check-floorplan check-slvt picture clean FORCE
all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb

$(BUILD):
	mkdir -p $@

# INPUT STAMPS
# A stamp holds the checksums of a stage's inputs and its settings. It is rewritten
# only when they change, so a stage runs again for new content, never for a new date.
FLOW_SETUP := flow/setup.tcl tools/tools.mk
INPUTS_synth := $(RTL) tools/synth.tcl $(wildcard constraints/*.sdc) tools/tools.mk
SETTINGS_synth := NUM_ENGINES=$(NUM_ENGINES)
INPUTS_floorplan := $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_SETUP)
INPUTS_scan := $(BUILD)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_SETUP)
INPUTS_pdn := $(BUILD)/3_scan.odb flow/pdn.tcl $(FLOW_SETUP)
INPUTS_place := $(BUILD)/4_pdn.odb flow/place.tcl $(wildcard constraints/*.sdc) $(FLOW_SETUP)

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v
$(BUILD)/scan.stamp: $(BUILD)/2_floorplan.odb
$(BUILD)/pdn.stamp: $(BUILD)/3_scan.odb
$(BUILD)/place.stamp: $(BUILD)/4_pdn.odb

$(BUILD)/%.stamp: FORCE | $(BUILD)
	@{ sha256sum $(INPUTS_$*); echo "$(SETTINGS_$*)"; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$* inputs changed"; fi

# STAGES
$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	$(synthesize)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(call layout,flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_scan.odb: $(BUILD)/scan.stamp
	$(call layout,flow/scan_swap.tcl,3_scan)

$(BUILD)/4_pdn.odb: $(BUILD)/pdn.stamp
	$(call layout,flow/pdn.tcl,4_pdn)

$(BUILD)/5_place.odb: $(BUILD)/place.stamp
	$(call layout,flow/place.tcl,5_place)

# CHECKS
early: $(BUILD)/5_place.odb
	signoff run $(SIGNOFF) --early $(BUILD)/5_place.def

CHECK_DEF ?= $(BUILD)/5_place.def
$(BUILD)/5_place.def: $(BUILD)/5_place.odb

check-floorplan: export CHECK_DEF := $(CHECK_DEF)
check-floorplan: $(CHECK_DEF)
	$(call layout,scripts/check_floorplan.tcl,check_floorplan)
	@grep -E "^(PASS|FAIL)" $(BUILD)/check_floorplan.log

check-slvt: $(BUILD)/1_synth.v
	python3 scripts/check_slvt.py $(BUILD)/1_synth.v

FORCE:

picture: $(BUILD)/5_place.def
	PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/5_place.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1

clean:
	rm -rf $(BUILD)
