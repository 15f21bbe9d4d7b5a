# FLOP SWAP
# SDFH has the pins of DFFHQN plus SI and SE, and the same data polarity (QN is D inverted), so
# each plain flop is rebuilt in place on the scan master. Only QN exists, so a chain inverts at
# every stage. Flops with an asynchronous reset (the reset synchronizers) have no scan twin and
# stay out of the chains.
proc replace_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "Scan: $swapped flops replaced by SDFH"
}

# CLOCK TRACE
# Walks from a clock pin back to its port through buffers, inverters and clock gates, and
# returns the port and the clock gate nearest the flop.
proc clock_source {iterm} {
    set gate ""
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gate]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            if {$gate eq ""} {
                set gate [$driver getName]
            }
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal]} {
                lappend inputs $candidate
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list "" $gate]
}

# SYNCHRONIZER STAGES
# Returns the flop that a synchronizer's first stage feeds, through at most two gates (an
# inverter, the synchronous reset). A flop of the same synchronizer is preferred.
proc synchronizer_successor {flop} {
    set prefix [string range [$flop getName] 0 end-6]
    set candidates {}
    set nets [list [[$flop findITerm QN] getNet]]
    for {set level 0} {$level < 3} {incr level} {
        set next_nets {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || $inst eq $flop} {
                    continue
                }
                if {[string match SDFH* [[$inst getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend candidates $inst
                    }
                } elseif {[llength [$net getITerms]] <= 4} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next_nets [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next_nets
    }
    foreach inst $candidates {
        if {[string first $prefix [$inst getName]] == 0} {
            return $inst
        }
    }
    return [expr {[llength $candidates] == 1 ? [lindex $candidates 0] : ""}]
}

# SERPENTINE ORDER
# Orders instances up and down 10 um columns from west to east.
proc serpentine {insts} {
    set pitch [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {$x / $pitch}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# STITCHING
# Chains follow the serpentine and are cut into equal lengths. Chains 0 to 14 take the clk flops and chain 15 the reg_clk flops. A synchronizer's
# first stage goes just ahead of its second stage, so no chain ends on it. Flops behind
# different clock gates of one clock share a chain without lockup latches, because scan_en
# opens every gate in shift and all of them see the same edge.
proc stitch_scan_chains {chain_file} {
    set block [ord::get_db_block]
    set chain_clocks {clk 15 reg_clk 1}

    set flops {}
    set stage_ones {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] ne "NULL"} {
            continue
        }
        lassign [clock_source [$inst findITerm CLK]] port gate
        if {![dict exists $chain_clocks $port]} {
            error "scan flop [$inst getName] is clocked from '$port', which has no chain"
        }
        dict set gates $inst $gate
        if {[regexp {(^|\.)stage1$} [$inst getName]]} {
            set successor [synchronizer_successor $inst]
            if {$successor ne "" && [lindex [clock_source [$successor findITerm CLK]] 0] eq $port} {
                dict set stage_ones $successor $inst
                continue
            }
        }
        dict lappend flops $port $inst
    }

    set chain_out [open $chain_file w]
    set chain 0
    dict for {port count} $chain_clocks {
        set order [serpentine [dict get $flops $port]]
        set total [llength $order]
        for {set i 0} {$i < $count} {incr i} {
            # A chain runs east to west, so it ends near its scan_out pin on the west edge.
            # A first stage whose second stage was not found opens the chain instead.
            set members {}
            set openers {}
            foreach inst [lreverse [lrange $order [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]] {
                if {[dict exists $stage_ones $inst]} {
                    lappend members [dict get $stage_ones $inst]
                    lappend members $inst
                } elseif {[regexp {(^|\.)stage1$} [$inst getName]]} {
                    lappend openers $inst
                } else {
                    lappend members $inst
                }
            }
            set members [concat $openers $members]

            # scan_in drives one buffer beside the chain's first flop, which drives the chain.
            set scan_in [$block findBTerm "scan_in\[$chain\]"]
            set port_net [$scan_in getNet]
            if {$port_net eq "NULL"} {
                set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
                $scan_in connect $port_net
            }
            set in_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::pass_buffer 0]] "scan_in_buffer_$chain"]
            set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
            [$in_buffer findITerm [lindex $::pass_buffer 1]] connect $port_net
            [$in_buffer findITerm [lindex $::pass_buffer 2]] connect $previous
            lassign [[lindex $members 0] getLocation] x y
            $in_buffer setLocation $x $y
            $in_buffer setPlacementStatus PLACED
            set crossings 0
            set last_gate [dict get $gates [lindex $members 0]]
            foreach inst $members {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                    [$inst findITerm QN] connect $previous
                }
                if {[dict get $gates $inst] ne $last_gate} {
                    incr crossings
                    set last_gate [dict get $gates $inst]
                }
            }

            # Synthesis ties scan_out low, through a buffer per bit. The buffer stays as the port's
            # buffer, now fed by the chain, and the tie cell goes once nothing else uses it. In run
            # r11, where the buffer went, three chains ended on a flop's output at the port.
            set scan_out [$block findBTerm "scan_out\[$chain\]"]
            set old_net [$scan_out getNet]
            set port_buffer NULL
            if {$old_net ne "NULL"} {
                foreach iterm [$old_net getITerms] {
                    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                        set port_buffer [$iterm getInst]
                    }
                }
            }
            if {$port_buffer eq "NULL"} {
                error "scan_out\[$chain\] has no buffer from synthesis"
            }
            set input [$port_buffer findITerm A]
            set tie_net [$input getNet]
            $input disconnect
            $input connect $previous
            if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
                set tie [[lindex [$tie_net getITerms] 0] getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $tie_net
                }
            }

            puts $chain_out "chain $chain $port [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
            foreach inst $members {
                puts $chain_out [$inst getName]
            }
            puts [format "Scan: chain %2d on %-7s %5d flops, %3d clock-gate changes" \
                $chain $port [llength $members] $crossings]
            incr chain
        }
    }
    close $chain_out
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. At that fanout each flop that repair_design
# resizes re-reduces the whole net (six seconds a flop at 20,000 loads), so a two-level tree is
# built along the serpentine: 40 neighbouring loads to a leaf buffer, 20 leaves to a branch
# buffer. repair_design then only drives the branches from the port. A tree built earlier is
# taken down first, so the tree can follow the placement.
proc buffer_scan_enable {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set flavour [lindex $::vt_flavours 0]
    set scan_enable [[$block findBTerm scan_en] getNet]

    foreach level {branch leaf} {
        foreach buffer [$block getInsts] {
            if {[string match "scan_enable_${level}_*" [$buffer getName]]} {
                set net [[$buffer findITerm Y] getNet]
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm disconnect
                        $iterm connect $scan_enable
                    }
                }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
            }
        }
    }

    set loads {}
    foreach iterm [$scan_enable getITerms] {
        if {[$iterm isInputSignal]} {
            dict set loads [$iterm getInst] $iterm
        }
    }
    foreach {level cell fanout} [list leaf BUFx4 40 branch BUFx12 20] {
        set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
        set order [serpentine [dict keys $loads]]
        set buffers {}
        for {set first 0} {$first < [llength $order]} {incr first $fanout} {
            set index [expr {$first / $fanout}]
            set group [lrange $order $first [expr {$first + $fanout - 1}]]
            # A written Verilog netlist cannot hold a net and an instance of one name.
            set buffer [odb::dbInst_create $block $master "scan_enable_${level}_$index"]
            set net [odb::dbNet_create $block "scan_enable_${level}_${index}_net"]
            [$buffer findITerm Y] connect $net
            set x 0
            set y 0
            foreach inst $group {
                set iterm [dict get $loads $inst]
                $iterm disconnect
                $iterm connect $net
                lassign [$inst getLocation] load_x load_y
                incr x $load_x
                incr y $load_y
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $scan_enable
            dict set buffers $buffer [$buffer findITerm A]
        }
        puts "Scan: scan_en drives [dict size $buffers] $level buffers of up to $fanout loads"
        set loads $buffers
    }
}

