# ECO 1
# Release 1.1 is an ECO on the routed and finished 1.0 database. The RTL, model and bench
# changes are patches that make applies to a copy of rtl/ and tb/. The 1.0 sources and
# scripts stay as they are, so the 1.0 database still rebuilds unchanged. The 1.0 rules
# from the ECO stage on run again in the ECO's folder through a second make with BUILD
# set to it.
ECO := build/$(DESIGN)_eco1
ECO_FROM := $(BUILD)
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
ECO_RTL := $(RTL:%=$(ECO_SOURCE)/%)
ECO_SIGNOFF := signoff/$(DESIGN)_eco1.toml

ifneq ($(BUILD),$(ECO))

.PHONY: eco-source eco-synth

INPUTS_eco1_source := $(ECO_PATCHES) $(RTL) $(sort $(wildcard tb/*.sv tb/*.f tb/cells/*.v tb/macros/*.v))

$(ECO)/%.stamp: FORCE
	@mkdir -p $(ECO)
	@{ sha256sum $(INPUTS_eco1_$*); echo "$(SETTINGS_eco1_$*)"; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "eco $* inputs changed"; fi

# PATCHED SOURCES
$(ECO_SOURCE)/applied: $(ECO)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

eco-source: $(ECO_SOURCE)/applied

# SYNTHESIS OF THE PATCHED RTL
# The 1.0 script and settings, run in the ECO's folder.
$(ECO)/1_synth.v: $(ECO_SOURCE)/applied FORCE
	$(MAKE) BUILD=$(ECO) RTL="$(ECO_RTL)" synth

eco-synth: $(ECO)/1_synth.v

# CONES
# The changed registers' fan-in cones of the new netlist, as edits of the 1.0 layout, and
# the scan chain list with the new register counted.
ECO_LIBERTY = $(filter-out %/fakeram_256x128.lib %/fakeram_256x64.lib %/fakeram_32x46.lib %/fakeregfile_64x64.lib,$(EQUIV_LIBERTY))
INPUTS_eco1_cones := $(ECO)/1_synth.v $(BUILD)/final.v $(BUILD)/scan_chains.txt eco/cones.py

$(ECO)/cones.stamp: $(ECO)/1_synth.v $(BUILD)/final.v

$(ECO)/edits.tcl: $(ECO)/cones.stamp
	$(PIN) python3 eco/cones.py --new $(ECO)/1_synth.v --layout $(BUILD)/final.v --chains $(BUILD)/scan_chains.txt \
		--liberty $(ECO_LIBERTY) --tcl $@ --report $(ECO)/cones.txt > $(ECO)/cones.log 2>&1 \
		|| { tail -20 $(ECO)/cones.log; exit 1; }

# PATCH, PLACEMENT AND ROUTE
# The new cells go into the 1.0 final layout, the dead gates leave it, and the new cells
# are placed with every start cell locked. Then the touched nets are routed again.
INPUTS_eco1_patch := $(ECO)/edits.tcl $(BUILD)/final.odb eco/patch.tcl $(FLOW_SETUP)
INPUTS_eco1_route := $(ECO)/6_patch.odb eco/route.tcl flow/route_figures.tcl $(LATE_SETUP)

$(ECO)/patch.stamp: $(ECO)/edits.tcl $(BUILD)/final.odb
$(ECO)/route.stamp: $(ECO)/6_patch.odb

$(ECO)/6_patch.odb: private BUILD := $(ECO)
$(ECO)/6_patch.odb: export ECO_START := $(ECO_FROM)/final.odb
$(ECO)/6_patch.odb: $(ECO)/patch.stamp
	$(call late_layout,eco/patch.tcl,6_patch)

$(ECO)/7_route.odb: private BUILD := $(ECO)
$(ECO)/7_route.odb: $(ECO)/route.stamp
	$(call late_layout,eco/route.tcl,7_route)

# LATER STAGES
# The 1.0 ECO stage, finish, views and delays, run by a second make in the ECO's folder.
# Its route is taken as made here.
ECO_MAKE = $(MAKE) BUILD=$(ECO) RTL="$(ECO_RTL)" -o $(ECO)/7_route.odb KEEP_OLD=$(ECO)/7_route.odb \
	CROSSING_SOURCE=$(ECO_SOURCE) CROSSING_DESIGN=eco/$(DESIGN)_eco1.json \
	PREMISES_SOURCE=$(ECO_SOURCE) PREMISES_DESIGN=eco/$(DESIGN)_eco1.json \
	HANDOFF_ECO="ECO 1 of release 1.1" HANDOFF_START=$(ECO_FROM)/final.odb LAYOUT_HOOKS=tools/hooks/eco1

.PHONY: eco-route eco-finish
eco-route: $(ECO)/7_route.odb

eco-finish: $(ECO)/7_route.odb
	$(ECO_MAKE) finish

# FROZEN TABLE
# Sign-off's frozen check names every start cell that the ECO removed or moved and every
# new clock sink; the table is written from the two layouts and committed.
.PHONY: eco-frozen-table
eco-frozen-table: $(ECO)/final.odb
	python3 eco/frozen_table.py --start $(ECO_FROM)/final.def --final $(ECO)/final.def \
		--registers $(ECO)/cones.txt --output signoff/$(DESIGN)_eco1_frozen.toml

# CRC REGISTERS
# Sign-off's equivalence check leaves the next state of some CRC registers undecided: the
# ECO keeps their 1.0 logic, and the patched synthesis builds the same XOR trees in another
# order. This proves the next state of every data and header CRC register of the engines
# equal in the patched synthesis and in the ECO's final netlist, one register at a time,
# by decision diagrams. ECO_PAIRS names a pairing file instead, and the registers that it
# lists are proved: tests/cases/crc_pairs_shifted.txt pairs four bits each with the next
# one, and must fail.
ECO_CRC_REGISTERS := u_engine\.(data|header)_crc\\\[
ECO_PAIRS ?=
ECO_PROOF_JOBS ?= 4
.PHONY: eco-crc-proof
eco-crc-proof: $(ECO)/final.v
	$(PIN) python3 eco/prove_registers.py --golden $(ECO)/1_synth.v --netlist $(ECO)/final.v \
		--liberty $(ECO_LIBERTY) --registers '$(ECO_CRC_REGISTERS)' --jobs $(ECO_PROOF_JOBS) --seconds 1200 \
		--work $(ECO)/crc_proof$(if $(ECO_PAIRS),_pairs --pairs $(ECO_PAIRS))

# EQUIVALENCE
# The patched RTL against its synthesized netlist, with synthesis's hints, and that netlist
# against the ECO's final one, whose registers keep their names.
.PHONY: eco-equiv
eco-equiv: $(ECO)/final.odb
	$(ECO_MAKE) equiv EQUIV_NETLIST=$(ECO)/1_synth.v
	$(ECO_MAKE) equiv EQUIV_GOLDEN=$(ECO)/1_synth.v EQUIV_NETLIST=$(ECO)/final.v

endif
