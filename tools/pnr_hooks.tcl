# The tree builder spends skew on data slack unless a limit bounds it, while
# sign-off holds the registers at the ports close to the mean arrival.
set clock_tree_options [list -max_skew $clock_max_skew]
