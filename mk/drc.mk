# DRC WINDOWS
# Every sign-off run of drc checks a sample of the die's windows, which --seed draws. drc-windows places the windows
# of the run folders in RUNS (FOLDER or NAME=FOLDER each) and writes a list a run into DRC_LISTS; drc-coverage counts
# the windows that the committed lists cover together, for each configuration and layout.
# BOXES=FILE (name x0 y0 x1 y1 in um, a line) adds the windows that hold each box or each name's boxes, CONFIG=NAME
# keeps one configuration and UNDRAWN=1 lists the windows never drawn. scripts/drc_windows.py boxes writes such boxes
# for the instances of some masters, or the wires of some nets, of a DEF.
DRC_LISTS ?= runs/drc_windows
DRC_SEEDS ?= $(BUILD)/drc-seeds
RUNS ?=

.PHONY: drc-windows drc-coverage
drc-windows:
	@test -n "$(RUNS)" || { echo "RUNS names the sign-off run folders, e.g. RUNS=\"$(DRC_SEEDS)/slice_850_seed2\""; exit 1; }
	$(PYTHON_EXE) scripts/drc_windows.py extract --out $(DRC_LISTS) $(RUNS)

drc-coverage:
	$(PYTHON_EXE) scripts/drc_windows.py coverage $(if $(BOXES),--boxes $(BOXES)) $(if $(CONFIG),--config $(CONFIG)) \
		$(if $(UNDRAWN),--undrawn) $(sort $(wildcard $(DRC_LISTS)/*.txt))

# Outlines of the macros of both levels, from the final DEFs under DRC_LAYOUTS, for BOXES.
DRC_LAYOUTS ?= $(FLOW_DIR)
drc_macro_boxes = $(PYTHON_EXE) scripts/drc_windows.py boxes --def $(DRC_LAYOUTS)/$(1)/6_final.def \
	--lef $(foreach master,$(2),$(or $(wildcard $(FLOW_PLATFORM)/lef/$(master).lef),$(DRC_LAYOUTS)/$(master)/$(master).lef)) \
	--masters $(2) > $(DRC_LISTS)/boxes/$(1)_macros.txt

.PHONY: drc-macro-boxes
drc-macro-boxes:
	mkdir -p $(DRC_LISTS)/boxes
	$(call drc_macro_boxes,fwe_slice,fakeram_256x128 fakeregfile_128x64)
	$(call drc_macro_boxes,fwe_top,fwe_slice fakeram_256x64 fakeregfile_128x64)

HELP_TARGETS += drc-windows drc-coverage drc-macro-boxes

# BAD INPUTS
# Both runs pass first. Then a copy of the first, in which window0.gds is a window of the second that the first did
# not draw, so the markers of the window it replaced lie in none of the windows found. Then a committed list cut short
# inside a line, and one without the line that names its generator.
DRC_BAD_RUN ?= $(DRC_SEEDS)/slice_850_seed2
DRC_BAD_OTHER ?= $(DRC_SEEDS)/slice_850_seed3
DRC_BAD_LIST ?= $(DRC_LISTS)/slice_1ghz_noseed.txt
DRC_BAD_DIR ?= $(BAD_DIR)/drc_windows

.PHONY: drc-windows-bad
drc-windows-bad:
	rm -rf $(DRC_BAD_DIR) && mkdir -p $(DRC_BAD_DIR)/run/drc
	$(PYTHON_EXE) scripts/drc_windows.py extract --out $(DRC_BAD_DIR) first=$(DRC_BAD_RUN) second=$(DRC_BAD_OTHER)
	ln -s $(abspath $(DRC_BAD_RUN))/report.json $(abspath $(DRC_BAD_RUN))/layout $(DRC_BAD_DIR)/run/
	ln -s $(abspath $(DRC_BAD_RUN))/drc/violations.txt $(abspath $(DRC_BAD_RUN))/drc/window*.gds $(DRC_BAD_DIR)/run/drc/
	foreign=$$(awk -F, '/^[0-9]/ && FNR == NR { drawn[$$2 "," $$3] = 1; next } /^[0-9]/ && !drawn[$$2 "," $$3] \
		{ print $$1; exit }' $(DRC_BAD_DIR)/first.txt $(DRC_BAD_DIR)/second.txt) && test -n "$$foreign" && \
		ln -sf $(abspath $(DRC_BAD_OTHER))/drc/window$$foreign.gds $(DRC_BAD_DIR)/run/drc/window0.gds
	! $(PYTHON_EXE) scripts/drc_windows.py extract foreign_window=$(DRC_BAD_DIR)/run > $(DRC_BAD_DIR)/foreign.out
	cat $(DRC_BAD_DIR)/foreign.out
	grep -q '^FAIL foreign_window: .* markers lie in no window found' $(DRC_BAD_DIR)/foreign.out
	head -n 20 $(DRC_BAD_LIST) > $(DRC_BAD_DIR)/truncated.txt && printf '8,1' >> $(DRC_BAD_DIR)/truncated.txt
	! $(PYTHON_EXE) scripts/drc_windows.py coverage $(DRC_BAD_DIR)/truncated.txt > $(DRC_BAD_DIR)/truncated.out
	cat $(DRC_BAD_DIR)/truncated.out
	grep -q '^FAIL .*truncated.txt:21: cannot read: 8,1$$' $(DRC_BAD_DIR)/truncated.out
	tail -n +2 $(DRC_BAD_LIST) > $(DRC_BAD_DIR)/unsigned.txt
	! $(PYTHON_EXE) scripts/drc_windows.py coverage $(DRC_BAD_DIR)/unsigned.txt > $(DRC_BAD_DIR)/unsigned.out
	cat $(DRC_BAD_DIR)/unsigned.out
	grep -q '^FAIL .*unsigned.txt: the first line does not say' $(DRC_BAD_DIR)/unsigned.out

HELP_TARGETS += drc-windows-bad
