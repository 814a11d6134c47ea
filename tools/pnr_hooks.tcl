# The tree builder spends skew on data slack unless a limit bounds it, while
# sign-off holds the registers at the ports close to the mean arrival.
set clock_tree_options [list -max_skew $clock_max_skew]

# Repairs would otherwise buffer nets against crosstalk that no limit asks for.
set_signoff_parts -noise_cures 0

# The global routes must leave a design that the router's own check takes as
# routable.
proc check_routes {report} {
  if {![check_routability -report_file $report]} {
    error "the global routes will not route clean, see $report"
  }
}
