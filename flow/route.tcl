source [file join [file dirname [info script]] setup.tcl]

set output_dir [file dirname $::env(STAGE_OUTPUT)]
set report_dir [file join $output_dir reports]
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# A run restarted from 5_1_grt.odb keeps its guides and goes straight to detailed routing.
if {![grt::have_routes]} {

    # REPAIR BEFORE GLOBAL ROUTE
    # scan_en is left free, as in placement, so that repair drives its tree and holds the shift paths.
    # Hold is repaired here on placement estimates: at global route each inserted buffer reroutes
    # its nets again, which took over half an hour without finishing on this design.
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement
    repair_design
    repair_timing -hold -hold_margin 5
    detailed_placement
    check_placement -verbose

    # GLOBAL ROUTE
    # A quarter of each layer's tracks is held back. Half, the flow's default, left overflow on this
    # design that 17 extra iterations (20 minutes) had not removed (run r11).
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    global_route \
        -congestion_iterations 50 \
        -congestion_report_file $report_dir/5_1_congestion.rpt \
        -verbose

    # REPAIR AT GLOBAL ROUTE
    # Setup only, since hold was repaired before global routing. The repair works on the parasitics of
    # the first global route, and the whole design is routed again after it: the incremental router
    # stopped run r11 with GRT-0229 (an edge usage of 65528, a count gone below zero) during the repair.
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 5 -repair_tns 100
    detailed_placement
    check_placement -verbose
    global_route \
        -congestion_iterations 50 \
        -congestion_report_file $report_dir/5_1_congestion_timing.rpt \
        -verbose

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
    tee -file $report_file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
}

# DETAILED ROUTE
# DROUTE_END_ITER=N ends the router after iteration N (iterations 0 to N run) and keeps its result,
# violations and all, so that a first pass reaches the later checks within a working day.
# DROUTE_SNAPSHOT_DIR makes the router write its database after every iteration (drt_iterN.odb),
# which equals the result of DROUTE_END_ITER=N at the same thread count.
set route_limit {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
    set route_limit [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
if {[info exists ::env(DROUTE_SNAPSHOT_DIR)] && $::env(DROUTE_SNAPSHOT_DIR) ne ""} {
    file mkdir $::env(DROUTE_SNAPSHOT_DIR)
    set_debug_level DRT snapshot 1
    detailed_route_debug -snapshot_dir $::env(DROUTE_SNAPSHOT_DIR)
}
detailed_route \
    -output_drc $report_dir/5_route_drc.rpt \
    -output_maze $output_dir/5_route_maze.log \
    -drc_report_iter_step 1 \
    {*}$route_limit \
    -verbose 1

# ANTENNAS
# The ASAP7 technology LEF defines no antenna rules, so the checker has nothing to judge there. With
# rules, each round of repair is followed by detailed routing of the changed nets.
set antenna_rules 0
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        set antenna_rules 1
    }
}
if {!$antenna_rules} {
    puts "Antennas: no antenna rules in the technology LEF"
}
set antenna_rounds 0
while {$antenna_rules && [check_antennas -report_file $report_dir/5_route_antennas.rpt] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route \
        -output_drc $report_dir/5_route_drc.rpt \
        -verbose 1
    incr antenna_rounds
}

write_db $::env(STAGE_OUTPUT)
report_design_area
