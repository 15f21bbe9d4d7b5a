source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] clock_tools.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set output_dir [file dirname $::env(STAGE_OUTPUT)]
set report_dir [file join $output_dir reports]
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set clock_net [[$block findBTerm clk] getNet]
set register_clock_net [[$block findBTerm reg_clk] getNet]
set trunk_master [$db findMaster [lindex $clock_buffers 0]]

proc add_clock_buffer {name input x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [free_location $x $y] x y
    set inst [odb::dbInst_create $block $::trunk_master $name]
    $inst setLocation [expr {round($x * $dbu) - [$::trunk_master getWidth] / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Buffers along a straight run, one every trunk_span at most, the last one at the far end.
set trunk_span 110.0
proc drive_run {name input x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $::trunk_span)))}]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / $count}]
        set y [expr {$y0 + ($y1 - $y0) * $i / $count}]
        set net [add_clock_buffer [expr {$i == $count ? $name : "${name}_repeater_$i"}] $net $x $y]
    }
    return $net
}

# MACRO CLOCK PINS
# The SRAM clock pins come off the net here and go back onto the finished tree at a chosen offset.
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts "Clock: [llength $sram_clock_pins] SRAM clock pins taken off clk"

# CLOCK GATE SPLIT
# A gate whose registers spread over the strip is cloned until each copy drives one local group, so the
# gates sit at the leaves and their enables keep most of the cycle.
set gate_group_size 16
set gate_group_span 20.0
set gate_master [$db findMaster ICGx2_ASAP7_75t_[lindex $vt_flavours 0]]

proc bisect {iterms} {
    if {[llength $iterms] < 2} {
        return [list $iterms]
    }
    set points [lmap iterm $iterms {list $iterm {*}[location $iterm]}]
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $iterms] <= $::gate_group_size && $width + $height <= $::gate_group_span} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1]] [bisect [lrange $sorted $half end]]]
}

set gates {}
foreach net [list $clock_net $register_clock_net] {
    foreach iterm [$net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            dict set gates [$iterm getInst] [[$net getBTerms] getName]
        }
    }
}
set clone_count 0
set leaf_gates {}
dict for {gate clock} $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks [lsearch -all -inline -not -exact [$gated_net getITerms] [$gate findITerm GCLK]]
    set groups [bisect $sinks]
    $gate swapMaster $gate_master
    set index 0
    foreach group $groups {
        set xs [lmap iterm $group {lindex [location $iterm] 0}]
        set ys [lmap iterm $group {lindex [location $iterm] 1}]
        set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
        set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
        if {$index == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block $gate_master "[$gate getName]_leaf$index"]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set leaf_net [odb::dbNet_create $block "[$gated_net getName]_leaf$index"]
            $leaf_net setSigType CLOCK
            [$clone findITerm GCLK] connect $leaf_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $leaf_net
            }
            incr clone_count
        }
        $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $clone setPlacementStatus PLACED
        lappend leaf_gates [list $clone $clock]
        incr index
    }
}
puts "Clock: [dict size $gates] clock gates, $clone_count leaf copies added"

# The copies share the scan-enable leaf of their original, so the scan_en tree is built again for the
# new loads.
buffer_scan_enable

set clock_sinks [$clock_net getITerms]

# FEED
# clk runs unloaded from its west pin to the middle of the strip, where the spine starts.
set region_count 8
set region_width [expr {($core_right - $core_left) / $region_count}]
set spine_x [expr {($core_left + $core_right) / 2}]
set spine_y [expr {($core_bottom + $core_top) / 2}]
set clock_pin [[$block findBTerm clk] getBBox]
set pin_x [expr {double([$clock_pin xMax]) / $dbu}]
set pin_y [expr {double([$clock_pin yMin] + [$clock_pin yMax]) / 2 / $dbu}]
set root_net [drive_run clock_feed $clock_net [expr {$pin_x + 2.0}] $pin_y $spine_x $spine_y]

