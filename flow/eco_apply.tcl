# Applies the threshold swaps of the last swap session (flow/eco.tcl, ECO_PASS=3) to the routed
# database that the session read, and writes the ECO's output. In the swap session the router's
# incremental mode is open, and a swap there takes the wires off the swapped cell's nets: run r23's
# last swap session left 85 nets of its 60 swapped cells without wires, and the final database with
# them (hold at FF read -0.05 ps on u_axi_port.w_spare[40]/D, whose data path then had no wire load).
# The swaps of passes 1 and 2 lose wires in the same way, and their repair sessions route those nets
# again as nets without wires. Here no router and no parasitic estimate is open, so a swap keeps every
# wire (the R, L and SL views of a cell share their outline and pin shapes) and the SPEF stays on
# every net.
#
# Then hold under the 3 ps margin, by threshold swaps on the SPEF: the second pass's hold repair can
# report an endpoint met that its routed result misses (in run r22 a scan link of the splitter read
# -0.77 ps at FF after it). The launching register takes the next slower threshold (SL to L, L to R),
# which keeps its outline and pin shapes and delays its output; on a path from a port, which has no
# launching register, the path's cells are tried from the endpoint back. A swap stays only if the
# endpoint's hold slack rises and the worst setup slack stays at 0 or above. With no parasitic
# estimate open, a swap keeps the SPEF on its nets, so the SPEF is read once before the swaps and once
# after them, and the worst slacks are reported on both reads.
#
# Then the slew limit on the SPEF: a pin over it gets its driver's next faster threshold (R to L, L to
# SL), kept only if the pin's slew falls and the worst setup and hold slack stay at their margins or
# at their values before, whichever is lower. The repair sessions judge slew on the placement estimate
# of the nets that they change: in run r23 the AXI output axi_bid[2], driven by an INVx1 over 74 um,
# read 310 ps at global route and 350.6 ps against 320 ps at SS once extracted, and no pass mended it.
# The stage stops if a pin is still over the limit.
#   STAGE_INPUT   routed database that the last swap session read (5_2_eco_3.odb)
#   ECO_SPEF      its SPEF (5_2_eco_3.spef)
#   ECO_SWAPS     its list of swaps: instance, master before, master after, one swap a line
#   STAGE_OUTPUT  database to write (5_2_eco.odb)
source [file join [file dirname [info script]] wire_check.tcl]
foreach name {STAGE_INPUT ECO_SPEF ECO_SWAPS STAGE_OUTPUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set ::env(STAGE) route
source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
require_wired $block "[file tail $::env(STAGE_INPUT)] before the swaps"

set swap_file [open $::env(ECO_SWAPS)]
set lines [split [string trim [read $swap_file]] "\n"]
close $swap_file
set swaps 0
foreach line $lines {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
        continue
    }
    if {[llength $line] != 3} {
        error "[file tail $::env(ECO_SWAPS)]: unparsed line '$line'"
    }
    lassign $line inst_name old new
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "[file tail $::env(ECO_SWAPS)]: no instance $inst_name"
    }
    if {[[$inst getMaster] getName] ne $old} {
        error "$inst_name is [[$inst getMaster] getName], not $old"
    }
    set master [$db findMaster $new]
    if {$master eq "NULL"} {
        error "no master $new"
    }
    $inst swapMaster $master
    incr swaps
}
puts "ECO: $swaps threshold swaps applied to [file tail $::env(STAGE_INPUT)]"
require_wired $block "[file tail $::env(STAGE_INPUT)] after the swaps"

# TIMING ON THE SPEF
# scan_en is left free, as in the swap session, so that shift paths keep their hold.
unset_case_analysis [get_ports scan_en]
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}
lassign {0 3} setup_margin hold_margin
proc worst {kind} {
    return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}
puts [format "ECO: worst setup %.2f ps, worst hold %.2f ps on the SPEF after the setup swaps" [worst max] [worst min]]

