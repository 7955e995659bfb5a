lassign $argv module_file lib_file netlist_file
set_thread_count 1

read_liberty $lib_file
read_rtl -top eco_patch $module_file

# The cones are built for area. The stream-error check runs a cycle after the beat, from registers,
# so its paths start early; built for depth under a 4 ns period, its ingress cone needed 116% of the
# west clusters' nor2_1 (runs/19_a1_pipeline.rst).
synthesize -goal area -effort high
report_cell_usage
write_netlist $netlist_file
