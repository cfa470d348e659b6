# The 1 GHz top's spare sets as flow/fwe_top/1ghz.tcl placed them at 102f639 (read by no make rule).
# SPARE CELLS
# At 1 GHz the decode set lies between the ID decode that revision B reads (the NAND2xp33 _16926_ and the AND4
# _20059_) and the ID bits' next-state gates (the OAI32xp33 _19993_ and _20004_), so that neither tap is long. The
# names are synthesis's for the grade's netlist, and a stage stops when none of them is found.
set spare_sets [list \
    status {u_csr.st_flags_q* u_csr.st_clear_q*} $spare_cells \
    read {u_csr.response_q*} $spare_cells \
    decode {_16926_ _20059_ _19993_ _20004_} $decode_spare_cells]
