lassign $argv module_file lib_file netlist_file
set_thread_count 1

read_liberty $lib_file
read_rtl -top eco_patch $module_file
synthesize -goal area -effort high
report_cell_usage
write_netlist $netlist_file
