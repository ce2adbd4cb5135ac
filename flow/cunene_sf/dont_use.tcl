# The floorplan's timing repair runs before any step of the flow sets the cells to avoid, so set them here.
set_dont_use $::env(DONT_USE_CELLS)
