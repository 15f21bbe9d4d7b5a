source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set output_dir [file dirname $::env(STAGE_OUTPUT)]
set report_dir [file join $output_dir reports]
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layers adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# NET NAMES
# The clock scripts name a new buffer and its output net alike. The SPEF reader takes such a net's
# nodes (clock_spine_3_6:78) for pins of the instance and drops them (STA-1652 on the spine and leaf
# nets in run r18), so the net takes a suffix before the first extraction, as in flow/final.tcl.
set instance_names [dict create]
foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "ECO: nets renamed apart from instances: $renamed"

# EXTRACTED PARASITICS
# Extraction rewrites the routed wires and drops the router's patches, which left the incremental
# detailed route of run r18 with 1,557,372 violations at 30% of its first iteration, about one for
# each via. The ECO therefore runs in two sessions on the routed database: ECO_PHASE=extract writes
# the SPEF and the report before the edits, and the repair session reads that SPEF, so that its own
# wires are never extracted before they are routed and written.
proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}
source [file join [file dirname [info script]] reports.tcl]
if {$::env(ECO_PHASE) eq "extract"} {
    extract $output_dir/5_2_eco_before.spef
    write_timing_report [file join $report_dir 5_2_eco_before.rpt]
    exit
}
if {$::env(ECO_PHASE) ni {swap repair}} {
    error "ECO_PHASE is '$::env(ECO_PHASE)', not extract, swap or repair"
}
# The repair runs in two passes, each of a swap session and a repair session on the routed database
# of the one before and the SPEF extracted from it (ECO_SPEF): the first on 5_route.odb, the second on
# the first's output. In run r20 a single pass predicted +6.55 ps at SS and measured -94.55 ps once
# its rerouted nets were extracted.
if {![info exists ::env(ECO_SPEF)] || ![file exists $::env(ECO_SPEF)]} {
    error "ECO_SPEF names no SPEF of the input database"
}
# Every net is first estimated from its placement, then the SPEF replaces those estimates. A net that
# the repair changes has lost its SPEF parasitics; without an estimate behind it, the resizer took it
# for a wire of no resistance and capacitance (EST-0027, wire load models that the kit does not have).
# In the first form of run r21 the first pass found no setup violation after its slew buffers and
# measured -34.5 ps at SS once routed (a new buffer drove 57 loads through 89.7 ps of wire); the
# second predicted +6.3 ps and measured -19.3 ps. With the SPEF read last, the timing of an untouched
# database is that of the SPEF alone (-19.29 ps with and without the estimate, on that second pass).
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set pass_name [file rootname [file tail $::env(STAGE_OUTPUT)]]

# The first pass repairs setup to a margin of 5 ps and hold to 3 ps; the second repairs only the setup
# that still fails on the first's extracted routes, so that after a first pass that closed it has
# nothing to route. In run r21 the second pass's slew buffer on the AW valid net cost 7.3 ps once
# routed, and its hold repair read +2.56 ps on an endpoint that the report read at -5.64 ps, so hold
# keeps its 3 ps margin there. A last swap session (ECO_PASS=3) takes the setup that the second
# pass's routes left, with threshold swaps only; flow/eco_apply.tcl then mends hold under the margin.
if {$::env(ECO_PASS) == 1} {
    lassign {5 3} setup_margin hold_margin
} elseif {$::env(ECO_PASS) in {2 3}} {
    lassign {0 3} setup_margin hold_margin
} else {
    error "ECO_PASS is '$::env(ECO_PASS)', not 1, 2 or 3"
}
proc worst_setup {} {
    return [expr {[sta::worst_slack_cmd max] * 1e12}]
}
puts [format "ECO: worst setup slack %.2f ps on the SPEF at the start" [worst_setup]]

