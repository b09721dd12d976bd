# rdoq placement

source flow/lib.tcl
flow::load 2_floorplan
set_thread_count [flow::env THREADS]
set_dont_use [flow::env PNR_DONT_USE]
set density [flow::env PLACE_DENSITY]

# place for the scan order
global_placement -density $density
source flow/scan_stitch.tcl
flow::check_constraints

# buffer ports
# Every switching port gets its own buffer, the scan outputs included.
buffer_ports -inputs -outputs

# place with timing
global_placement -timing_driven -routability_driven -density $density
estimate_parasitics -placement
repair_design
global_connect

# legalize
detailed_placement
check_placement
flow::check_macros
flow::check_supplies

flow::report_timing 3_place
flow::hook place_reports
flow::save 3_place
