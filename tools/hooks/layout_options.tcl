# laypnr's own options, read by flow/settings.tcl

# The tree builder spends skew on timing unless it is bounded. The bound takes in a reserve for routing.
set cts_tool_options {-max_skew 25}
