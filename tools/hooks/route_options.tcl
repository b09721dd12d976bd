# Routing hook: time limit of the detailed route

lappend ::route_args -droute_time_limit $::env(ROUTE_TIME_LIMIT)
