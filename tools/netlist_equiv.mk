EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)

equiv_cell_libs = $(foreach vt,LVT RVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_*.lib*)))
equiv_macro_libs_fwe_slice = fakeregfile_128x64 fakeram_256x128
equiv_macro_libs_fwe_top = fakeregfile_128x64 fakeram_256x64
equiv_libs = $(equiv_cell_libs) $(foreach macro,$(equiv_macro_libs_$(1)),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

equiv_comma := ,
equiv_yaml_list = $(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(1)))

# netlist_equiv LEVEL,NETLIST,FOLDER,SOURCES,STAGES[,expect_difference]
# The reference and the netlist copy both lose scan_out, whose chains exist only in the netlist, and the job holds
# scan_en at 0. eqcheck refuses inputs in its working folder and paths through links, so it runs in the real folder
# with its inputs in in/. Only exit 0 is a proof. With the sixth argument only exit 1, a difference found, passes,
# for a netlist with a planted fault; no answer (exit 2) passes in neither case.
define netlist_equiv
	rm -rf $(3) && mkdir -p $(3)/in
	gatesyn ref --top $(1) $(addprefix --lib ,$(call equiv_libs,$(1))) $(if $(filter fwe_top,$(1)),--blackbox fwe_slice) \
		--remove-port scan_out --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(4) > $(3)/ref.log 2>&1 \
		|| { tail -n 20 $(3)/ref.log; exit 1; }
	perl tools/netlist_without_port.pl $(1) scan_out $(2) > $(3)/in/netlist.v
	cp -r $(5) $(3)/in/stages
	sed -e "s|@LIBERTY@|$(call equiv_yaml_list,$(call equiv_libs,$(1)))|" -e "s|@THREADS@|$(THREADS)|" \
		tools/eqcheck_$(1).yaml.in > $(3)/job.yaml
	cd $$(realpath $(3)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -E 'Verdict' eqcheck.out || tail -n 5 eqcheck.out; $(if $(6),test $$status -eq 1,exit $$status); }
endef