# HOLD
# Hold slack of one endpoint pin in ps, at the worst corner.
proc pin_hold {pin} {
    return [get_property $pin slack_min]
}
proc slower_master {name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match "*$from" $name]} {
            return [string range $name 0 end-[string length $from]]$to
        }
    }
    return ""
}
# The worst hold path under the margin whose launching register (or, from a port, any of whose cells)
# has not been tried yet: kind, endpoint, its hold slack and the cells to try. The paths are searched
# again after each swap, since a timing update frees the old ones.
proc hold_swap_candidate {hold_margin tried} {
    foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -sort_by_slack] {
        set end_pin [get_property $path_end endpoint]
        set start_pin [get_property $path_end startpoint]
        set end_name [get_full_name $end_pin]
        set hold [pin_hold $end_pin]
        if {$hold >= $hold_margin} {
            return {}
        }
        if {[$start_pin is_top_level_port]} {
            set names {}
            foreach point [lreverse [get_property $path_end points]] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port] || $pin eq $end_pin} {
                    continue
                }
                set name [[sta::sta_to_db_inst [$pin instance]] getName]
                if {![dict exists $tried $name] && [lsearch -exact $names $name] < 0} {
                    lappend names $name
                }
            }
            if {[llength $names] > 0} {
                return [list port $end_name $hold $names]
            }
            continue
        }
        set inst [sta::sta_to_db_inst [$start_pin instance]]
        if {![dict exists $tried [$inst getName]]} {
            return [list register $end_name $hold [list [$inst getName]]]
        }
    }
    return {}
}
# Swaps one cell to its next slower threshold and keeps the swap if the endpoint's hold rises and the
# worst setup stays at the margin or above. Returns the endpoint's hold after it, or "" if undone.
proc try_hold_swap {inst end_name hold_before setup_margin} {
    set db [ord::get_db]
    set inst_name [$inst getName]
    set old [[$inst getMaster] getName]
    set new [slower_master $old]
    if {$new eq "" || [$db findMaster $new] eq "NULL"} {
        puts [format "ECO: hold at %s (%.2f ps): %s (%s) has no slower threshold" $end_name $hold_before $inst_name $old]
        return ""
    }
    $inst swapMaster [$db findMaster $new]
    set hold_after [pin_hold [get_pins [string map {"[" "\\[" "]" "\\]"} $end_name]]]
    set setup_after [worst max]
    if {$hold_after > $hold_before && $setup_after >= $setup_margin} {
        puts [format "ECO: hold swap %s %s to %s: %s %.2f to %.2f ps, worst setup %.2f ps" \
            $inst_name $old $new $end_name $hold_before $hold_after $setup_after]
        return $hold_after
    }
    $inst swapMaster [$db findMaster $old]
    puts [format "ECO: hold swap %s to %s undone: %s %.2f to %.2f ps, worst setup %.2f ps" \
        $inst_name $new $end_name $hold_before $hold_after $setup_after]
    return ""
}
set hold_swaps 0
set tried [dict create]
while {[llength [set candidate [hold_swap_candidate $hold_margin $tried]]] > 0} {
    lassign $candidate kind end_name hold names
    foreach name $names {
        dict set tried $name 1
        set after [try_hold_swap [$block findInst $name] $end_name $hold $setup_margin]
        if {$after ne ""} {
            incr hold_swaps
            set hold $after
            if {$hold >= $hold_margin} {
                break
            }
        }
    }
}
puts [format "ECO: %d hold swaps; worst setup %.2f ps, worst hold %.2f ps" $hold_swaps [worst max] [worst min]]
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}
puts [format "ECO: worst setup %.2f ps, worst hold %.2f ps on the SPEF read again" [worst max] [worst min]]

# SLEW
# Pins over the slew limit at any corner, with their slack in ps, read from report_check_types. The
# count must equal the timer's own count of violations, or the stage stops.
proc slew_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators -digits 2
    set text [utl::teeStringEnd]
    set violators [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$} [string trim $line] -> pin slack]} {
            if {![dict exists $violators $pin] || $slack < [dict get $violators $pin]} {
                dict set violators $pin $slack
            }
        }
    }
    set count [sta::max_slew_violation_count]
    if {[dict size $violators] != $count} {
        error "slew: [dict size $violators] pins read from the report, $count violations counted by the timer"
    }
    return $violators
}
proc faster_master {name} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match "*$from" $name]} {
            return [string range $name 0 end-[string length $from]]$to
        }
    }
    return ""
}
set violators [slew_violators]
puts "ECO: [dict size $violators] pins over the slew limit on the SPEF"
set slew_swaps 0
dict for {pin_name slack} $violators {
    set pin [get_pins [string map {"[" "\\[" "]" "\\]"} $pin_name]]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "slew at $pin_name: no single driver"
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    while {[dict exists $violators $pin_name]} {
        set old [[$inst getMaster] getName]
        set new [faster_master $old]
        if {$new eq "" || [$db findMaster $new] eq "NULL"} {
            break
        }
        set setup_before [worst max]
        set hold_before [worst min]
        $inst swapMaster [$db findMaster $new]
        set after [slew_violators]
        set slack_after [expr {[dict exists $after $pin_name] ? [dict get $after $pin_name] : 0}]
        set setup_after [worst max]
        set hold_after [worst min]
        if {$slack_after > $slack && $setup_after >= min($setup_margin, $setup_before) && $hold_after >= min($hold_margin, $hold_before)} {
            puts [format "ECO: slew swap %s %s to %s: %s slack %.2f ps, then %s, worst setup %.2f ps, worst hold %.2f ps" \
                [$inst getName] $old $new $pin_name $slack \
                [expr {[dict exists $after $pin_name] ? [format "%.2f ps" $slack_after] : "within the limit"}] \
                $setup_after $hold_after]
            incr slew_swaps
            set violators $after
            set slack $slack_after
        } else {
            $inst swapMaster [$db findMaster $old]
            puts [format "ECO: slew swap %s to %s undone: %s slack %.2f to %.2f ps, worst setup %.2f ps, worst hold %.2f ps" \
                [$inst getName] $new $pin_name $slack $slack_after $setup_after $hold_after]
            break
        }
    }
}
set violators [slew_violators]
puts [format "ECO: %d slew swaps; worst setup %.2f ps, worst hold %.2f ps on the SPEF" $slew_swaps [worst max] [worst min]]
if {[dict size $violators] > 0} {
    error "ECO: [dict size $violators] pins still over the slew limit: $violators"
}
require_wired $block "[file tail $::env(STAGE_OUTPUT)]"
write_db $::env(STAGE_OUTPUT)
