# LATE STAGES
# Clock trees, routing, the ECO on the routed layout and finish. The layout scripts take options that only
# the layout tool knows from tools/hooks.
LAYOUT_HOOKS ?= tools/hooks
late_layout = $(PIN) env BUILD=$(BUILD) THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -exit $(1) \
	> $(BUILD)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(2).log; exit 1; }

.PHONY: cts route views sdf eco check-clocks check-repair-config
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb
views: $(BUILD)/$(DESIGN).lef $(BUILD)/$(DESIGN)_slow.lib $(BUILD)/$(DESIGN)_fast.lib
eco: $(BUILD)/8_eco.odb

# Each stage counts only its own hook among its inputs.
LATE_SETUP := $(FLOW_SETUP) flow/fast_corner.tcl flow/clock_tree.tcl flow/report.tcl flow/constraints.tcl \
	$(wildcard constraints/*.sdc)
INPUTS_cts := $(BUILD)/5_place.odb flow/cts.tcl $(LATE_SETUP) $(wildcard tools/hooks/cts.tcl)
INPUTS_route := $(BUILD)/6_cts.odb flow/route.tcl flow/route_figures.tcl $(LATE_SETUP)
INPUTS_eco := $(BUILD)/7_route.odb flow/eco.tcl flow/route_figures.tcl $(LATE_SETUP) $(wildcard $(LAYOUT_HOOKS)/eco.tcl)
INPUTS_finish := $(BUILD)/8_eco.odb flow/finish.tcl $(LATE_SETUP)

$(BUILD)/cts.stamp: $(BUILD)/5_place.odb
$(BUILD)/route.stamp: $(BUILD)/6_cts.odb
$(BUILD)/eco.stamp: $(BUILD)/7_route.odb
$(BUILD)/finish.stamp: $(BUILD)/8_eco.odb

$(BUILD)/6_cts.odb: $(BUILD)/cts.stamp
	$(call late_layout,flow/cts.tcl,6_cts)

$(BUILD)/7_route.odb: $(BUILD)/route.stamp
	$(call late_layout,flow/route.tcl,7_route)

$(BUILD)/final.odb: $(BUILD)/finish.stamp
	$(call late_layout,flow/finish.tcl,final)

$(BUILD)/8_eco.odb: $(BUILD)/eco.stamp
	$(call late_layout,flow/eco.tcl,8_eco)

# HAND-OFF VIEWS
# Each timing view is written in a session that loads its own corner alone.
view_session = $(PIN) env BUILD=$(BUILD) THREADS=$(THREADS) $(1) laypnr -exit $(2) > $(3) 2>&1

$(BUILD)/$(DESIGN).lef: $(BUILD)/final.odb
$(BUILD)/$(DESIGN)_%.lib: $(BUILD)/final.odb flow/views.tcl flow/corners.tcl
	$(call view_session,VIEW_CORNER=$*,flow/views.tcl,$(BUILD)/views_$*.log) \
		|| { tail -30 $(BUILD)/views_$*.log; exit 1; }

# HAND-OFF CONSTRAINTS
# Each mode's file is written from the committed SDC on the final layout, with the budget
# helper's reference registers named in it, beside the worst slack of each path group.
SDC_CHECK := $(BUILD)/sdc_check

$(HANDOFF)/$(DESIGN)_%.sdc: $(BUILD)/final.odb $(wildcard constraints/*.sdc) flow/handoff_sdc.tcl flow/corners.tcl \
		flow/group_slack.tcl
	mkdir -p $(@D) $(SDC_CHECK)
	$(call view_session,HANDOFF_MODE=$* HANDOFF_SDC=$@ HANDOFF_FIGURES=$(SDC_CHECK)/$*_committed.txt,\
		flow/handoff_sdc.tcl,$(BUILD)/handoff_$*.log) || { tail -30 $(BUILD)/handoff_$*.log; exit 1; }

# Each file is read alone into a fresh session of the same kind, and the worst slack of
# every path group at SS and FF must equal that of the committed SDC. SDC_CHECK_DIR points
# the check at other files, such as a damaged copy.
SDC_CHECK_DIR ?= $(HANDOFF)
SDC_CHECK_LOGS := $(HANDOFF_MODES:%=$(SDC_CHECK)/%_handoff.log)

.PHONY: check-handoff-sdc
check-handoff-sdc: $(HANDOFF_SDC) $(HANDOFF_MODES:%=$(SDC_CHECK_DIR)/$(DESIGN)_%.sdc)
	@failures=0; for mode in $(HANDOFF_MODES); do \
		log=$(SDC_CHECK)/$${mode}_handoff.log; \
		$(call view_session,CHECK_MODE=$$mode CHECK_SDC=$(SDC_CHECK_DIR)/$(DESIGN)_$$mode.sdc \
			CHECK_REFERENCE=$(SDC_CHECK)/$${mode}_committed.txt CHECK_FIGURES=$(SDC_CHECK)/$${mode}_handoff.txt,\
			scripts/check_handoff_sdc.tcl,$$log) || failures=$$((failures + 1)); \
		grep -E "^(PASS|FAIL)" $$log || tail -5 $$log; \
	done; \
	[ $$failures -eq 0 ] || { echo "FAIL hand-off SDC check: $$failures of $(words $(HANDOFF_MODES)) modes"; exit 1; }

# DELAYS FOR SIMULATION
# One SDF a corner from the routed database and its parasitics, each in a session of its own.
sdf: $(BUILD)/final_ss.sdf $(BUILD)/final_ff.sdf

$(BUILD)/final_ss.sdf $(BUILD)/final_ff.sdf: $(BUILD)/final_%.sdf: $(BUILD)/final.odb flow/sdf.tcl tools/hooks/sdf.tcl
	$(PIN) env BUILD=$(BUILD) THREADS=$(THREADS) SDF_CORNER=$* LAYOUT_HOOKS=tools/hooks laypnr -exit flow/sdf.tcl \
		> $(BUILD)/sdf_$*.log 2>&1 || { tail -30 $(BUILD)/sdf_$*.log; exit 1; }

# CLOCK TREES
# Insertion delay and skew of the core_clk and rx_clk trees in every mode, from the
# routed layout and its extracted parasitics.
CLOCK_DB ?= $(BUILD)/7_route.odb
CLOCK_SPEF ?= $(BUILD)/7_route.spef
CLOCK_LATENCY_LIMIT ?= 380
CLOCK_SKEW_LIMIT ?= 60
check-clocks: $(CLOCK_DB)
	$(PIN) env BUILD=$(BUILD) THREADS=$(THREADS) CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) \
		CLOCK_LATENCY_LIMIT=$(CLOCK_LATENCY_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
		laypnr -exit scripts/clock_report.tcl > $(BUILD)/check_clocks.log 2>&1; \
		status=$$?; grep -E "^(mode|func|shift|capture|PASS|FAIL)" $(BUILD)/check_clocks.log; exit $$status

# REPAIR PRICES
# The tree stage's hook sets the repair's prices; the route, ECO and finish stages read them
# from the database. The check reads each database named in a fresh session and compares.
REPAIR_CONFIG_DBS ?= $(BUILD)/7_route.odb $(BUILD)/8_eco.odb
check-repair-config: $(REPAIR_CONFIG_DBS)
	$(PIN) sh tools/check_repair_config.sh tools/hooks/cts.tcl $(REPAIR_CONFIG_DBS)
