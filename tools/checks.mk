# SIMULATION CHECKS
# Each check writes its log under build/checks and fails unless the simulation ended
# cleanly and the bench printed its PASS line, so a bench that cannot run never passes.
CHECKS := build/checks
CHECK_SEED ?= 1
SIMULATE = $(PIN) poppy sim --threads 1 --timescale 1ns/1ps --seed $(CHECK_SEED)

.PHONY: check-occ check-xprop check-xprop-rtl check-xprop-netlist check-scan

# KIT CELL MODELS
# The kit models its RVT cells only. The LVT and SLVT models are renamed copies without
# the shared primitives, made at run time and never kept in the repository.
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODEL_FILES := $(sort $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v)) $(KIT_MODELS)/empty.v
CELL_MODELS := $(CHECKS)/cells/cells_R.v $(CHECKS)/cells/cells_L.v $(CHECKS)/cells/cells_SL.v
MACRO_MODELS := $(sort $(wildcard tb/macros/*.v))

$(CHECKS)/cells/cells_R.v: $(KIT_MODEL_FILES)
	mkdir -p $(@D)
	cat $^ > $@

$(CHECKS)/cells/cells_%.v: $(CHECKS)/cells/cells_R.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

NETLIST_LIBRARIES = $(addprefix -v ,$(CELL_MODELS) $(MACRO_MODELS)) -nospecify

# OCC NETLIST SIMULATION
# Until the flow has synthesized the block, the OCC is synthesized alone.
OCC_SOURCES := rtl/occ.sv rtl/sync_bit.sv rtl/clock_gate.sv rtl/clock_mux.sv
OCC_NETLIST ?= $(if $(wildcard $(BUILD)/1_synth.v),$(BUILD)/1_synth.v,$(CHECKS)/occ/occ_synth.v)
OCC_TRIALS ?= 256

CHECK_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBRARIES = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	--lib $(firstword $(wildcard $(CHECK_KIT)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

$(CHECKS)/occ/occ_synth.v: $(OCC_SOURCES) tools/checks.mk
	mkdir -p $(@D)
	$(PIN) gatesyn --top occ $(CHECK_LIBRARIES) --period 709 --same-polarity --registers keep \
		--dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --dont-use 'SDF*' --dont-use 'ICG*' \
		-o $@ $(OCC_SOURCES) > $(@D)/occ_synth.log 2>&1 || { tail -20 $(@D)/occ_synth.log; exit 1; }

check-occ: $(OCC_NETLIST) $(CELL_MODELS)
	mkdir -p $(CHECKS)/occ
	$(SIMULATE) $$(grep -q '^module eupheme_rxde' $(OCC_NETLIST) && echo +define+BLOCK_NETLIST) +trials=$(OCC_TRIALS) \
		tests/occ/occ_netlist_tb.sv $(OCC_NETLIST) $(NETLIST_LIBRARIES) --top occ_netlist_tb > $(CHECKS)/occ/occ_sim.log 2>&1; \
	scripts/check_result.sh $$? $(CHECKS)/occ/occ_sim.log "PASS occ"

# FOUR-STATE RESET SIMULATION
XPROP_NETLIST ?= $(BUILD)/1_synth.v

check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl:
	mkdir -p $(CHECKS)/xprop
	$(SIMULATE) +label=rtl tests/xprop/xprop_tb.sv $(RTL) $(addprefix -v ,$(sort $(wildcard tb/cells/*.v)) $(MACRO_MODELS)) \
		--top xprop_tb > $(CHECKS)/xprop/xprop_rtl.log 2>&1; \
	scripts/check_result.sh $$? $(CHECKS)/xprop/xprop_rtl.log "PASS xprop"

check-xprop-netlist: $(XPROP_NETLIST) $(CELL_MODELS)
	mkdir -p $(CHECKS)/xprop
	$(SIMULATE) +label=netlist tests/xprop/xprop_tb.sv $(XPROP_NETLIST) $(NETLIST_LIBRARIES) \
		--top xprop_tb > $(CHECKS)/xprop/xprop_netlist.log 2>&1; \
	scripts/check_result.sh $$? $(CHECKS)/xprop/xprop_netlist.log "PASS xprop"

# SCAN SHIFT SIMULATION
SCAN_NETLIST ?= $(BUILD)/6_final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt

check-scan: $(CELL_MODELS)
	mkdir -p $(CHECKS)/scan
	$(SIMULATE) +chains=$(SCAN_CHAINS) tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(NETLIST_LIBRARIES) \
		--top scan_shift_tb > $(CHECKS)/scan/scan_sim.log 2>&1; \
	scripts/check_result.sh $$? $(CHECKS)/scan/scan_sim.log "PASS scan"

# TIMED OCC SIMULATION
# The routed netlist with each corner's SDF, the late delays at SS and the early ones at
# FF. Timing checks only report, and scripts/occ_timing_checks.py judges their rows.
# Periods and phases are held to the skew of each tree in the clock report.
OCC_TIMED := $(CHECKS)/occ_timed
OCC_TIMED_NETLIST ?= $(BUILD)/final.v
OCC_TIMED_TRIALS ?= 128
OCC_TIMED_LEAVES ?= 64
CLOCK_LOG ?= $(BUILD)/check_clocks.log
sdf_delays_ss := max
sdf_delays_ff := min

.PHONY: check-occ-timed check-occ-timed-ss check-occ-timed-ff
check-occ-timed: check-occ-timed-ss check-occ-timed-ff

$(OCC_TIMED)/occ_leaves.svh: $(OCC_TIMED_NETLIST) scripts/clock_leaves.py tools/checks.mk
	mkdir -p $(@D)
	python3 scripts/clock_leaves.py $(OCC_TIMED_NETLIST) $(OCC_TIMED_LEAVES) $@

check-occ-timed-ss check-occ-timed-ff: check-occ-timed-%: $(OCC_TIMED)/occ_leaves.svh $(BUILD)/final_%.sdf $(CELL_MODELS)
	core=$$(awk '$$1 == "func" && $$2 == "core_clk" { print $$6 }' $(CLOCK_LOG)); \
	rx=$$(awk '$$1 == "func" && $$2 == "rx_clk" { print $$6 }' $(CLOCK_LOG)); \
	if [ -z "$$core" ] || [ -z "$$rx" ]; then echo "FAIL: no func skew of core_clk and rx_clk in $(CLOCK_LOG)"; exit 1; fi; \
	$(SIMULATE) +incdir+$(OCC_TIMED) +trials=$(OCC_TIMED_TRIALS) +corner=$* +core_skew_ps=$$core +rx_skew_ps=$$rx \
		tests/occ/occ_timed_tb.sv $(OCC_TIMED_NETLIST) $(addprefix -v ,$(CELL_MODELS) $(MACRO_MODELS)) \
		-sdf $(sdf_delays_$*):occ_timed_tb.dut=$(BUILD)/final_$*.sdf -tchk_report $(OCC_TIMED)/timing_checks_$*.txt \
		--top occ_timed_tb > $(OCC_TIMED)/occ_timed_$*.log 2>&1; \
	scripts/check_result.sh $$? $(OCC_TIMED)/occ_timed_$*.log "PASS occ timed"; simulation=$$?; \
	grep '^\[sdf\]' $(OCC_TIMED)/occ_timed_$*.log | cut -c1-400; \
	python3 scripts/occ_timing_checks.py $(OCC_TIMED)/timing_checks_$*.txt $(OCC_TIMED)/occ_timed_$*.log; \
	checks=$$?; test $$simulation -eq 0 && test $$checks -eq 0

# A copy of the netlist whose core OCC gate has no latch: an OA21 gives clock AND
# (enable OR test enable). The timed simulation must fail on it.
$(OCC_TIMED)/final_latch_bypassed.v: $(BUILD)/final.v
	mkdir -p $(@D)
	sed -e '/u_occ_core\.occ_clock_gate\.u_icg /,/;/{s/ICGx2_ASAP7_75t_SL/OA21x2_ASAP7_75t_SL/;s/\.ENA(/.A1(/;s/\.SE(/.A2(/;s/\.CLK(/.B(/;s/\.GCLK(/.Y(/}' \
		$< > $@
	grep -q 'OA21x2_ASAP7_75t_SL \\u_occ_core\.occ_clock_gate\.u_icg ' $@

# PREMISES OF MUTANTS 94 AND 96
# The premise checker binds into every engine, which sign-off's bench may not do, so it
# runs here: each of the bench's runs (read from design.json) in the simulator, with the
# checker added. A run fails on a nonzero exit, an ERROR line (a failed assertion), a
# BENCH FAIL line or a missing BENCH PASS line. PREMISES_CHECKER names the checker, so
# that a broken copy can be given to see the check fail.
# PREMISES_SOURCE and PREMISES_DESIGN point it at another copy of the sources.
PREMISES_SOURCE ?= .
PREMISES_DESIGN ?= design.json
PREMISES := build/checks/premises$(if $(filter .,$(PREMISES_SOURCE)),,_$(notdir $(patsubst %/src,%,$(PREMISES_SOURCE))))
PREMISES_CHECKER ?= tb/engine_premises.sv
PREMISES_PERIOD_NS ?= 0.709

.PHONY: check-premises
check-premises:
	mkdir -p $(PREMISES)
	sed -e 's#^#$(PREMISES_SOURCE)/#' -e 's#^.*/tb/eupheme_rxde_tb\.sv$$#$(PREMISES_CHECKER)\n&#' \
		$(PREMISES_SOURCE)/tb/tb.f > $(PREMISES)/files.f
	grep -qx '$(PREMISES_CHECKER)' $(PREMISES)/files.f
	python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
		$(PREMISES_DESIGN) > $(PREMISES)/runs.txt
	test -s $(PREMISES)/runs.txt
	failed=0; count=0; \
	while read -r args; do \
		count=$$((count + 1)); name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
		$(SIMULATE) $$args +period_ns=$(PREMISES_PERIOD_NS) -f $(PREMISES)/files.f --top eupheme_rxde_tb \
			> $(PREMISES)/$$name.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] || grep -q -e '^ERROR' -e 'BENCH FAIL' $(PREMISES)/$$name.log \
			|| ! grep -q '^BENCH PASS' $(PREMISES)/$$name.log; then \
			failed=$$((failed + 1)); echo "FAIL premises $$args (exit $$status)"; \
			grep -e '^ERROR' -e 'BENCH FAIL' $(PREMISES)/$$name.log | head -3; \
		else echo "pass premises $$args"; fi; \
	done < $(PREMISES)/runs.txt; \
	echo "premises: $$((count - failed)) of $$count runs pass with the checker bound"; test $$failed -eq 0

# CROSSING ASSERTIONS
# The Gray pointer and held word checkers bind into the crossings, which sign-off's bench
# may not do, so they run here like the premise checker: each of the bench's runs, with
# the checkers added. The RTL and bench come from CROSSING_SOURCE and the file list from
# its tb/tb.f. CROSSING_PATCH is applied to a copy of the sources, to see the check fail. A run fails on a nonzero exit,
# a time-out, an ERROR line, a BENCH FAIL line, a missing BENCH PASS line or a count of
# bound checkers other than CROSSING_CHECKERS.
CROSSING_SOURCE ?= .
CROSSING_DESIGN ?= design.json
CROSSING_PATCH ?=
CROSSING_CHECKERS ?= 11
CROSSING_CPUS ?= 12-14
CROSSING_SECONDS ?= 600
CROSSING_NAME ?= $(if $(filter .,$(CROSSING_SOURCE)),rtl,$(notdir $(patsubst %/src,%,$(CROSSING_SOURCE))))$(if $(CROSSING_PATCH),_$(basename $(notdir $(CROSSING_PATCH))))
CROSSING := build/checks/crossing/$(CROSSING_NAME)
CROSSING_TREE := $(if $(CROSSING_PATCH),$(CROSSING)/src,$(CROSSING_SOURCE))
CROSSING_SIMULATE = timeout $(CROSSING_SECONDS) taskset -c $(CROSSING_CPUS) poppy sim --threads 1 --timescale 1ns/1ps --seed $(CHECK_SEED)

.PHONY: check-crossing-assertions
check-crossing-assertions:
	rm -rf $(CROSSING)
	mkdir -p $(CROSSING)
	test -f $(CROSSING_SOURCE)/tb/tb.f
	$(if $(CROSSING_PATCH),mkdir -p $(CROSSING)/src && cp -r $(CROSSING_SOURCE)/rtl $(CROSSING_SOURCE)/tb $(CROSSING)/src/)
	$(if $(CROSSING_PATCH),patch -d $(CROSSING)/src -p1 --no-backup-if-mismatch < $(CROSSING_PATCH))
	sed -e 's#^#$(CROSSING_TREE)/#' -e 's#^.*/tb/eupheme_rxde_tb\.sv$$#tb/crossing_assertions.sv\n&#' \
		$(CROSSING_TREE)/tb/tb.f > $(CROSSING)/files.f
	grep -qx 'tb/crossing_assertions.sv' $(CROSSING)/files.f
	python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
		$(CROSSING_DESIGN) > $(CROSSING)/runs.txt
	test -s $(CROSSING)/runs.txt
	failed=0; count=0; \
	while read -r args; do \
		count=$$((count + 1)); log=$(CROSSING)/$$(echo "$$args" | tr -d '+' | tr ' =' '_-').log; \
		$(CROSSING_SIMULATE) $$args -f $(CROSSING)/files.f --top eupheme_rxde_tb < /dev/null > $$log 2>&1; status=$$?; \
		bound=$$(grep -c '^CHECKER .* bound$$' $$log); \
		if [ $$status -ne 0 ] || [ $$bound -ne $(CROSSING_CHECKERS) ] || grep -q -e '^ERROR' -e 'BENCH FAIL' $$log \
			|| ! grep -q '^BENCH PASS' $$log; then \
			failed=$$((failed + 1)); echo "FAIL crossings $$args (exit $$status, $$bound checkers bound)"; \
			grep -e '^ERROR' -e 'BENCH FAIL' $$log | head -3; \
		else echo "pass crossings $$args ($$bound checkers bound)"; fi; \
	done < $(CROSSING)/runs.txt; \
	echo "crossings: $$((count - failed)) of $$count runs pass with the checkers bound"; test $$failed -eq 0
