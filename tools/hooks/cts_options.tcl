# Clock tree hook: bounds of the tree builder

# Skew is bounded so that the port registers stay near the mean arrival, and
# the slew aim leaves room under the clock pin limit at the typical corner.
lappend ::cts_args -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
