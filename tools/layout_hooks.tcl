# CLOCK TREE
# laypnr's tree builder spends skew on data paths unless it is bounded, and
# port registers must stay near the mean arrival.
set clock_tree_options [list -max_skew $clock_skew_limit]
