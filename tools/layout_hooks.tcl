# Layout tool hooks

# Bound the clock tree's skew and aim its register slew, because the tree
# builder otherwise spends skew on timing
lappend clock_tree_options -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
