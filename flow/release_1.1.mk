# RELEASE 1.1
# Settings that set release 1.1 apart from 1.0. Release 1.0 never reads this
# file, so its layout is rebuilt exactly as it was signed off.

# PLACEMENT
# Spare-cell clusters go in after global placement and the scan stitch.
export POST_GLOBAL_PLACE_TCL = flow/global_place_1.1.tcl

# ECO
# Hold is judged on sign-off's parasitics: the kit's cut resistance and each
# corner's capacitance scale, as the hold trace of route-8 found.
export ECO_PARASITICS = signoff
