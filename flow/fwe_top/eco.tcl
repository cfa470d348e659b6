# Revision B may add or move at most 50 cells at the top.
set eco_cell_limit 50
set eco_spare_reach 30.0                    ;# um beyond the box of the pins that a new gate joins

# METAL-ONLY REVISION B
set eco_held_layers {V4 M5 V5 M6 V6 M7}
set eco_route_layers M2-M4
