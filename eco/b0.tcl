source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output_dir [file dirname $::env(STAGE_OUTPUT)]
file mkdir $output_dir

# An unrouted input (a clock-tree database) serves to try the scripts. It gets no routing, and its
# outputs are not a B0 layout.
set unrouted [expr {[info exists ::env(B0_UNROUTED)] && $::env(B0_UNROUTED)}]
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
if {$unrouted && $wired > 0} {
    error "B0_UNROUTED is set, but $::env(STAGE_INPUT) holds $wired routed nets"
}
if {!$unrouted && $wired == 0} {
    error "$::env(STAGE_INPUT) holds no routing; set B0_UNROUTED=1 to try the scripts on it"
}

# NETLIST QUERIES
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Names in the database escape their brackets. The lookups take names and patterns without.
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc find_inst {pattern} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match $pattern [plain [$inst getName]]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern, expected one"
    }
    return [lindex $found 0]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [string map {\[ \\\[ \] \\\]} $name]]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

# Nets and registers behind a net, back to register outputs and ports.
proc fanin {net} {
    set nets [dict create]
    set registers [dict create]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        set iterm [driver $net]
        if {$iterm eq ""} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            dict set registers [$inst getName] $inst
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet]
            }
        }
    }
    return [list $nets $registers]
}

# Registers that a net reaches through logic.
proc fanout_registers {net} {
    set seen [dict create]
    set registers [dict create]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                # The scan input is no functional load, and the scan order changes with each layout.
                if {[[$iterm getMTerm] getName] ne "SI"} {
                    dict set registers [$inst getName] $inst
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $registers
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [location $inst] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# SPARES
# A free spare has every input on its group's tie nets and no output load.
set used_spares {}
proc free_spare {inst} {
    if {$inst in $::used_spares} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ($net eq "NULL" || ![regexp {^spare_\d+_(low|high)$} [$net getName]])} {
            return 0
        }
    }
    return 1
}

proc nearest_spare {role kind point {accept ""}} {
    lassign $point x y
    set best ""
    set best_distance Inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]] || ![free_spare $inst]} {
            continue
        }
        if {$accept ne "" && ![{*}$accept $inst]} {
            continue
        }
        lassign [location $inst] spare_x spare_y
        set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $kind"
    }
    lappend ::used_spares $best
    lappend ::spare_record [list $role $best $best_distance]
    return $best
}

