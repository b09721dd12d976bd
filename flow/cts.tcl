# rdoq clock tree

source flow/lib.tcl
flow::load 3_place
flow::fail "the clock tree stage is not written yet"
