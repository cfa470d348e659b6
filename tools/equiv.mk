FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LOOP_TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -n 1) $(shell eqcheck --version 2>/dev/null | head -n 1)
LOOP_TOOL_FILES := tools/equiv.mk tools/match_synth.tcl tools/eqcheck_loop.yaml.in

loop_libs = $(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_*.lib*))
loop_comma := ,
loop_yaml_list = $(subst ' ','$(loop_comma) ',$(patsubst %,'%',$(1)))

# loop_netlist TOP,FOLDER,SOURCES
# Synthesis of one form of the loop with its registers kept by name, its stages, and its words reference.
define loop_netlist
	rm -rf $(2) && mkdir -p $(2)
	gatesyn tools/match_synth.tcl $(1) $(2) $(THREADS) $(3) > $(2)/synth.log 2>&1 \
		|| { tail -n 20 $(2)/synth.log; exit 1; }
endef

# loop_job FOLDER,GOLDEN_TOP,GOLDEN_WORDS,CANDIDATE_TOP,CANDIDATE_NETLIST,STAGES
# A paired, strict job. eqcheck refuses inputs in its working folder and paths through links, so it runs in
# the real folder with its inputs in in/.
define loop_job
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(3) $(1)/in/golden.v
	cp $(5) $(1)/in/candidate.v
	cp -r $(6) $(1)/in/stages
	sed -e "s|@GOLDEN@|$(2)|" -e "s|@CANDIDATE@|$(4)|" -e "s|@THREADS@|$(THREADS)|" \
		-e "s|@LIBERTY@|$(call loop_yaml_list,$(loop_libs))|" tools/eqcheck_loop.yaml.in > $(1)/job.yaml
endef

# loop_prove FOLDER: only exit 0 is a proof.
define loop_prove
	cd $$(realpath $(1)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -E 'Verdict' eqcheck.out || tail -n 5 eqcheck.out; exit $$status; }
endef

# loop_refute FOLDER: passes only when the checker finds a difference (exit 1).
define loop_refute
	cd $$(realpath $(1)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -E 'Verdict' eqcheck.out || tail -n 5 eqcheck.out; test $$status -eq 1; }
endef
