source [file join [file dirname [info script]] setup.tcl]

set output_dir [file dirname $::env(STAGE_OUTPUT)]
set report_dir [file join $output_dir reports]
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Detailed routing reads the guides of 5_1_grt.odb (flow/grt.tcl).
if {![grt::have_routes]} {
    error "$::env(STAGE_INPUT) holds no global route"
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
