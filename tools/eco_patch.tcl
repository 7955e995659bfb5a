lassign $argv module_file lib_file netlist_file
set_thread_count 1

read_liberty $lib_file
read_rtl -top eco_patch $module_file

# The cones are built for depth under a 4 ns period, because every level on spares drives a wire
# between clusters. Built for area, the ingress cone took 19 levels of 1x cells where this takes 12,
# for about as many cells.
synthesize -goal speed -period 4 -effort high
report_cell_usage
write_netlist $netlist_file
