# laypnr's tree builder spends skew on setup paths unless -max_skew bounds it,
# and the port budgets count from the mean arrival, so the bound is the flow's
# own skew setting.
set tool_options [dict create \
    clock_tree_synthesis {-max_skew $::clock_max_skew}]
