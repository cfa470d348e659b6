# PLACEMENT
# SLVT is free to repair, whose first round only swaps flavours.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set vt_swap_first 1

# SPARE CELLS
# The grade's layout is that of release 1.2, without the decode set, until its metal-only revision is made.
set spare_sets [list \
    status {u_csr.st_flags_q* u_csr.st_clear_q*} $spare_cells \
    read {u_csr.response_q*} $spare_cells]

# CLOCK TREE
# Hold repair buffers the ends under the margin alone, without padding those that meet it.
set hold_padding 0
