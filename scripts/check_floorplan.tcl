set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir config.tcl]
source [file join $flow_dir scan.tcl]

set placed_db $::env(STAGE_INPUT)
set chain_file [file join [file dirname $placed_db] scan_chains.txt]
read_db $placed_db

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc verdict {rule ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $rule: $detail"
    } else {
        incr ::failed
        puts "FAIL $rule: $detail"
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlapping {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_area {box} {
    lassign [corners $box] x0 y0 x1 y1
    return [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
}

# Walks back from an input pin through buffers and inverters to the port that drives it.
proc driving_port {iterm} {
    set net [$iterm getNet]
    for {set level 0} {$net ne "NULL" && $level < 64} {incr level} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set inputs {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                foreach pin [[$candidate getInst] getITerms] {
                    if {[$pin isInputSignal]} {
                        lappend inputs $pin
                    }
                }
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# UTILIZATION
# The target is the final database's: the outline is sized from the final cell area, tree, hold and
# repair buffers included, and check_utilization.tcl holds the final figure to two points. This rule
# also reads placed databases, which lack what the tree and repair add later (3.3 points on run r11:
# 42.8% placed, 46.1% final), so its window reaches that much further below the target than above it.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set macros {}
set standard_cells {}
set spare_groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [box_area [$inst getBBox]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    # Fill is left out, so that the rules read the same on the final database as on the placed one.
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        set spare_area [expr {$spare_area + $area}]
        dict lappend spare_groups $group $inst
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        lappend standard_cells $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / [box_area $core]}]
set utilization_floor [expr {$core_utilization - 0.03 - $placed_utilization_growth}]
set utilization_ceiling [expr {$core_utilization + 0.03}]
verdict utilization [expr {$utilization >= $utilization_floor && $utilization <= $utilization_ceiling}] \
    [format "%.1f%% of the core, target %.0f%% final, accepted %.1f%% to %.1f%%" [expr {100 * $utilization}] \
        [expr {100 * $core_utilization}] [expr {100 * $utilization_floor}] [expr {100 * $utilization_ceiling}]]

# MACROS
proc find_macros {label master_name pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    verdict "macros $label" [expr {[dict size $found] == $count}] "[dict size $found] of $count found"
    return $found
}
set tracker_banks [find_macros "tracker banks" fakeram7_64x256 {^u_hazard_tracker\.gen_bank\\?\[(\d+)\\?\]\.} 4]
set write_columns [find_macros "write buffer" fakeregfile_128x64 {^u_write_buffer\.gen_column\\?\[(\d+)\\?\]\.} 8]
set mask_macros [find_macros "write mask" fakeregfile_128x64 {^u_write_buffer\.u_mask_sram\.()} 1]
set merger_columns [find_macros "merger" fakeregfile_128x64 {^u_response_merger\.gen_column\\?\[(\d+)\\?\]\.} 8]

foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % 54 == 0 && [$box yMin] % 48 == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    verdict "macro placement $name" [expr {$inside && $on_grid && $fixed}] \
        "at ([microns [$box xMin]], [microns [$box yMin]]) [$inst getOrient], [$inst getPlacementStatus]"
    foreach other $macros {
        if {$other ne $inst && [overlapping [corners $box] [corners [$other getBBox]]]} {
            verdict "macro overlap $name" 0 "overlaps [$other getName]"
        }
    }
}

# Each pair faces its pins across a channel that holds five hold buffers an input of both macros
# at half density, besides the keep-outs on both sides.
set halo_x 2.16
set halo_y 1.08
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hold_area [expr {[microns [$hold_master getWidth]] * [microns [$hold_master getHeight]]}]
proc check_pair {label west east} {
    set master [$west getMaster]
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set height [microns [expr {[[$west getBBox] yMax] - [[$west getBBox] yMin]}]]
    set needed [expr {2 * $::halo_x + 2 * $inputs * 5 * $::hold_area / 0.5 / $height}]
    set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set facing [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}]
    verdict "pair $label" [expr {$facing && $channel >= $needed}] \
        [format "%s and %s, channel %.2f um, at least %.2f um" [$west getOrient] [$east getOrient] $channel $needed]
}
check_pair "tracker banks 0 and 1" [dict get $tracker_banks 0] [dict get $tracker_banks 1]
check_pair "tracker banks 2 and 3" [dict get $tracker_banks 2] [dict get $tracker_banks 3]
set bank_center [expr {([[[dict get $tracker_banks 0] getBBox] yMin] + [[[dict get $tracker_banks 0] getBBox] yMax]) / 2}]
set core_center [expr {([$core yMin] + [$core yMax]) / 2}]
verdict "tracker banks mid-height" [expr {abs($bank_center - $core_center) <= $dbu}] \
    "centre [microns $bank_center] um, core centre [microns $core_center] um"

set order {}
foreach j {0 1 2 3 4 5 6 7} {
    set write_box [[dict get $write_columns $j] getBBox]
    set merger_box [[dict get $merger_columns $j] getBBox]
    lappend order [list [$write_box xMin] $j]
    verdict "column $j rows" [expr {[$write_box yMax] == [$core yMax] && [$merger_box yMin] == [$core yMin] && [$write_box xMin] == [$merger_box xMin]}] \
        "write buffer flush north, merger flush south, one above the other"
}
foreach k {0 1 2 3} {
    set j [expr {$k + 4}]
    check_pair "write buffer columns $k and $j" [dict get $write_columns $k] [dict get $write_columns $j]
    check_pair "merger columns $k and $j" [dict get $merger_columns $k] [dict get $merger_columns $j]
}
set column_order [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
verdict "column order" [expr {$column_order eq {0 4 1 5 2 6 3 7}}] "west to east $column_order"
set mask [dict get $mask_macros {}]
verdict "mask macro" [expr {[$mask getOrient] eq "R0" && [[$mask getBBox] yMax] == [$core yMax] && [[$mask getBBox] xMax] <= [[[dict get $write_columns 0] getBBox] xMin]}] \
    "[$mask getOrient], heads the write-buffer row"

# KEEP-OUTS
set intruders {}
set keep_outs {}
foreach inst $macros {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    set margin_x [expr {round($halo_x * $dbu) - 1}]
    set margin_y [expr {round($halo_y * $dbu) - 1}]
    lappend keep_outs [list [expr {$x0 - $margin_x}] [expr {$y0 - $margin_y}] [expr {$x1 + $margin_x}] [expr {$y1 + $margin_y}]]
}
foreach object [concat [$block getRows] [lmap inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set inst}]] {
    set box [corners [$object getBBox]]
    foreach keep_out $keep_outs {
        if {[overlapping $box $keep_out]} {
            lappend intruders [$object getName]
        }
    }
}
verdict keep-outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] rows or cells within $halo_x um beside or $halo_y um above and below a macro [lrange $intruders 0 4]"

# PINS
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side unplaced
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set position [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box yMax] == [$die yMax]} {
                set side "north $layer"
            } elseif {[$box yMin] == [$die yMin]} {
                set side "south $layer"
            } elseif {[$box xMin] == [$die xMin]} {
                set side "west $layer"
            }
            dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set expected [expr {[string match mesh_* $name] ? "north M5" : [string match axi_* $name] ? "south M5" : "west M4"}]
    if {$side ne $expected} {
        lappend misplaced "$name ($side)"
    }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] ports off their edge or layer [lrange $misplaced 0 4]"

