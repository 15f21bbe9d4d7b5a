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
if {$::env(ECO_PHASE) ne "repair"} {
    error "ECO_PHASE is '$::env(ECO_PHASE)', not extract or repair"
}
foreach corner $corners {
    read_spef -corner $corner $output_dir/5_2_eco_before.spef
}

# STATE BEFORE THE EDITS
set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set connections [dict create]
foreach net [$block getNets] {
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# REPAIR
# scan_en is left free, as in placement and global routing, so that shift paths keep their hold.
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 3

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
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set state [list [$inst getLocation] [[$inst getMaster] getName]]
            if {![dict exists $locations [$inst getName]] || [dict get $locations [$inst getName]] ne $state} {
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
puts "ECO: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/5_2_eco_congestion.rpt

# DETAILED ROUTE OF THE TOUCHED NETS
detailed_route \
    -output_drc $report_dir/5_2_eco_drc.rpt \
    -verbose 1
write_db $::env(STAGE_OUTPUT)

# REPORTS
extract $output_dir/5_2_eco.spef
write_timing_report [file join $report_dir 5_2_eco.rpt]
