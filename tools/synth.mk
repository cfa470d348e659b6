SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)

# synth_netlist LEVEL,FOLDER,SDC,SOURCES
# The run record makes an SDC command that fails end the run with an error instead of a warning.
define synth_netlist
	rm -rf $(2)/stages $(2)/run.json
	gatesyn --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4) > $(2)/synth.log 2>&1 \
		|| { rm -f $(2)/synth.v; grep -E '^(Error|Warning)' $(2)/synth.log | tail -n 20; exit 1; }
	grep -E '^Note: \[FLOW-040\]' $(2)/synth.log
endef
