# FLOORPLAN
# The grade drops into the 850 MHz top, so its die keeps the 850 MHz slice's side whatever the netlist's area.
set fixed_die_side 149.04

# PLACEMENT
# SLVT is free to repair, whose first round only swaps flavours, and area is taken back from paths with slack.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set vt_swap_first 1
set area_recovery_pct 100

# CLOCK TREE
# Hold repair buffers the ends under the margin alone, without padding those that meet it.
set hold_padding 0
