# Revision B may add or move at most 50 cells at the top.
set eco_cell_limit 50
set eco_spare_reach 30.0                    ;# um beyond the box of the pins that a new gate joins
