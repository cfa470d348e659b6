# PLACEMENT
# SLVT is free to repair, whose first round only swaps flavours.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set vt_swap_first 1

# Revision A's stages give the ID bits' registers room for revision B's spare levels (constraints/fwe_top_1ghz_func.sdc).
# The revision B stages, which apply a patch, time the change against the real bounds.
if {![info exists ::env(FLOW_ECO_PATCH)] || $::env(FLOW_ECO_PATCH) eq ""} {
    set ::env(SDC_REVISION_B_MARGIN) 1
}

# SPARE CELLS
# At 1 GHz the decode set lies between the ID decode that revision B reads (the NAND2xp33 _16926_ and the AND4
# _20059_) and the ID bits' next-state gates (the OAI32xp33 _19993_ and _20004_), so that neither tap is long. The
# names are synthesis's for the grade's netlist, and a stage stops when none of them is found.
set spare_sets [list \
    status {u_csr.st_flags_q* u_csr.st_clear_q*} $spare_cells \
    read {u_csr.response_q*} $spare_cells \
    decode {_16926_ _20059_ _19993_ _20004_} $decode_spare_cells]

# CLOCK TREE
# Hold repair buffers the ends under the margin alone, without padding those that meet it.
set hold_padding 0
