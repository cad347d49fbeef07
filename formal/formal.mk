# PROOFS
# Each proof runs in its own folder under build/formal, outside CI, and fails unless the
# solver proves every assertion or reaches every cover. Mutated copies of RTL files are made
# here at run time and never kept in the repository.
FORMAL_BUILD ?= build/formal
FORMAL_TIMEOUT ?= 1800
FORMAL_PROOFS := occ_select occ_clear beat_reader_reset engine_checks
FORMAL_TASKS := $(foreach proof,$(FORMAL_PROOFS),$(proof)-prove $(proof)-cover)

.PHONY: formal
formal: $(FORMAL_TASKS:%=formal-%)

# A beat reader whose in-flight live flags, entry by entry, keep their value through a reset.
$(FORMAL_BUILD)/mutants/beat_reader_stale.sv: rtl/beat_reader.sv formal/formal.mk
	mkdir -p $(@D)
	sed -e 's/^module beat_reader (/module beat_reader_stale (\n  input  logic [3:0]   stale_mask,/' \
		-e '/^      if (!rst_n || stop) begin$$/{N;s/!rst_n || stop\(.*\n        flight_live\)/(!rst_n \&\& !stale_mask[f]) || stop\1/}' \
		$< > $@
	grep -q 'stale_mask\[f\]' $@

formal-beat_reader_reset-prove formal-beat_reader_reset-cover: $(FORMAL_BUILD)/mutants/beat_reader_stale.sv

# An OCC whose window, cleared in functional mode, is left at 2'b01 there.
$(FORMAL_BUILD)/mutants/occ_stale_window.sv: rtl/occ.sv formal/formal.mk
	mkdir -p $(@D)
	sed -e 's/^module occ (/module occ_stale_window (/' \
		-e "/^    if (!test_mode) begin$$/,/^    end else begin$$/s/occ_pulse <= 2'b00;/occ_pulse <= 2'b01;/" $< > $@
	grep -q "occ_pulse <= 2'b01;" $@

formal-occ_clear-prove formal-occ_clear-cover: $(FORMAL_BUILD)/mutants/occ_stale_window.sv

formal-%:
	mkdir -p $(FORMAL_BUILD)
	cd formal && $(PIN) timeout $(FORMAL_TIMEOUT) sby -f -d ../$(FORMAL_BUILD)/$* \
		$(word 1,$(subst -, ,$*)).sby $(word 2,$(subst -, ,$*)) > ../$(FORMAL_BUILD)/$*.log 2>&1; \
		status=$$?; grep -E 'summary|DONE' ../$(FORMAL_BUILD)/$*.log | tail -4; \
		test $$status -eq 0 && grep -q 'DONE (PASS' ../$(FORMAL_BUILD)/$*.log
