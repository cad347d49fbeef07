# EQUIVALENCE
# eqcheck proves the last netlist of the flow equal to the RTL in functional mode. It
# refuses paths through a symbolic link and inputs in its own working folder, so it runs
# in the resolved build folder and reads its inputs from in/ below it.
# EQUIV_GOLDEN names a netlist to prove the last one against in place of the RTL, as the
# second step of a proof through the synthesized netlist.
EQUIV_GOLDEN ?=
EQUIV_DIR := $(BUILD)/equiv$(if $(EQUIV_GOLDEN),_netlist)
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 900

.PHONY: equiv

# NETLIST
# The last netlist of the flow: after the ECO, else after routing, else synthesized.
EQUIV_NETLIST ?= $(BUILD)/$(lastword 1_synth.v $(if $(wildcard $(BUILD)/7_route.odb),7_route.v) \
	$(if $(wildcard $(BUILD)/8_eco.odb),8_eco.v) $(if $(wildcard $(BUILD)/final.odb),final.v))

$(BUILD)/7_route.v $(BUILD)/8_eco.v $(BUILD)/final.v: $(BUILD)/%.v: $(BUILD)/%.odb
	printf 'write_verilog -remove_cells {FILLER* TAPCELL*} %s\nexit\n' $@ | $(PIN) laypnr -no_init -db $< \
		> $(BUILD)/$*_netlist.log 2>&1 || { tail -20 $(BUILD)/$*_netlist.log; exit 1; }

# LIBRARIES
EQUIV_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(firstword $(wildcard $(EQUIV_KIT)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_64x64,$(EQUIV_KIT)/$(macro).lib)
comma := ,

# JOB
# Scan is held off, so the scan chains and scan_out are outside the proof. With four clocks
# the control rule must be off, which leaves glitches on clocks and resets and the clock
# domain crossings unchecked here. The crossing check of sign-off covers the crossings.
define EQUIV_JOB
input_paths:
  - ['in/$(if $(EQUIV_GOLDEN),golden,ref).v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst ' ','$(comma) ',$(patsubst %,'%',$(EQUIV_LIBERTY)))]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, rx_clk, ring_clk, scan_clk]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
$(if $(EQUIV_GOLDEN),,hints: ['$(realpath $(BUILD)/stages)'])
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

equiv: export EQUIV_JOB_TEXT = $(EQUIV_JOB)

# PROOF
# The RTL has no scan chains, so scan_out leaves the reference and a copy of the netlist.
# Only exit 0 passes, because a real difference can also end without an answer (exit 2).
equiv: $(EQUIV_NETLIST)
	mkdir -p $(EQUIV_DIR)/in
	$(PIN) gatesyn ref --top $(DESIGN) -G NUM_ENGINES=$(NUM_ENGINES) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/ref.findings --threads $(EQUIV_THREADS) \
		-o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	perl -0777 -pe 's/^(module\s+$(DESIGN)\s*\([^;]*?)(?:,\s*scan_out\b|\bscan_out\s*,)/$$1/m;' \
		-e 's/^(\s*)output(\s*(?:\[[^\]]*\])?\s*scan_out\s*;)/$$1wire$$2/m' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	if [ -n "$(EQUIV_GOLDEN)" ]; then \
		perl -0777 -pe 's/^(module\s+$(DESIGN)\s*\([^;]*?)(?:,\s*scan_out\b|\bscan_out\s*,)/$$1/m;' \
			-e 's/^(\s*)output(\s*(?:\[[^\]]*\])?\s*scan_out\s*;)/$$1wire$$2/m' $(EQUIV_GOLDEN) > $(EQUIV_DIR)/in/golden.v; \
	fi
	printf '%s\n' "$$EQUIV_JOB_TEXT" > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(PIN) eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -h "Verdict" eqcheck.out; echo "$(EQUIV_NETLIST): exit $$status"; exit $$status
