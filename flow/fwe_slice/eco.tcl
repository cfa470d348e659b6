# Revision B may add or move at most 200 cells in the slice.
set eco_cell_limit 200
set eco_spare_reach 10.0                    ;# um beyond the box of the pins that a new cell joins
