# Clock tree hook: bounds of the tree builder

# Skew is bounded so that the port registers stay near the mean arrival. The
# builder aims the slew at the register pins only, so the aim sits below the
# constraints' clock-path limit to keep the trunk nets under it at SS.
lappend ::cts_args -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