# STATE BEFORE THE EDITS
# A cell keeps the wires on its pins if it kept its place, orientation, pin shapes and obstructions on
# the routing layers: a threshold-voltage swap (the R, L and SL cells of one size share one outline)
# changes the master only.
set shapes [dict create]
proc pin_shapes {master} {
    global shapes
    set name [$master getName]
    if {![dict exists $shapes $name]} {
        set list [list [$master getWidth] [$master getHeight]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
        # Obstructions count on the routing and cut layers only: the R, L and SL views of a cell
        # differ in their implant layer (RVTN, LVTN, SLVTN and the P ones), which no router reads.
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
                continue
            }
            lappend list obstruction [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        dict set shapes $name $list
    }
    return [dict get $shapes $name]
}
proc footprint {inst} {
    return [list [$inst getLocation] [$inst getOrient] [pin_shapes [$inst getMaster]]]
}
set locations [dict create]
set footprints [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    dict set footprints [$inst getName] [footprint $inst]
}
set connections [dict create]
foreach net [$block getNets] {
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# THRESHOLD SWAPS (ECO_PHASE=swap)
# A threshold swap keeps the cell's outline and pin shapes, so its nets keep their wires and their
# SPEF parasitics, and the database that this session writes needs no routing. The resizer estimates
# a changed cell's nets from the placement, so after each round of swaps the SPEF is read again and
# the next round starts from the timing of the routed database itself. Every other move sends nets
# back to the router, whose wires the estimate can miss by much: in run r20 a pin swap and an upsize
# on the 91-pin AW valid decode net took its far loads from 89 ps to 137 ps of wire, and in the first
# two forms of run r21 the slew buffers put on that net with a 25% slew margin left -34.5 and
# -41.7 ps once routed where the repair saw none. The swaps run in a session of their own: with the
# incremental global route open, repair_design could not rebuild a swapped cell's net from the
# global routes afterwards (RSZ-0074), and without it the first swap crashed the router's callback.
if {$::env(ECO_PHASE) eq "swap"} {
    unset_case_analysis [get_ports scan_en]
    global_route -start_incremental
    for {set round 1} {$round <= 4 && [worst_setup] < $setup_margin} {incr round} {
        repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100
        foreach corner $corners {
            read_spef -corner $corner $::env(ECO_SPEF)
        }
        puts [format "ECO: threshold swaps, round %d: worst setup slack %.2f ps on the SPEF" $round [worst_setup]]
    }
    # repair_timing's threshold swap can take another size where the cell has no twin of the same
    # pin shapes in the threshold it wants (run r23's second pass took one cell up a size). Such a
    # change is undone, since its nets would need routing; the next repair pass takes what is left.
    set undone 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $footprints $name] && [dict get $footprints $name] ne [footprint $inst]} {
            $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $locations $name] 1]]
            incr undone
        }
    }
    if {$undone > 0} {
        foreach corner $corners {
            read_spef -corner $corner $::env(ECO_SPEF)
        }
        puts [format "ECO: %d changes other than a threshold swap undone: worst setup slack %.2f ps on the SPEF" \
            $undone [worst_setup]]
    }
    # The database keeps its wires only if the swaps changed no cell's place or pin shapes and no net.
    set changed 0
    foreach inst [$block getInsts] {
        if {![dict exists $footprints [$inst getName]] || [dict get $footprints [$inst getName]] ne [footprint $inst]} {
            incr changed
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $connections [$net getName]] || [dict get $connections [$net getName]] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
            incr changed
        }
    }
    if {$changed > 0 || [llength [$block getInsts]] != [dict size $footprints]} {
        error "the threshold swaps changed $changed cells or nets beyond their masters"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        if {[lindex [dict get $locations [$inst getName]] 1] ne [[$inst getMaster] getName]} {
            incr swapped
        }
    }
    puts "ECO: $swapped cells swapped to another threshold, no net changed"
    # The router's incremental mode takes the wires off a swapped cell's nets. After passes 1 and 2
    # the repair session routes them again; the last session has no route after it, so it writes its
    # swaps, and flow/eco_apply.tcl applies them to its input in a session of the database alone.
    if {$::env(ECO_PASS) == 3} {
        set swap_file [open [file rootname $::env(STAGE_OUTPUT)]_swaps.txt w]
        puts $swap_file "# Threshold swaps of the last ECO swap session, written by flow/eco.tcl: instance, master before, master after"
        foreach inst [$block getInsts] {
            set before [lindex [dict get $locations [$inst getName]] 1]
            if {$before ne [[$inst getMaster] getName]} {
                puts $swap_file "[$inst getName] $before [[$inst getMaster] getName]"
            }
        }
        close $swap_file
    } else {
        write_db $::env(STAGE_OUTPUT)
    }
    write_timing_report [file join $report_dir ${pass_name}.rpt]
    exit
}

# REPAIR
# scan_en is left free, as in placement and global routing, so that shift paths keep their hold.
unset_case_analysis [get_ports scan_en]
# Buffer removal comes first, before the router's incremental mode opens. With that mode open, a
# removed buffer's two routed nets are joined at the buffer's pins, and where either route has no
# segment end there the session stops (GRT-0703). Here the joined net loses its wire, and once the
# mode is open one of its pins is connected again, which hands the net to the global router like
# every net that the later repairs change.
set instances_before [llength [$block getInsts]]
if {[worst_setup] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence unbuffer
}
set joined {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [dict exists $connections $name]
        && [dict get $connections $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend joined $net
    }
}
puts [format "ECO: %d buffers removed, %d nets joined; worst setup slack %.2f ps" \
    [expr {$instances_before - [llength [$block getInsts]]}] [llength $joined] [worst_setup]]
# Then the slew and capacitance limits and any setup left, with every move but buffer removal, and
# hold.
global_route -start_incremental
foreach net $joined {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# Cells that repair left as they were are locked while the new and resized ones are legalized, so
# that no routed cell moves to make room for them.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $locations $name]
        && [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "ECO: [llength $locked] cells held in place"
check_placement -verbose

# TOUCHED NETS
# A net keeps its wires only if its pins and every instance on it stayed as they were.
# The repair drops the wires of the nets whose pins it connects or disconnects, and new nets have none:
# those are routed too, and counted apart (in run r21 a second pass that had only such nets skipped
# the router and left 23 nets without wires).
set rerouted 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $footprints [$inst getName]] || [dict get $footprints [$inst getName]] ne [footprint $inst]} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: $rerouted nets to route again, $unrouted nets without wires"
global_route -end_incremental -congestion_report_file $report_dir/${pass_name}_congestion.rpt

# DETAILED ROUTE OF THE TOUCHED NETS
# A pass that changed no net writes its input again.
if {$rerouted + $unrouted > 0} {
    detailed_route \
        -output_drc $report_dir/${pass_name}_drc.rpt \
        -verbose 1
}
write_db $::env(STAGE_OUTPUT)

# REPORTS
extract [file rootname $::env(STAGE_OUTPUT)].spef
write_timing_report [file join $report_dir ${pass_name}.rpt]
