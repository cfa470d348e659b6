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
# At 1 GHz the decode set lies between the ID decode that revision B reads (the NAND2xp33 _21408_ and the NOR2xp33
# _21312_) and the ID bits' next-state gates (the OAI32xp33 _21421_ and _21431_), so that neither tap is long. The
# names are synthesis's for the grade's netlist, and a stage stops when none of them is found.
set spare_sets [list \
    status {u_csr.st_flags_q* u_csr.st_clear_q*} $spare_cells \
    read {u_csr.response_q*} $spare_cells \
    decode {_21408_ _21312_ _21421_ _21431_} $decode_spare_cells]

# CLOCK TREE
# Hold repair buffers the ends under the margin alone, without padding those that meet it.
set hold_padding 0