# CHAIN ORDER AFTER THE TREE
# Scan data goes straight from one flop's QN to the next flop's SI, so every link whose capture flop is
# clocked later than its launch flop needs hold buffers. Within each window of a few neighbouring flops
# along a chain, the flops are put in order of falling clock arrival at FF, so that only the link into
# each window can capture late. The chain's first flop and each synchronizer pair stay as stitched.
# The last flop of a clk chain drives its scan_out port, so it is a port register and must lie within the
# port-register skew of the means. Where the stitched one lies more than end_limit ps from either mean at SS,
# the single flop among the chain's last end_window units that lies closest to both takes its place, and the
# port's buffer moves to that flop's output. In run r22 the stitched end of chain 2 sat on a late leaf, 51.6 ps
# from the port-register mean against 47.2 ps.
proc reorder_scan_chains {chain_file window {end_means {}} {end_window 16} {end_limit 25.0}} {
    set block [ord::get_db_block]
    set chains {}
    set input [open $chain_file]
    foreach line [split [string trim [read $input]] "\n"] {
        if {[string match "chain *" $line]} {
            lappend chains [list $line {}]
        } else {
            set last [lindex $chains end]
            lset chains end [list [lindex $last 0] [concat [lindex $last 1] [list $line]]]
        }
    }
    close $input

    set output [open $chain_file w]
    set moved 0
    set ends_moved 0
    foreach chain $chains {
        lassign $chain header names
        set insts [lmap name $names {$block findInst $name}]
        set units {}
        for {set i 0} {$i < [llength $insts]} {incr i} {
            set inst [lindex $insts $i]
            if {[regexp {(^|\.)stage1$} [$inst getName]] && $i + 1 < [llength $insts]} {
                lappend units [list $inst [lindex $insts [incr i]]]
            } else {
                lappend units [list $inst]
            }
        }
        if {[lindex $header 2] eq "clk" && [llength $end_means] == 2 && [llength $units] > 2} {
            set units [choose_chain_end $block $units $header $end_means $end_window $end_limit]
            if {[lindex $units end] ne [list [lindex $insts end]]} {
                incr ends_moved
            }
        }
        set order [list [lindex $units 0]]
        set middle [lrange $units 1 end-1]
        for {set start 0} {$start < [llength $middle]} {incr start $window} {
            set keyed {}
            foreach unit [lrange $middle $start [expr {$start + $window - 1}]] {
                set arrival [clock_arrival [sta_pin [[lindex $unit 0] findITerm CLK]] fast]
                lappend keyed [list [expr {$arrival eq "" ? 0.0 : $arrival}] $unit]
            }
            foreach entry [lsort -real -decreasing -index 0 $keyed] {
                lappend order [lindex $entry 1]
            }
        }
        if {[llength $units] > 1} {
            lappend order [lindex $units end]
        }
        set members [concat {*}$order]
        for {set i 1} {$i < [llength $members]} {incr i} {
            set scan_in [[lindex $members $i] findITerm SI]
            set previous [[[lindex $members [expr {$i - 1}]] findITerm QN] getNet]
            if {[$scan_in getNet] ne $previous} {
                $scan_in disconnect
                $scan_in connect $previous
                incr moved
            }
        }
        puts $output $header
        foreach inst $members {
            puts $output [$inst getName]
        }
    }
    close $output
    puts "Scan: chains reordered by clock arrival in windows of $window, $moved scan inputs moved, $ends_moved chain ends moved"
}

