source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tools.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set output_dir [file dirname $::env(STAGE_OUTPUT)]
set report_dir [file join $output_dir reports]
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(STAGE_OUTPUT)

# REPORTS
estimate_parasitics -placement
set report_file [file join $report_dir 4_cts.rpt]
tee -file $report_file -quiet {report_design_area}
tee -file $report_file -append -quiet {report_checks -path_delay max -scenes slow -format end -group_path_count 10}
tee -file $report_file -append -quiet {report_tns -max}
tee -file $report_file -append -quiet {report_checks -path_delay min -scenes fast -format end -group_path_count 10}
tee -file $report_file -append -quiet {report_checks -path_delay min -scenes slow -format end -group_path_count 10}
tee -file $report_file -append -quiet {report_clock_skew}
tee -file $report_file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
