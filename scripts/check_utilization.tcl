source [file join [file dirname [info script]] .. flow config.tcl]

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

proc box_area {box} {
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}]
}

# AREA BY KIND
# Fill and decap (SPACER class) are left out. Taps, ties, spares, clock and repair buffers count
# like any other standard cell.
foreach kind {macro spare tap other fill} {
    dict set counts $kind 0
    dict set areas $kind 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set kind fill
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[regexp {^spare_\d+_} [$inst getName]]} {
        set kind spare
    } else {
        set kind other
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[dict get $counts other] == 0 || [dict get $counts macro] == 0} {
    error "$database holds [dict get $counts other] standard cells and [dict get $counts macro] macros"
}

set core [$block getCoreArea]
set core_area [box_area $core]
set cell_area [expr {[dict get $areas other] + [dict get $areas spare] + [dict get $areas tap]}]
set cell_count [expr {[dict get $counts other] + [dict get $counts spare] + [dict get $counts tap]}]
set used_area [expr {$cell_area + [dict get $areas macro]}]
set utilization [expr {100 * $used_area / $core_area}]

# REPORT
puts [format "Core %.2f x %.2f um, %.0f um2" \
    [expr {double([$core xMax] - [$core xMin]) / $dbu}] [expr {double([$core yMax] - [$core yMin]) / $dbu}] $core_area]
puts [format "  %-18s %7s %10s" kind instances um2]
foreach {kind label} {other "logic and buffers" spare spares tap taps macro macros} {
    puts [format "  %-18s %7d %10.1f" $label [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "  %-18s %7d %10.1f" total [expr {$cell_count + [dict get $counts macro]}] $used_area]
puts [format "  %d fill and decap cells (%.1f um2) left out" [dict get $counts fill] [dict get $areas fill]]

# UTILIZATION
# The final figure sets the outline at RTL freeze, so a miss of more than two points fails and
# means a new outline. check_floorplan.tcl also reads placed databases and reaches further below,
# by what the tree and hold repair add after placement.
set target [expr {100 * $core_utilization}]
set band 2.0
verdict utilization [expr {abs($utilization - $target) <= $band}] \
    [format "%.1f%% of the core, target %.0f%%, accepted %.0f%% to %.0f%%" \
        $utilization $target [expr {$target - $band}] [expr {$target + $band}]]

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
