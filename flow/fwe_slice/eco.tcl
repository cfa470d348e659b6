# Revision B may add or move at most 200 cells in the slice.
set eco_cell_limit 200
set eco_spare_reach 10.0                    ;# um beyond the box of the pins that a new cell joins

# METAL-ONLY REVISION B
set eco_held_layers {V4 M5 V5 M6}
set eco_route_layers M2-M4