# SPINE
# A binary spine east and west at mid-height: every tap lies the same wire length from the root.
set level_nets [list [list $spine_x $root_net]]
set level 1
for {set span [expr {$region_width * $region_count / 4}]} {$span >= $region_width / 2 - 1e-6} {set span [expr {$span / 2}]} {
    set next_nets {}
    foreach node $level_nets {
        lassign $node x net
        foreach side {-1 1} {
            set child_x [expr {$x + $side * $span}]
            set name [format "clock_spine_%d_%d" $level [llength $next_nets]]
            lappend next_nets [list $child_x [drive_run $name $net $x $spine_y $child_x $spine_y]]
        }
    }
    set level_nets $next_nets
    incr level
}
set tap_nets [lmap node $level_nets {lindex $node 1}]
set tap_drivers [lmap net $tap_nets {$block findInst [$net getName]}]
puts "Clock: feed and spine to [llength $tap_nets] taps, regions [format %.1f $region_width] um wide"

# TAPS
# Registers hang on the tap of their region, and the regional trees are built below each tap.
foreach iterm $clock_sinks {
    set x [lindex [location $iterm] 0]
    set region [expr {min($region_count - 1, max(0, int(($x - $core_left) / $region_width)))}]
    $iterm disconnect
    $iterm connect [lindex $tap_nets $region]
}

# REGIONAL TREES
# Clock gates are sinks of the regional trees, and the net below each gate is listed too, so that the
# tree builder balances each gated branch, with its gate, against the ungated registers. The names go
# as one plain string, because the tree builder splits it at spaces and a Tcl list would brace escaped
# names.
# Every root would get a rule of double width and spacing. With 1,144 roots that put 2,288 nets under the
# rule in the crowded tracker rows, and 57% of the router's shorts after its first iteration touched a clock
# net (run r17), so the trees keep the default rule.
set gated_nets [lmap entry $leaf_gates {[[lindex $entry 0] findITerm GCLK] getNet}]
set tree_roots [concat $tap_nets [list $register_clock_net] $gated_nets]
clock_tree_synthesis \
    -clk_nets [join [lmap net $tree_roots {$net getName}] " "] \
    -apply_ndr none \
    -buf_list $clock_buffers \
    -root_buf [lindex $clock_buffers 0] \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAP BALANCE
# Regions with fewer registers get shallower trees. Buffers ahead of their taps bring every region's
# mean register arrival up to the latest one at SS.
set corners_timed {slow fast}
set delay_master [$db findMaster BUFx4_ASAP7_75t_[lindex $vt_flavours 0]]
sta::find_timing
set region_insertion {}
foreach driver $tap_drivers {
    set registers [dict get [walk_tree [[$driver findITerm Y] getNet]] registers]
    set output [sta_pin [$driver findITerm Y]]
    dict set region_insertion $driver [expr {[mean_arrival $registers slow] - [clock_arrival $output slow]}]
}
set region_target 0.0
foreach driver $tap_drivers {
    set region_target [expr {max($region_target, [clock_arrival [sta_pin [$driver findITerm Y]] slow] + [dict get $region_insertion $driver])}]
}
foreach driver $tap_drivers {
    set stage_delay 30.0
    set count 0
    while {1} {
        sta::find_timing
        set output [sta_pin [$driver findITerm Y]]
        set shortfall [expr {$region_target - [clock_arrival $output slow] - [dict get $region_insertion $driver]}]
        if {$shortfall < $stage_delay / 2} {
            break
        }
        set before [clock_arrival $output slow]
        set input [$driver findITerm A]
        set stage [odb::dbInst_create $block $delay_master "[$driver getName]_delay_$count"]
        set stage_net [odb::dbNet_create $block "[$driver getName]_delay_$count"]
        $stage_net setSigType CLOCK
        [$stage findITerm A] connect [$input getNet]
        [$stage findITerm Y] connect $stage_net
        $input disconnect
        $input connect $stage_net
        lassign [$driver getLocation] x y
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
        estimate_parasitics -placement
        sta::find_timing
        set stage_delay [expr {[clock_arrival [sta_pin [$driver findITerm Y]] slow] - $before}]
        incr count
    }
    puts [format "Clock: tap %s, %d delay stages, %.1f ps short at SS" [$driver getName] $count $shortfall]
}

