source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tools.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set output_dir [file dirname $::env(STAGE_OUTPUT)]
set report_dir [file join $output_dir reports]
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT REGISTERS
lassign [port_registers] register_pins port_pins

# PORT REGISTER BALANCE
# Port registers must arrive within 5% of the period (47 ps) of the register mean (finding R7).
# Ungated registers on shallow leaves come early, since the mean also holds every gated register.
# A delay buffer goes ahead of each leaf buffer whose port registers are early at SS, one a round.
proc gate_above {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}
set delay_master [$db findMaster BUFx4_ASAP7_75t_[lindex $vt_flavours 0]]
set port_leaves {}
foreach pin $port_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [gate_above [$iterm getNet]] eq ""} {
        dict lappend port_leaves $driver $pin
    }
}
set early_limit -30.0
set delay_count 0
for {set round 0} {$round < 3} {incr round} {
    sta::find_timing
    set register_mean [mean_arrival $register_pins slow]
    set added 0
    dict for {leaf pins} $port_leaves {
        set offsets [lmap pin $pins {expr {[clock_arrival $pin slow] - $register_mean}}]
        if {[tcl::mathfunc::min {*}$offsets] > $early_limit} {
            continue
        }
        set input [$leaf findITerm A]
        set name "[$leaf getName]_port_delay_$round"
        set stage [odb::dbInst_create $block $delay_master $name]
        set stage_net [odb::dbNet_create $block $name]
        $stage_net setSigType CLOCK
        [$stage findITerm A] connect [$input getNet]
        [$stage findITerm Y] connect $stage_net
        move_input $input $stage_net
        lassign [$leaf getLocation] x y
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
        incr added
    }
    incr delay_count $added
    estimate_parasitics -placement
    puts [format "Clock: early port registers, round %d, %d delay buffers added" $round $added]
    if {!$added} {
        break
    }
}

sta::find_timing
foreach corner {slow fast} {
    set register_mean [mean_arrival $register_pins $corner]
    set offsets [lmap pin $port_pins {expr {[clock_arrival $pin $corner] - $register_mean}}]
    puts [format "Clock: port registers at %s, %.1f to %.1f ps from the register mean" $corner \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# CONSTRAINTS AFTER THE TREE
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# SCAN CHAIN ORDER
# On the tree of run r14 this took the scan inputs under the hold margin at FF from 2,859 to 1,843.
# A clk chain's end drives its scan_out port, so it is chosen against the means at SS (finding R7).
sta::find_timing
set end_means [list [mean_arrival $register_pins slow] [mean_arrival $port_pins slow]]
reorder_scan_chains $output_dir/scan_chains.txt 8 $end_means
estimate_parasitics -placement

# HOLD ENDPOINTS BY CAUSE
# Counted at both corners ahead of hold repair, with the clock arrivals of the two registers of each
# register path at its corner.
set hold_margin 5
foreach corner {fast slow} {
    set causes [dict create input 0 scan 0 macro 0 skewed 0 other 0]
    set skews {}
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        if {[$start is_top_level_port]} {
            dict incr causes input
            continue
        }
        set end_pin [sta::sta_to_db_pin $end]
        if {$end_pin eq "NULL"} {
            dict incr causes other
            continue
        }
        if {[[[$end_pin getInst] getMaster] isBlock]} {
            dict incr causes macro
            continue
        }
        if {[[$end_pin getMTerm] getName] eq "SI"} {
            dict incr causes scan
            continue
        }
        set launch [[sta::sta_to_db_pin $start] getInst]
        set launch_clock [$launch findITerm CLK]
        set capture_clock [[$end_pin getInst] findITerm CLK]
        if {$launch_clock eq "NULL" || $capture_clock eq "NULL"} {
            dict incr causes other
            continue
        }
        set skew [expr {[clock_arrival [sta_pin $capture_clock] $corner] - [clock_arrival [sta_pin $launch_clock] $corner]}]
        lappend skews $skew
        dict incr causes [expr {$skew > 20.0 ? "skewed" : "other"}]
    }
    puts [format "Hold at %s under %d ps before repair: %d from inputs, %d scan inputs, %d macro inputs, %d register paths with capture over 20 ps after launch, %d others" \
        $corner $hold_margin [dict get $causes input] [dict get $causes scan] [dict get $causes macro] [dict get $causes skewed] [dict get $causes other]]
    if {[llength $skews]} {
        puts [format "Hold at %s: register paths, capture minus launch clock %.1f to %.1f ps" $corner \
            [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
    }
}
set buffers_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "Hold repair: [expr {[llength [[ord::get_db_block] getInsts]] - $buffers_before}] cells added"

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
