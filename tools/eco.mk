# REVISION B SYNTHESIS
# eco_synth_netlist ROLE,LEVEL,FOLDER,SDC,SOURCES,CHOICES,SOURCE_FOLDER
# Revision A's synthesis script through tools/eco_synth.tcl. ROLE revision_a writes the choices of the RTL that it
# reads, revision_b builds its operators by them. SDC and sources are read in SOURCE_FOLDER.
ECO_SYNTH_SCRIPT := $(abspath tools/eco_synth.tcl)

define eco_synth_netlist
	rm -rf $(3) && mkdir -p $(3)
	cd $(7) && SYNTH_ROLE=$(1) SYNTH_CHOICES=$(6) gatesyn --run-record $(3)/run.json $(ECO_SYNTH_SCRIPT) $(2) $(3) $(4) $(THREADS) \
		$(5) > $(3)/synth.log 2>&1 || { rm -f $(3)/synth.v; grep -E '^(Error|Warning)' $(3)/synth.log | tail -n 20; exit 1; }
	grep -E '^Note: \[FLOW-0(40|63)\]' $(3)/synth.log
endef