# LEAF BALANCE
# The regional trees differ in depth, and each gated branch adds its gate and its own tree below the
# leaf level, while the tap balance only evens out each region's mean. A leaf whose registers arrive
# early against the mean of all registers gets a delay buffer ahead of it (a gate ahead of its whole
# branch). Late leaves are left alone: hanging them a level higher (807 of 2,085 in a first trial of
# run r14) loaded the upper nets so much that the spread at SS grew from 117 to 482 ps.
proc register_spread {pins corner} {
    set times [lmap pin $pins {clock_arrival $pin $corner}]
    set times [lsearch -all -inline -not -exact $times ""]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set variance [expr {[tcl::mathop::+ {*}[lmap time $times {expr {($time - $mean) ** 2}}]] / [llength $times]}]
    return [format "%.1f to %.1f ps from the mean, standard deviation %.1f ps" \
        [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}] [expr {sqrt($variance)}]]
}

proc leaf_handle {iterm} {
    set net [$iterm getNet]
    set gate [gate_of $net]
    if {$gate ne ""} {
        return $gate
    }
    return [driver_of $net]
}

# The clock gate above a net, through buffers only, or empty.
proc gate_of {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master] || [lsearch -exact $::tap_nets $net] >= 0} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Leaves that hold mostly input-port registers aim 15 ps early and those of output-port registers 15 ps
# late, both well inside the 47 ps port window. An input path then has more hold margin from the pin,
# where the input delay is 0, and an output register launches later against the output's hold. At 25 ps,
# with late input-port leaves hung a level higher (run r15), output-port registers reached 69.8 ps at SS
# and the hold buffers fell only from 6,141 to 6,080.
lassign [port_registers] balance_pins - port_directions
set port_bias 15.0
sta::find_timing
foreach corner {slow fast} {
    puts "Clock: registers at $corner before the leaf balance, [register_spread $balance_pins $corner]"
}

set leaf_tolerance 20.0
set leaf_delays 0
for {set round 0} {$round < 2} {incr round} {
    sta::find_timing
    set handles {}
    foreach pin $balance_pins {
        set handle [leaf_handle [sta::sta_to_db_pin $pin]]
        if {$handle ne ""} {
            dict lappend handles $handle $pin
        }
    }
    set register_mean [mean_arrival $balance_pins slow]
    set delayed 0
    dict for {handle pins} $handles {
        set times [lsearch -all -inline -not -exact [lmap pin $pins {clock_arrival $pin slow}] ""]
        if {![llength $times]} {
            continue
        }
        set inputs 0
        set outputs 0
        foreach pin $pins {
            set direction [expr {[dict exists $port_directions [get_full_name [$pin instance]]] ? [dict get $port_directions [get_full_name [$pin instance]]] : ""}]
            incr inputs [expr {$direction eq "input"}]
            incr outputs [expr {$direction eq "output"}]
        }
        set bias [expr {2 * $inputs > [llength $pins] ? -$port_bias : (2 * $outputs > [llength $pins] ? $port_bias : 0.0)}]
        set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $register_mean - $bias}]
        set input [$handle findITerm [expr {[string match ICG* [[$handle getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            continue
        }
        set input_net [$input getNet]
        if {$offset < -$leaf_tolerance} {
            set name "[$handle getName]_leaf_delay_$round"
            set stage [odb::dbInst_create $block $delay_master $name]
            set stage_net [odb::dbNet_create $block $name]
            $stage_net setSigType CLOCK
            [$stage findITerm A] connect $input_net
            [$stage findITerm Y] connect $stage_net
            move_input $input $stage_net
            lassign [$handle getLocation] x y
            $stage setLocation $x $y
            $stage setPlacementStatus PLACED
            incr delayed
        }
    }
    estimate_parasitics -placement
    incr leaf_delays $delayed
    puts [format "Clock: leaf balance round %d, %d of %d leaves delayed" $round $delayed [dict size $handles]]
    if {!$delayed} {
        break
    }
}
detailed_placement
estimate_parasitics -placement
sta::find_timing
foreach corner {slow fast} {
    puts "Clock: registers at $corner after the leaf balance, [register_spread $balance_pins $corner]"
}

# SRAM CLOCKS
# The SRAM inputs need 55 ps of hold at every corner. Each SRAM gets its own clock buffer beside its
# clock pin, since a clock pin loads 25 fF. The buffer joins the branch of the nearest leaf buffer at
# the level that brings the SRAM clock that much ahead of the register mean at FF, where the offset is
# smallest (at SS it comes out larger).
set sram_lead 55.0
set sram_driver_master [$db findMaster BUFx8_ASAP7_75t_[lindex $vt_flavours 0]]
set leaf_drivers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaf_drivers $inst
    }
}
set sram_drivers {}
foreach entry $sram_clock_pins {
    lassign $entry inst pin_name
    if {![dict exists $sram_drivers $inst]} {
        set driver [odb::dbInst_create $block $sram_driver_master "[$inst getName]_clock"]
        set net [odb::dbNet_create $block "[$inst getName]_clock"]
        $net setSigType CLOCK
        [$driver findITerm Y] connect $net
        lassign [free_location {*}[location [$inst findITerm $pin_name]]] x y
        $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $driver setPlacementStatus PLACED
        set nearest ""
        foreach leaf $leaf_drivers {
            lassign [location [$leaf findITerm Y]] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                set nearest [list $leaf $distance]
            }
        }
        [$driver findITerm A] connect [[[lindex $nearest 0] findITerm Y] getNet]
        dict set sram_drivers $inst $driver
    }
    [$inst findITerm $pin_name] connect [[[dict get $sram_drivers $inst] findITerm Y] getNet]
}
estimate_parasitics -placement

