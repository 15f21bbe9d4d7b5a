set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set flavour [lindex $vt_flavours 0]

# GROUP CONTENT
# Each group carries both tie polarities, since a metal-only change cannot add a tie cell.
set group_cells [list \
    flop SDFHx1 2 \
    nand2 NAND2x1 2 \
    nor2 NOR2x1 2 \
    inverter INVx1 2 \
    aoi21 AOI21x1 1 \
    oai21 OAI21x1 1 \
    tie_low TIELOx1 1 \
    tie_high TIEHIx1 1]
set group_area 0.0
foreach {kind cell count} $group_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
    dict set masters $kind $master
    set group_area [expr {$group_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# BUDGET
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
# Two percent of the final cell area. The tree, hold repair and the repair at global route add 14%
# to the placed cells (run r11: 15,093 um2 placed, 17,208 um2 final), and a budget taken from the
# placed area came to 1.78% at the end. The final cell area is the one the outline is sized for: the
# core at the target utilization, less the macros. The final area can end above it (run r21: 18,170
# um2 against 17,630 um2), so the budget is 2.2% of it to keep the final share at 2% or more.
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
set final_cell_area [expr {max($cell_area, $core_area * $core_utilization - $macro_area)}]
set spare_share 0.022
set spare_budget [expr {$spare_share * $final_cell_area}]

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# DENSE GROUPS
# A 10 um grid over the flit packer's credit registers and over the register file, where the
# B0 changes land.
set dense_pitch 10.0
set dense_points {}
foreach pattern {{^u_flit_packer\..*cred} {^u_reg_file\.}} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [regexp -nocase $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend xs [expr {double($x) / $dbu}]
            lappend ys [expr {double($y) / $dbu}]
        }
    }
    if {[llength $xs] == 0} {
        error "no registers match $pattern for dense spare groups"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set left [expr {max($core_left, [lindex $xs 0] - $dense_pitch / 2)}]
    set right [expr {min($core_right, [lindex $xs end] + $dense_pitch / 2)}]
    set bottom [expr {max($core_bottom, [lindex $ys 0] - $dense_pitch / 2)}]
    set top [expr {min($core_top, [lindex $ys end] + $dense_pitch / 2)}]
    for {set x [expr {$left + $dense_pitch / 2}]} {$x < $right} {set x [expr {$x + $dense_pitch}]} {
        for {set y [expr {$bottom + $dense_pitch / 2}]} {$y < $top} {set y [expr {$y + $dense_pitch}]} {
            lappend dense_points [list $x $y clk]
        }
    }
}

# BASE GRID
# The rest of the budget goes on a uniform grid. A pitch of at most 30 um puts every cell within
# 21 um of a group before legalization. Groups in the control band, west of the tracker banks,
# clock their flops on reg_clk.
set control_end $core_right
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set control_end [expr {min($control_end, double([[$inst getBBox] xMin]) / $dbu)}]
    }
}
set base_count [expr {max(1.0, $spare_budget / $group_area - [llength $dense_points])}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set base_pitch [expr {min(30.0, sqrt($core_width * $core_height / $base_count))}]
set columns [expr {int(ceil($core_width / $base_pitch))}]
set rows [expr {int(ceil($core_height / $base_pitch))}]
set base_points {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set x [expr {$core_left + ($i + 0.5) * $core_width / $columns}]
        set y [expr {$core_bottom + ($j + 0.5) * $core_height / $rows}]
        lappend base_points [list $x $y [expr {$x < $control_end ? "reg_clk" : "clk"}]]
    }
}

# A point on a macro moves to the nearest free side of it, inside the core.
set keep_clear {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_clear [list [expr {double([$box xMin]) / $dbu - 3}] [expr {double([$box yMin]) / $dbu - 3}] \
            [expr {double([$box xMax]) / $dbu + 3}] [expr {double([$box yMax]) / $dbu + 3}]]
    }
}
proc free_point {x y} {
    foreach box $::keep_clear {
        lassign $box left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
            continue
        }
        set moves {}
        foreach {nx ny} [list $left $y $right $y $x $bottom $x $top] {
            if {$nx > $::core_left && $nx < $::core_right && $ny > $::core_bottom && $ny < $::core_top} {
                lappend moves [list [expr {abs($nx - $x) + abs($ny - $y)}] $nx $ny]
            }
        }
        lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
    return [list $x $y]
}

# GROUPS
set clock_nets [dict create \
    clk [[$block findBTerm clk] getNet] \
    reg_clk [[$block findBTerm reg_clk] getNet]]
set group 0
set untouchable {}
foreach point [concat $base_points $dense_points] {
    lassign $point x y clock
    lassign [free_point $x $y] x y
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set low [odb::dbNet_create $block "spare_${group}_low"]
    set high [odb::dbNet_create $block "spare_${group}_high"]
    foreach {kind cell count} $group_cells {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [dict get $masters $kind] "spare_${group}_${kind}_$k"]
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            switch $kind {
                flop {
                    foreach pin {D SI SE} {
                        [$inst findITerm $pin] connect $low
                    }
                    [$inst findITerm CLK] connect [dict get $clock_nets $clock]
                }
                tie_low {
                    [$inst findITerm L] connect $low
                }
                tie_high {
                    [$inst findITerm H] connect $high
                }
                nand2 - aoi21 {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $high
                        }
                    }
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $low
                        }
                    }
                }
            }
            if {$kind ne "flop"} {
                lappend untouchable $inst
            }
        }
    }
    lappend untouchable $low $high
    incr group
}

# global_connect skips dont_touch cells, so supplies are joined first. Spare flops stay free,
# because the clock tree builder stops on a dont_touch sink.
global_connect
foreach object $untouchable {
    $object setDoNotTouch 1
}

set spare_area [expr {$group * $group_area}]
puts [format "Spares: %d groups (%d on a %.1f um grid, %d dense), %.0f um2, %.2f%% of %.0f um2 of placed cells, %.2f%% of %.0f um2 expected at the end" \
    $group [llength $base_points] $base_pitch [llength $dense_points] $spare_area \
    [expr {100 * $spare_area / $cell_area}] $cell_area [expr {100 * $spare_area / $final_cell_area}] $final_cell_area]
