set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir config.tcl]
source [file join $flow_dir scan.tcl]

set database $::env(STAGE_INPUT)
if {![file exists $database]} {
    error "no database at $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$database holds no design"
}
set dbu [$block getDbUnitsPerMicron]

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

# SPARES AND COVERED CELLS
# Spare names are spare_<group>_<kind>_<index>. Taps, fill and decap need no spare, and every
# other standard cell must have a spare of each kind within the limit.
set cell_area 0.0
set spare_area 0.0
set spare_insts {}
set spares {}
set groups {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[regexp {^spare_(\d+)_(.+)_\d+$} [$inst getName] -> group kind]} {
        set spare_area [expr {$spare_area + $area}]
        lappend spare_insts $inst
        dict set groups $group 1
        dict lappend spares $kind $x $y
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells [$inst getName] $x $y
    }
}
if {[llength $cells] == 0} {
    error "$database holds no standard cells"
}

# SPARE AREA
set share [expr {100 * $spare_area / $cell_area}]
verdict "spare area" [expr {$share >= 2.0 && $share <= 3.0}] \
    [format "%.0f um2 in %d groups, %.2f%% of %.0f um2 of other cells, accepted 2%% to 3%%" \
        $spare_area [dict size $groups] $share $cell_area]

# TIED INPUTS AND CLOCKS
set inputs 0
set loose {}
set spare_clocks {}
set clock_faults {}
foreach inst $spare_insts {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        incr inputs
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
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [clock_source [$inst findITerm CLK]] port gate
        dict incr spare_clocks [expr {$port eq "" ? "none" : $port}]
        if {$port ni {clk reg_clk} || $gate ne ""} {
            lappend clock_faults "[$inst getName] ($port $gate)"
        }
    }
}
verdict "spare inputs" [expr {$inputs > 0 && [llength $loose] == 0}] \
    "[llength $loose] of $inputs inputs not on a tie cell [lrange $loose 0 4]"
verdict "spare flop clocks" [expr {[llength $clock_faults] == 0 && [dict exists $spare_clocks clk] && [dict exists $spare_clocks reg_clk]}] \
    "flops per clock: $spare_clocks, [llength $clock_faults] gated or not on clk or reg_clk [lrange $clock_faults 0 4]"

# DISTANCE
# Spares of one kind are sorted into tiles as wide as the limit, so a spare within the limit of a
# cell lies in the cell's tile or one of its eight neighbours. A cell that has a spare no
# farther than the worst distance so far cannot raise it, so its search stops there.
set limit [expr {25.0 * $dbu}]
proc farthest_cell {kind} {
    set limit $::limit
    set tiles [dict create]
    foreach {x y} [dict get $::spares $kind] {
        dict lappend tiles [expr {int($x / $limit)}],[expr {int($y / $limit)}] $x $y
    }
    set worst 0.0
    set farthest ""
    foreach {name x y} $::cells {
        set column [expr {int($x / $limit)}]
        set row [expr {int($y / $limit)}]
        set nearest Inf
        foreach {i j} [list 0 0 -1 0 1 0 0 -1 0 1 -1 -1 -1 1 1 -1 1 1] {
            set key [expr {$column + $i}],[expr {$row + $j}]
            if {![dict exists $tiles $key]} {
                continue
            }
            foreach {spare_x spare_y} [dict get $tiles $key] {
                set nearest [expr {min($nearest, hypot($x - $spare_x, $y - $spare_y))}]
            }
            if {$nearest <= $worst} {
                break
            }
        }
        if {$nearest > $limit} {
            foreach {spare_x spare_y} [dict get $::spares $kind] {
                set nearest [expr {min($nearest, hypot($x - $spare_x, $y - $spare_y))}]
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set farthest $name
        }
    }
    return [list $worst $farthest]
}

foreach {kind cell} {flop SDFHx1 nand2 NAND2x1 nor2 NOR2x1 inverter INVx1 aoi21 AOI21x1 oai21 OAI21x1 tie_low TIELOx1 tie_high TIEHIx1} {
    if {![dict exists $spares $kind]} {
        verdict "spare distance $kind" 0 "no spare $cell in $database"
        continue
    }
    lassign [farthest_cell $kind] worst farthest
    verdict "spare distance $kind" [expr {$worst <= $limit}] \
        [format "farthest cell %s at %.1f um from a spare %s, limit 25 um" $farthest [expr {$worst / $dbu}] $cell]
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