set register_pins [lmap pin [all_registers -clock clk -clock_pins -edge_triggered] {
    expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? [continue] : $pin}
}]
sta::find_timing
set sram_target [expr {[mean_arrival $register_pins fast] - $sram_lead}]
set sram_errors {}
dict for {inst driver} $sram_drivers {
    set input [$driver findITerm A]
    set own_delay [expr {[clock_arrival [sta_pin [$driver findITerm Y]] fast] - [clock_arrival [sta_pin $input] fast]}]
    set best ""
    foreach net [ancestors [$input getNet]] {
        set source [driver_of $net]
        set arrival [expr {[clock_arrival [sta_pin [$source findITerm Y]] fast] + $own_delay}]
        set error [expr {abs($arrival - $sram_target)}]
        if {$best eq "" || $error < [lindex $best 1]} {
            set best [list $net $error]
        }
    }
    if {[lindex $best 0] ne [$input getNet]} {
        move_input $input [lindex $best 0]
    }
    lappend sram_errors [lindex $best 1]
}
estimate_parasitics -placement

# The added wire from a higher net is not in the estimate, so each SRAM whose measured lead falls short
# by more than a stage moves one level further up, twice at most.
for {set round 0} {$round < 2} {incr round} {
    sta::find_timing
    set moved 0
    dict for {inst driver} $sram_drivers {
        set pins [lmap entry $sram_clock_pins {expr {[lindex $entry 0] eq $inst ? [sta_pin [$inst findITerm [lindex $entry 1]]] : [continue]}}]
        set lead [expr {$sram_target + $sram_lead - [mean_arrival $pins fast]}]
        set input [$driver findITerm A]
        set chain [ancestors [$input getNet]]
        if {$lead < $sram_lead - 15.0 && [llength $chain] > 1} {
            move_input $input [lindex $chain 1]
            incr moved
        }
    }
    estimate_parasitics -placement
    puts "Clock: SRAM correction round $round, $moved moved up"
}

sta::find_timing
set leads {}
foreach entry $sram_clock_pins {
    lassign $entry inst pin_name
    lappend leads [expr {$sram_target + $sram_lead - [clock_arrival [sta_pin [$inst findITerm $pin_name]] fast]}]
}
puts [format "Clock: %d SRAM clocks, predicted error up to %.1f ps; measured lead at FF %.1f to %.1f ps" \
    [dict size $sram_drivers] [tcl::mathfunc::max {*}$sram_errors] \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# The tree is saved before the port-register balance and timing repair (flow/cts_repair.tcl).
write_db $::env(STAGE_OUTPUT)