# Spares, tie nets and the ECO buffers are dont_touch, which also blocks a change of their
# connections, so it is lifted for each change and set again after it.
set touched_nets [dict create]
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    set held [list $inst]
    foreach object [list $old $net] {
        if {$object ne "NULL"} {
            lappend held $object
            dict set ::touched_nets [$object getName] $object
        }
    }
    set held [lmap object $held {expr {[$object isDoNotTouch] ? $object : [continue]}}]
    foreach object $held {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

# STARTING STATE
set start_cells [dict create]
set start_pins [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        dict set start_pins [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
}

# Clock nets are those from the clock ports through buffers, inverters and clock gates. A clock
# net is recorded with its pins. Its wires are left to the sign-off's [frozen] clock_tree check
# against the A0 database. The router writes every wire anew, so a comparison of the encoded
# wires flagged all 6,280 clock nets in the first B0 route of run r18, whatever their shapes.
proc clock_nets {} {
    set block [ord::get_db_block]
    set nets [dict create]
    set queue [lmap port {clk reg_clk} {[$block findBTerm $port] getNet}]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
        dict set nets [$net getName] $pins
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}
set start_clocks [clock_nets]

# SCAN CHAINS
# A chain runs from scan_in[k] to scan_out[k] through the SI pin and QN output of each flop. Hold
# buffers and inverters may sit between two flops.
proc scan_successor {net} {
    set queue [list $net]
    set found {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port $bterm $net]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $net]
            } elseif {[regexp {^(INV|BUF|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set members {}
        set end ""
        while {$net ne "NULL" && [llength $members] <= $::scan_flop_count} {
            set next [scan_successor $net]
            if {[llength $next] != 1} {
                set end "[llength $next] scan loads after [expr {[llength $members] ? [[lindex $members end] getName] : "scan_in\[$chain\]"}]"
                break
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} {
                set end [$object getName]
                break
            }
            lappend members $object
            set net [[$object findITerm QN] getNet]
        }
        dict set chains $chain [list $members $end]
    }
    return $chains
}
set scan_flop_count [llength [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
set start_chains [trace_chains]

# TIMING BEFORE
# Placement estimates on both sides of the change, so that the two figures compare like with like.
estimate_parasitics -placement
set credit_buffer_pin [get_pins -of_objects [get_cells *u_write_credit_eco*u_buffer] -filter "direction == output"]
set credit_slack_before [format %.1f [get_property $credit_buffer_pin slack_max]]

# CHANGES
if {!$unrouted} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    global_route -start_incremental
}
set spare_record {}
set eco_pins {}
source [file join [file dirname [info script]] b0_credit.tcl]
source [file join [file dirname [info script]] b0_replay_flag.tcl]

# ROUTING
# The wires of every net whose pins changed are removed, so that the incremental global route
# and the detailed router route them again. A pin without an access point (DRT-1231) has been
# seen on nets the change never touched, and is met by rerouting those nets as well.
if {!$unrouted} {
    dict for {name net} $touched_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $output_dir/b0_congestion.rpt
    set report_dir [file join $output_dir reports]
    file mkdir $report_dir
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $report_dir/b0_route_drc.rpt -verbose 1
        } message]
        set route_log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
        if {$attempt > 3 || [llength $pins] == 0} {
            error "detailed routing stopped: $message"
        }
        foreach {- pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "detailed routing stopped on $pin, which has no net"
            }
            set net [$iterm getNet]
            puts "B0: DRT-1231 on $pin, rerouting [$net getName]"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    set violations 0
    if {[file exists $report_dir/b0_route_drc.rpt]} {
        set fd [open $report_dir/b0_route_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $fd]]
        close $fd
    }
    puts "B0: $violations routing violations after detailed routing"
}

# FROZEN CELLS
set failures 0
proc verdict {rule ok detail} {
    puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $rule [string trim $detail]]
    if {!$ok} {
        incr ::failures
    }
}

set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $start_cells $name] master x y orient status
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
        lappend moved $name
    }
}
set removed [expr {[dict size $start_cells] + [llength $added] - [llength [$block getInsts]]}]
verdict "cells added or removed" [expr {[llength $added] == 0 && $removed == 0}] \
    "[llength $added] added, $removed removed, of [dict size $start_cells] [lrange $added 0 4]"
verdict "cells moved" [expr {[llength $moved] == 0}] "[llength $moved] moved [lrange $moved 0 4]"
verdict "masters changed" [expr {[llength $resized] == 0}] "[llength $resized] changed [lrange $resized 0 4]"

# Every changed pin must belong to a spare or be one of the pins that the scripts name.
set changed_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set key [$inst getName]/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[dict get $start_pins $key] ne [expr {$net eq "NULL" ? "" : [$net getName]}]} {
            lappend changed_pins $key
        }
    }
}
set foreign [lmap key $changed_pins {
    expr {[regexp {^spare_\d+_} $key] || $key in $eco_pins ? [continue] : $key}
}]
verdict "changed pins" [expr {[llength $foreign] == 0}] \
    "[llength $changed_pins] pins changed, [llength $foreign] neither on a spare nor named by the scripts [lrange $foreign 0 4]"

set end_clocks [clock_nets]
set clock_changes [lmap name [dict keys $start_clocks] {
    expr {[dict exists $end_clocks $name] && [dict get $end_clocks $name] eq [dict get $start_clocks $name] ? [continue] : $name}
}]
set clock_detail "pins compared"
verdict "clock nets" [expr {[llength $clock_changes] == 0 && [dict size $end_clocks] == [dict size $start_clocks]}] \
    "[llength $clock_changes] of [dict size $start_clocks] changed, [dict size $end_clocks] after the change, $clock_detail [lrange $clock_changes 0 4]"

