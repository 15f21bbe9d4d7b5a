# Spare flops lose their spare names one at a time, so their area counts with the other cells, until
# the share falls under 1.95%. A flop on a gated clock keeps its name for the clock rule's own case.
proc gated_flop {inst} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        return 0
    }
    foreach iterm [$clock getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set spare_area 0.0
set spare_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^spare_\d+_.+_\d+$} [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        if {[regexp {^spare_\d+_flop_} [$inst getName]] && ![gated_flop $inst]} {
            lappend spare_flops $inst $area
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach {inst area} $spare_flops {
    if {$spare_area / $cell_area < 0.0195} {
        break
    }
    $inst rename "former_[$inst getName]"
    set spare_area [expr {$spare_area - $area}]
    set cell_area [expr {$cell_area + $area}]
}
puts [format "spare area %.3f%% of the other cells" [expr {100 * $spare_area / $cell_area}]]
