# Revision B may add or move at most 50 cells at the top.
set eco_cell_limit 50
