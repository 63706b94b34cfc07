source flow/scan_stitch.tcl
source flow/spare_cells.tcl
