# laypnr's tree builder spends skew on setup paths unless -max_skew bounds it,
# and the port budgets count from the mean arrival, so the bound is the flow's
# own skew setting. Where a grade plans clock offsets at the SRAMs, the
# latencies set on their clock pins are built as skew with -latency_as_skew,
# which also takes them off the pins.
set tool_options [dict create \
    clock_tree_synthesis {-max_skew $::clock_max_skew} \
    clock_tree_offsets {-latency_as_skew}]

# laypnr can make its wire estimates foretell extraction from the rules that
# the routed stages extract with; -flow keeps them when the platform's own
# script sets wire RC again.
proc estimates_from_rules {rules} {
    set_extraction_rules_file -flow $rules
}
