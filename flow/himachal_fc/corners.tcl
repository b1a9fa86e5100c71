# kept for eco.tcl until it sources flow/common/corners.tcl itself
source flow/common/corners.tcl