proc slice_span {names} {
    set xs [lmap name $names {dict get $::pin_x $name}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
proc slice_names {prefixes mask_prefix slice} {
    set names {}
    for {set byte [expr {8 * $slice}]} {$byte < 8 * $slice + 8} {incr byte} {
        foreach prefix $prefixes {
            for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
                lappend names "$prefix\[$bit\]"
            }
        }
        lappend names "$mask_prefix\[$byte\]"
    }
    return $names
}
set previous_end -1
foreach j {0 4 1 5 2 6 3 7} {
    set k [expr {$j % 4}]
    lassign [slice_span [slice_names {axi_wdata axi_rdata} axi_wstrb $j]] from to
    set west [[[dict get $merger_columns $k] getBBox] xMin]
    set east [[[dict get $merger_columns [expr {$k + 4}]] getBBox] xMax]
    verdict "south slice $j" [expr {$from > $previous_end && $from >= $west && $to <= $east}] \
        [format "pins from %.2f to %.2f um over merger columns %d and %d" [microns $from] [microns $to] $k [expr {$k + 4}]]
    set previous_end $to
}
foreach k {0 1 2 3} {
    lassign [slice_span [slice_names {mesh_dat_tx_data mesh_dat_rx_data} mesh_dat_tx_be $k]] from to
    set west [[[dict get $write_columns $k] getBBox] xMin]
    set east [[[dict get $write_columns [expr {$k + 4}]] getBBox] xMax]
    verdict "north slice $k" [expr {$from >= $west && $to <= $east}] \
        [format "pins from %.2f to %.2f um over write-buffer columns %d and %d" [microns $from] [microns $to] $k [expr {$k + 4}]]
}

# ROUTING LAYERS
set layers {M1 M2 M3 M4 M5 M6 M7}
set low [lsearch $layers $min_routing_layer]
set high [lsearch $layers $max_routing_layer]
verdict "routing layer settings" [expr {$low >= 0 && $high >= $low}] "$min_routing_layer to $max_routing_layer"
# Each wire is decoded: a path, junction or rectangle names its layer, and a via the top layer it
# reaches.
set high_wires 0
set layer_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
    $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set layer ""
        if {$op in $layer_ops} {
            set layer [[$decoder getLayer] getName]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            set layer [[[$decoder getTechVia] getTopLayer] getName]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            set layer [[[$decoder getVia] getTopLayer] getName]
        }
        if {$layer ne "" && [lsearch $layers $layer] < 0} {
            incr high_wires
        }
    }
}
set supply_layers {}
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
}
verdict "signal layers" [expr {$high_wires == 0}] "$high_wires signal shapes outside M1 to M7"
verdict "supply pins" [expr {[dict keys $supply_layers] eq {M7}}] "on [dict keys $supply_layers]"

