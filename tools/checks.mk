# OWN SIGN-OFF CHECKS
# The scan shift and reset checks run in Poppy, in four states. Netlists start from X with the kit's cell models
# and without their specify blocks, so cells switch with no delay. The scripts put the file list and the bench's
# top into {files} and {top}.
CHECK_SIMULATOR = poppy sim --threads 4 -nospecify -f {files} --top {top}

# check_flat_timing LOG,ENVIRONMENT
# One flat timing session in laypnr, in a subshell with the environment that names its files, mode and corner. Its
# status is 1 on negative slack, and the script's FLAT line is the result.
define check_flat_timing
( export $(2); laypnr -exit scripts/flat_timing.tcl > $(1) 2>&1; status=$$?; \
	grep '^FLAT' $(1) || { grep -E '^\[ERROR|^Error' $(1) | tail -n 5; echo "FLAT no result, see $(1)"; status=1; }; \
	exit $$status )
endef
