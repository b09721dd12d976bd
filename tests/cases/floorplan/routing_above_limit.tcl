# The flow's settings route signals on M8

set ::env(MAX_ROUTING_LAYER) M8