# The offset of a flop from the port-register and register means at SS, the larger of the two.
proc end_offset {inst end_means} {
    lassign $end_means register_mean port_mean
    set arrival [clock_arrival [sta_pin [$inst findITerm CLK]] slow]
    if {$arrival eq ""} {
        return ""
    }
    return [expr {max(abs($arrival - $register_mean), abs($arrival - $port_mean))}]
}

proc choose_chain_end {block units header end_means end_window end_limit} {
    set last [lindex $units end 0]
    set last_offset [end_offset $last $end_means]
    if {$last_offset eq ""} {
        error "scan chain end [$last getName] has no clock arrival at SS"
    }
    if {[llength [lindex $units end]] == 1 && $last_offset <= $end_limit} {
        return $units
    }
    set best -1
    set best_offset $last_offset
    for {set i [expr {max(1, [llength $units] - $end_window)}]} {$i < [llength $units]} {incr i} {
        set unit [lindex $units $i]
        if {[llength $unit] != 1 || [regexp {(^|\.)stage1$} [[lindex $unit 0] getName]]} {
            continue
        }
        set offset [end_offset [lindex $unit 0] $end_means]
        if {$offset ne "" && $offset < $best_offset} {
            set best $i
            set best_offset $offset
        }
    }
    if {$best < 0} {
        puts [format "Scan: %s keeps its end %s, %.1f ps from the means, no closer flop among its last %d" \
            [lindex $header 1] [$last getName] $last_offset $end_window]
        return $units
    }
    set new_last [lindex $units $best 0]

    # The first of the port's buffers moves from the old end's output to the new end's.
    set net [[$block findBTerm [lindex $header 5]] getNet]
    set end_net [[$last findITerm QN] getNet]
    set port_buffer NULL
    while {$port_buffer eq "NULL" && $net ne "NULL" && $net ne $end_net} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq $end_net} {
            set port_buffer $driver
        }
    }
    if {$port_buffer eq "NULL"} {
        error "[lindex $header 5] is not driven through buffers from the end of chain [lindex $header 1]"
    }
    set input [$port_buffer findITerm A]
    $input disconnect
    $input connect [[$new_last findITerm QN] getNet]
    puts [format "Scan: chain %s ends on %s (%.1f ps from the means at SS) in place of %s (%.1f ps)" \
        [lindex $header 1] [$new_last getName] $best_offset [$last getName] $last_offset]
    return [concat [lreplace $units $best $best] [list [list $new_last]]]
}
