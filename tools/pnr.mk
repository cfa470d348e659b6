PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -n 1)

PNR_HOOKS := tools/pnr_hooks.tcl

# pnr_stage SCRIPT,LOG
# The router runs one Tcl stage script and ends; an error in the script ends it with a non-zero status.
define pnr_stage
	PNR_HOOKS=$(PNR_HOOKS) laypnr -exit $(1) > $(2) 2>&1 || { grep -E '^\[(ERROR|WARNING)|^Error' $(2) | tail -n 20; exit 1; }
endef
