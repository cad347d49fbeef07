# SYNTHESIS
synthesize = $(PIN) gatesyn --run-record $(BUILD)/1_synth.run.json tools/synth.tcl $(BUILD) $(NUM_ENGINES) $(THREADS) $(RTL) \
	> $(BUILD)/1_synth.log 2>&1 || { tail -30 $(BUILD)/1_synth.log; exit 1; }

# LAYOUT
# $(1) is the stage's script and $(2) the name of its results.
layout = $(PIN) env BUILD=$(BUILD) THREADS=$(THREADS) laypnr -exit $(1) \
	> $(BUILD)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(2).log; exit 1; }
