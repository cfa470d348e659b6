# Revision B may add or move at most 200 cells in the slice.
set eco_cell_limit 200
