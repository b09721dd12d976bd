# rdoq routing

source flow/lib.tcl
flow::load 4_cts
flow::fail "the routing stage is not written yet"
