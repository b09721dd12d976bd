# Placement hook: failing paths by register

report_failing_paths -format tsv -max_count 200 -file [flow::report 3_place_failing.tsv]
