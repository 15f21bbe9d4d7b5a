source [file join [file dirname [info script]] setup.tcl]

set output_dir [file dirname $::env(STAGE_OUTPUT)]
set report_dir [file join $output_dir reports]
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
estimate_parasitics -placement

# A run restarted from 5_1_grt.odb keeps its guides and goes straight to detailed routing.
if {![grt::have_routes]} {

    # GLOBAL ROUTE
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    global_route \
        -congestion_iterations 50 \
        -congestion_report_file $report_dir/5_1_congestion.rpt \
        -verbose

    # REPAIR AT GLOBAL ROUTE
    estimate_parasitics -global_routing
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_design.rpt

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 5 -repair_tns 100
    repair_timing -hold -hold_margin 5
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_timing.rpt
    check_placement -verbose

    # ANTENNAS
    if {[check_antennas -report_file $report_dir/5_1_antennas.rpt]} {
        repair_antennas -iterations 5 -ratio_margin 30
        check_placement -verbose
    }
    write_db $output_dir/5_1_grt.odb

    # GLOBAL ROUTE REPORTS
    estimate_parasitics -global_routing
    set report_file $report_dir/5_1_grt.rpt
    tee -file $report_file -quiet {report_design_area}
    tee -file $report_file -append -quiet {report_worst_slack -max}
    tee -file $report_file -append -quiet {report_tns -max}
    tee -file $report_file -append -quiet {report_checks -path_delay max -scenes slow -format end -group_path_count 10}
    tee -file $report_file -append -quiet {report_checks -path_delay min -scenes fast -format end -group_path_count 10}
    tee -file $report_file -append -quiet {report_checks -path_delay min -scenes slow -format end -group_path_count 10}
    tee -file $report_file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# DETAILED ROUTE
detailed_route \
    -output_drc $report_dir/5_route_drc.rpt \
    -output_maze $output_dir/5_route_maze.log \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -drc_report_iter_step 5 \
    -verbose 1

# ANTENNAS AFTER ROUTING
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/5_route_antennas.rpt] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route \
        -output_drc $report_dir/5_route_drc.rpt \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer \
        -verbose 1
    incr antenna_rounds
}

write_db $::env(STAGE_OUTPUT)
report_design_area
