# rdoq fill and GDS

source flow/lib.tcl
flow::load 5_route
flow::fail "the fill and GDS stage is not written yet"
