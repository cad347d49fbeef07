DESIGN := eupheme_rxde
BUILD := build/$(DESIGN)
NUM_ENGINES ?= 3
THREADS ?= 8
CPUS ?= 0-7
PIN = taskset -c $(CPUS)
PYTHON_EXE ?= python3

HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift capture
HANDOFF_SDC := $(HANDOFF_MODES:%=$(HANDOFF)/$(DESIGN)_%.sdc)

RTL := rtl/rxde_pkg.sv $(filter-out rtl/rxde_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIGNOFF := signoff/$(DESIGN).toml

.PHONY: all synth floorplan scan pdn place finish handoff early check-floorplan check-slvt picture clean FORCE
all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb
finish: $(BUILD)/final.gds $(BUILD)/final.png views sdf

$(BUILD):
	mkdir -p $@

# INPUT STAMPS
# A stamp holds the checksums of a stage's inputs and its settings. It is rewritten
# only when they change, so a stage runs again for new content, never for a new date.
FLOW_SETUP := flow/setup.tcl tools/tools.mk
INPUTS_synth := $(RTL) tools/synth.tcl $(wildcard constraints/*.sdc) tools/tools.mk
SETTINGS_synth := NUM_ENGINES=$(NUM_ENGINES)
INPUTS_floorplan := $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_SETUP)
INPUTS_scan := $(BUILD)/2_floorplan.odb flow/scan_swap.tcl flow/scan_stitch.tcl $(FLOW_SETUP)
INPUTS_pdn := $(BUILD)/3_scan.odb flow/pdn.tcl $(FLOW_SETUP)
INPUTS_place := $(BUILD)/4_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(wildcard constraints/*.sdc) $(FLOW_SETUP)

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v
$(BUILD)/scan.stamp: $(BUILD)/2_floorplan.odb
$(BUILD)/pdn.stamp: $(BUILD)/3_scan.odb
$(BUILD)/place.stamp: $(BUILD)/4_pdn.odb

$(BUILD)/%.stamp: FORCE | $(BUILD)
	@{ sha256sum $(INPUTS_$*); echo "$(SETTINGS_$*)"; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$* inputs changed"; fi

include tools/tools.mk
include tools/late.mk
include tools/checks.mk
-include tools/equiv.mk
-include model/model.mk
-include formal/formal.mk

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

$(BUILD)/5_place.def: $(BUILD)/5_place.odb
$(BUILD)/7_route.def: $(BUILD)/7_route.odb
$(BUILD)/final.def: $(BUILD)/final.odb

# GDS AND PICTURES
# KLayout merges the cells' layouts into the routed DEF. OpenROAD draws the pictures
# from a DEF, since it can't read the layout database.
$(BUILD)/%.gds: $(BUILD)/%.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BUILD)/$*.def $@ > $(BUILD)/$*_gds.log 2>&1 || { tail -30 $(BUILD)/$*_gds.log; exit 1; }

draw = env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) openroad -no_splash -exit flow/picture.tcl \
	> $(3) 2>&1 || { tail -30 $(3); exit 1; }

$(BUILD)/final.png: $(BUILD)/final.odb flow/picture.tcl
	$(call draw,$(BUILD)/final.def,$@,$(BUILD)/final_picture.log)

picture: $(BUILD)/5_place.odb
	$(call draw,$(BUILD)/5_place.def,$(BUILD)/5_place.png,$(BUILD)/picture.log)

# HAND-OFF
# The finished layout's views under the design's name, with a manifest of their sizes,
# checksums, commit and run. RUN names the run in the manifest. The SDF files come from
# the rule that writes final_ss.sdf and final_ff.sdf.
RUN ?=
HANDOFF_VIEWS := database:all:$(DESIGN).odb def:all:$(DESIGN).def gds:all:$(DESIGN).gds lef:all:$(DESIGN).lef \
	netlist:all:$(DESIGN).v spef:SS,FF:$(DESIGN).spef liberty:SS:$(DESIGN)_slow.lib liberty:FF:$(DESIGN)_fast.lib \
	sdf:SS:$(DESIGN)_ss.sdf sdf:FF:$(DESIGN)_ff.sdf $(foreach mode,$(HANDOFF_MODES),sdc:$(mode):$(DESIGN)_$(mode).sdc)
EXTRACTION_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

copy = mkdir -p $(@D) && cp $< $@

$(HANDOFF)/$(DESIGN).%: $(BUILD)/final.%
	$(copy)
$(HANDOFF)/$(DESIGN).lef: $(BUILD)/$(DESIGN).lef
	$(copy)
$(HANDOFF)/$(DESIGN)_%.lib: $(BUILD)/$(DESIGN)_%.lib
	$(copy)
$(HANDOFF)/$(DESIGN)_%.sdf: $(BUILD)/final_%.sdf
	$(copy)

handoff: $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/$(lastword $(subst :, ,$(view)))) check-handoff-sdc
	python3 scripts/handoff_manifest.py $(HANDOFF) --build $(BUILD) --run "$(RUN)" \
		--rules $(EXTRACTION_RULES) $(addprefix --check ,$(SDC_CHECK_LOGS)) $(HANDOFF_VIEWS)

# CHECKS
early: $(BUILD)/5_place.odb
	signoff run $(SIGNOFF) --early $(BUILD)/5_place.def

CHECK_DEF ?= $(BUILD)/5_place.def

check-floorplan: $(CHECK_DEF)
	export CHECK_DEF=$(CHECK_DEF); $(call layout,scripts/check_floorplan.tcl,check_floorplan)
	@grep -E "^(PASS|FAIL)" $(BUILD)/check_floorplan.log

SLVT_NETLIST ?= $(BUILD)/1_synth.v
check-slvt: $(SLVT_NETLIST)
	python3 scripts/check_slvt.py $(SLVT_NETLIST)

# CI
# The function runs and the early sign-off run on their own cores while the flow runs
# through detailed routing.
SIGNOFF_CPUS ?= 8-14
CI_OUT := build/signoff
SIGNOFF_PIN = taskset -c $(SIGNOFF_CPUS)

# Only PASS, OPEN and PARTIAL let a run through. A run that ends without its verdict fails.
signoff_verdict = grep -E "^SIGNOFF (PASS|OPEN|PARTIAL)" $(1) || { tail -40 $(1); exit 1; }

.PHONY: ci ci-function ci-route ci-early ci-gate signoff signoff-built signoff-run signoff-scripts
ci:
	mkdir -p $(CI_OUT)
	$(MAKE) -k -j3 ci-function ci-early ci-route
	$(MAKE) check-floorplan
	$(MAKE) check-premises
	$(MAKE) check-crossing-assertions
	$(MAKE) ci-gate
	$(MAKE) check-repair-config
	$(MAKE) equiv

ci-function:
	mkdir -p $(CI_OUT)
	$(SIGNOFF_PIN) signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/ci_function \
		> $(CI_OUT)/ci_function.log 2>&1; status=$$?; \
		$(call signoff_verdict,$(CI_OUT)/ci_function.log); exit $$status

ci-early: $(BUILD)/5_place.odb
	mkdir -p $(CI_OUT)
	$(SIGNOFF_PIN) signoff run $(SIGNOFF) --early $(BUILD)/5_place.def --out $(CI_OUT)/ci_early \
		> $(CI_OUT)/ci_early.log 2>&1; status=$$?; \
		$(call signoff_verdict,$(CI_OUT)/ci_early.log); exit $$status

ci-route: $(BUILD)/8_eco.odb

ci-gate: $(BUILD)/8_eco.odb
	python3 scripts/flow_gate.py --flow $(DESIGN) $(BUILD)/8_eco.figures signoff/pending

# SIGN-OFF
# A clean build to GDS and the hand-off folder, then the whole sign-off run and, beside
# it on the cores of CPUS, the project's own scripts. Four jobs let the timing audits of
# two modes run side by side, about an hour each at 160,000 cells. The machine peaked at
# 38.7 GB during R24's run, a CI run beside it included.
SIGNOFF_JOBS ?= 4
# SIGNOFF_FLAGS=--release applies the release bars (nothing may be open); --record
# renews runs/signoff.csv. A release is made by 'make signoff SIGNOFF_FLAGS=--release RUN=name'
# from a clean checkout.
SIGNOFF_FLAGS ?=

signoff:
	rm -rf $(BUILD)
	$(MAKE) finish
	$(MAKE) signoff-built

# The steps of make signoff after the build, for a build made from a clean checkout.
signoff-built:
	$(MAKE) handoff
	$(MAKE) -k -j2 signoff-run signoff-scripts

signoff-run:
	mkdir -p $(CI_OUT)
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(CI_OUT)/$(DESIGN).log 2>&1; \
		status=$$?; tail -30 $(CI_OUT)/$(DESIGN).log; exit $$status

signoff-scripts:
	$(MAKE) -k check-occ check-xprop check-scan check-clocks check-occ-timed check-floorplan check-slvt check-premises \
		check-crossing-assertions \
		check-repair-config REPAIR_CONFIG_DBS="$(BUILD)/7_route.odb $(BUILD)/8_eco.odb $(BUILD)/final.odb" \
		SCAN_NETLIST=$(BUILD)/final.v OCC_NETLIST=$(BUILD)/final.v XPROP_NETLIST=$(BUILD)/final.v \
		CLOCK_DB=$(BUILD)/final.odb CLOCK_SPEF=$(BUILD)/final.spef CHECK_DEF=$(BUILD)/final.def \
		SLVT_NETLIST=$(BUILD)/final.def

FORCE:

clean:
	rm -rf $(BUILD)