# SCAN CHAINS
# Returns the scan flops and output ports that a net reaches through repair buffers.
proc chain_loads {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    for {set level 0} {$level < 16 && [llength $nets]} {incr level} {
        set next_nets {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                lappend ports [$bterm getName]
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI" && ![string match spare_* [$inst getName]]} {
                    lappend flops $inst
                } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend next_nets [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next_nets
    }
    return [list $flops $ports]
}

set chained {}
set chain_members {}
for {set chain 0} {$chain < 16} {incr chain} {
    lassign [chain_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]] next ports
    set members {}
    set ends 0
    while {[llength $next] == 1 && ![dict exists $chained $next]} {
        dict set chained $next $chain
        lappend members $next
        lassign [chain_loads [[$next findITerm QN] getNet]] next ports
    }
    set ends [expr {[llength $next] == 0 && "scan_out\[$chain\]" in $ports}]
    set clocks [lsort -unique [lmap inst $members {lindex [clock_source [$inst findITerm CLK]] 0}]]
    set expected [expr {$chain < 15 ? "clk" : "reg_clk"}]
    set last [expr {[llength $members] ? [[lindex $members end] getName] : ""}]
    verdict "chain $chain" [expr {$ends && $clocks eq $expected && ![regexp {(^|\.)stage1$} $last]}] \
        "[llength $members] flops on $clocks from scan_in\[$chain\] to [expr {$ends ? "scan_out\[$chain\]" : "nowhere"}], last $last"
    dict set chain_members $chain [lmap inst $members {$inst getName}]
}
set lengths [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {llength [dict get $chain_members $chain]}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict "chain balance" [expr {$longest - $shortest <= max(2, $longest / 100)}] "clk chains of $shortest to $longest flops"

set unscanned {}
set loose_enables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[regexp {^DFFHQN|^DFFLQN|^DFFHQx|^DFFLQx} $master] || ([string match SDFH* $master] && ![dict exists $chained $inst])} {
        lappend unscanned [$inst getName]
    }
    if {[regexp {^SDFH|^ICG} $master] && [driving_port [$inst findITerm SE]] ne "scan_en"} {
        lappend loose_enables [$inst getName]
    }
}
verdict "scan coverage" [expr {[llength $unscanned] == 0}] "[llength $unscanned] flops outside the chains [lrange $unscanned 0 4]"
verdict "scan enables" [expr {[llength $loose_enables] == 0}] "[llength $loose_enables] SE pins not on scan_en [lrange $loose_enables 0 4]"

