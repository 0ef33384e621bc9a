# laypnr's tree builder spends skew on setup paths unless -max_skew bounds it,
# and the port budgets count from the mean arrival, so the bound is the flow's
# own skew setting. Where a grade plans clock offsets at the SRAMs, the
# latencies set on their clock pins are built as skew with -latency_as_skew,
# which also takes them off the pins.
set tool_options [dict create \
    clock_tree_synthesis {-max_skew $::clock_max_skew [leaf_slew_option]} \
    clock_tree_offsets {-latency_as_skew}]

# A layout may let the leaves of its trees aim at a slower edge than the
# libraries' pace, which fills the clusters and saves leaf buffers.
proc leaf_slew_option {} {
    if {![info exists ::clock_leaf_slew]} { return {} }
    list -max_slew $::clock_leaf_slew
}

# laypnr can make its wire estimates foretell extraction from the rules that
# the routed stages extract with; -flow keeps them when the platform's own
# script sets wire RC again.
proc estimates_from_rules {rules} {
    set_extraction_rules_file -flow $rules
}