# SCAN CHAINS AFTER
# Each chain must still run from its scan input to its scan output, and the only difference is
# the flag flop after its chosen predecessor.
set end_chains [trace_chains]
set chain_faults {}
dict for {chain entry} $end_chains {
    lassign $entry members end
    lassign [dict get $start_chains $chain] start_members
    set expected [lmap inst $start_members {$inst getName}]
    if {$chain == $flag_chain} {
        set expected [linsert $expected [expr {[lsearch -exact $expected [$flag_predecessor getName]] + 1}] [$flag_flop getName]]
    }
    if {$end ne "scan_out\[$chain\]" || [lmap inst $members {$inst getName}] ne $expected} {
        lappend chain_faults "chain $chain ends at '$end' with [llength $members] flops"
    }
}
verdict "scan chains" [expr {[llength $chain_faults] == 0 && [dict size $end_chains] == [dict size $start_chains]}] \
    "[dict size $end_chains] chains traced, [llength $chain_faults] broken, [$flag_flop getName] in chain $flag_chain [lrange $chain_faults 0 2]"

# The chain file follows the traced chains, with each chain's clock from its first flop.
set chain_out [open $output_dir/scan_chains.txt w]
dict for {chain entry} $end_chains {
    lassign $entry members
    set clock [lindex [clock_source [[lindex $members 0] findITerm CLK]] 0]
    puts $chain_out "chain $chain $clock [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $members {
        puts $chain_out [$inst getName]
    }
}
close $chain_out

# SPARES USED
set record [open $output_dir/b0_spares.txt w]
puts [format "%-10s %-22s %-18s %18s %10s" role cell master "location (um)" "to anchor"]
foreach entry $spare_record {
    lassign $entry role inst distance
    lassign [location $inst] x y
    puts [format "%-10s %-22s %-18s %8.2f %8.2f %7.1f um" $role [$inst getName] [[$inst getMaster] getName] $x $y $distance]
    puts $record [format "%s %s %.2f %.2f %.1f" $role [$inst getName] $x $y $distance]
}
close $record

# TIMING AFTER
estimate_parasitics -placement
set credit_slack_after [format %.1f [get_property $credit_buffer_pin slack_max]]
puts "B0: credit buffer output setup slack $credit_slack_before ps before, $credit_slack_after ps after, placement estimates"
foreach {label pin} [list "flag flop D" [get_pins -of_objects [get_cells [$flag_flop getName]] -filter "direction == input && name == D"] \
                         "read data bit 4 D" [get_pins -of_objects [get_cells [$read_flop getName]] -filter "direction == input && name == D"]] {
    puts [format "B0: %s setup slack %.1f ps, hold slack %.1f ps" $label [get_property $pin slack_max] [get_property $pin slack_min]]
}
report_checks -path_delay max -through $credit_buffer_pin -format full_clock_expanded -digits 1
foreach inst [list $flag_flop $flag_successor] {
    report_checks -path_delay min -to [get_pins -of_objects [get_cells [$inst getName]] -filter "name == SI"] -digits 1
}

# OUTPUTS
if {!$unrouted} {
    source [file join [file dirname [info script]] .. flow wire_check.tcl]
    require_wired $block "B0 database"
}
write_db $::env(STAGE_OUTPUT)
write_def $output_dir/6_final.def
write_verilog -remove_cells [list FILLER*_ASAP7_75t_* TAPCELL_ASAP7_75t_*] $output_dir/6_final.v

# GDS, ROUTED PICTURES, EXTRACTION AND REPORTS
# The same steps as A0's final stage. An unrouted trial has nothing to stream or extract.
if {!$unrouted} {
    set report_dir [file join $output_dir reports]
    file mkdir $report_dir
    source [file join [file dirname [info script]] .. flow outputs.tcl]
}

puts "B0: $failures failed checks"
if {$failures > 0} {
    exit 1
}
