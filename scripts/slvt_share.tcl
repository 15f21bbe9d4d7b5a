set database $::env(STAGE_INPUT)
if {![file exists $database]} {
    error "no database at $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$database holds no design"
}

# COUNT BY FLAVOUR
# Taps, fill and decap (WELLTAP and SPACER classes) and the SRAM macros are left out. Spares,
# tie cells and clock buffers count like any other cell.
set counts [dict create L 0 R 0 SL 0]
set physical 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        error "[$master getName] of [$inst getName] has no threshold flavour"
    }
    dict incr counts $flavour
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
    error "$database holds no standard cells"
}

# REPORT
set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 25}]
set share_pct [expr {100.0 * [dict get $counts SL] / $total}]
puts "Threshold flavours of $database, without $physical tap, fill and decap cells and $macros macros"
foreach {flavour label} {L LVT R RVT SL SLVT} {
    puts [format "  %-5s %7d  %5.1f%%" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts [format "  %-5s %7d" total $total]
if {$share_pct > $limit_pct} {
    puts [format "slvt_share: FAIL, %.1f%% SLVT against a limit of %s%%" $share_pct $limit_pct]
    exit 1
}
puts [format "slvt_share: PASS, %.1f%% SLVT against a limit of %s%%" $share_pct $limit_pct]
