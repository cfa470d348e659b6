# PLACEMENT
# SLVT is free to repair, whose first round only swaps flavours.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set vt_swap_first 1

# CLOCK TREE
# Hold repair buffers the ends under the margin alone, without padding those that meet it.
set hold_padding 0
