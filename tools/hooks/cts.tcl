# TREE BUILDER OPTIONS
# The router's tree builder spends skew on timing unless -max_skew bounds it, and builds the SRAM clock
# lead that set_clock_latency gives on the memory clock pins only with -latency_as_skew.
set clock_tree_options [list -max_skew $clock_max_skew -latency_as_skew]
