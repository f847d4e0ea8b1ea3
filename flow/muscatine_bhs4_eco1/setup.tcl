# the derivative's settings; the ECO keeps its floorplan, grid, scan allotment and routing layers
source flow/muscatine_bhs4/setup.tcl