set listed {}
set fd [open $chain_file]
while {[gets $fd line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        dict set listed $chain {}
    } else {
        dict lappend listed $chain $line
    }
}
close $fd
verdict "chain file" [expr {$listed eq $chain_members}] "$chain_file against the database"

# SPARES
set spare_share [expr {$spare_area / ($cell_area - $spare_area)}]
verdict "spare area" [expr {$spare_share >= 0.02 && $spare_share <= 0.03}] \
    [format "%.2f%% of cell area in %d groups" [expr {100 * $spare_share}] [dict size $spare_groups]]
set centres {}
set spare_clocks {}
set spare_faults {}
dict for {group members} $spare_groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $members]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $members]}]
        set master [[$inst getMaster] getName]
        set flop [string match SDFH* $master]
        if {$flop} {
            lassign [clock_source [$inst findITerm CLK]] port gate
            dict incr spare_clocks $port
            if {$gate ne ""} {
                lappend spare_faults "[$inst getName] gated"
            }
        }
        if {[$inst isDoNotTouch] == $flop} {
            lappend spare_faults "[$inst getName] dont_touch [$inst isDoNotTouch]"
        }
        foreach supply {VDD VSS} {
            if {[[$inst findITerm $supply] getNet] eq "NULL"} {
                lappend spare_faults "[$inst getName]/$supply open"
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                set net [$iterm getNet]
                set tied 0
                if {$net ne "NULL"} {
                    foreach driver [$net getITerms] {
                        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                            set tied 1
                        }
                    }
                }
                if {!$tied} {
                    lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] not tied"
                }
            }
        }
    }
    lappend centres [list $x $y]
}
verdict "spare cells" [expr {[llength $spare_faults] == 0 && [dict exists $spare_clocks clk] && [dict exists $spare_clocks reg_clk]}] \
    "flops per clock: $spare_clocks, [llength $spare_faults] faults [lrange $spare_faults 0 4]"

# Centres are sorted into 30 um columns, so each cell looks at three columns only.
set column_width [expr {30 * $dbu}]
set columns {}
foreach centre $centres {
    dict lappend columns [expr {int([lindex $centre 0] / $column_width)}] $centre
}
set worst 0.0
set farthest ""
foreach inst $standard_cells {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set column [expr {int($x / $column_width)}]
    set nearest Inf
    foreach neighbour [list [expr {$column - 1}] $column [expr {$column + 1}]] {
        if {[dict exists $columns $neighbour]} {
            foreach centre [dict get $columns $neighbour] {
                set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
            }
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set farthest [$inst getName]
    }
}
verdict "spare distance" [expr {$worst <= 25 * $dbu}] \
    [format "farthest cell %s at %.1f um from a spare group, limit 25 um" $farthest [microns $worst]]

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
