lassign $argv views_dir design_name
set arc_port mesh_req_tx_valid

set failed 0
proc verdict {rule ok detail} {
    if {$ok} {
        puts "PASS $rule: $detail"
    } else {
        incr ::failed
        puts "FAIL $rule: $detail"
    }
}

proc contents {name} {
    set path [file join $::views_dir $name]
    if {![file exists $path]} {
        puts "FAIL $name: missing"
        exit 1
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ABSTRACT
set lef [contents $design_name.lef]
set pin_lines [lsearch -all -inline -not -regexp [split [string trim [contents $design_name.pins]] \n] {^#}]
set signal_pins [lmap line $pin_lines {lindex $line 3}]
set lef_pins [regexp -all -inline -line {^  PIN (\S+)$} $lef]
set lef_pins [lmap {- name} $lef_pins {set name}]
set missing {}
foreach name $signal_pins {
    if {$name ni $lef_pins} {
        lappend missing $name
    }
}
verdict pins [expr {[llength $signal_pins] > 0 && ![llength $missing]}] \
    "[llength $signal_pins] signal pins in the pin order, [llength $missing] of them not in the LEF"
verdict pin_count [expr {[llength $lef_pins] == [llength $signal_pins] + 2}] \
    "[llength $lef_pins] LEF pins for [llength $signal_pins] signal pins and two supplies"

foreach {supply use} {VDD POWER VSS GROUND} {
    set found [regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $lef -> body]
    set straps 0
    if {$found} {
        foreach {- rects} [regexp -all -inline {LAYER M7 ;\s*((?:RECT[^;]*;\s*)+)} $body] {
            incr straps [regexp -all {RECT} $rects]
        }
    }
    verdict supply_$supply [expr {$found && [string match "*USE $use ;*" $body] && $straps > 0}] \
        [expr {$found ? "USE $use expected, $straps M7 shapes" : "no pin"}]
}

set obstructed {}
if {[regexp {\n  OBS\n(.*?)\n  END\n} $lef -> body]} {
    set obstructed [lmap {- layer} [regexp -all -inline {LAYER (\S+) ;} $body] {set layer}]
}
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstructed} {
        lappend open_layers $layer
    }
}
verdict obstructions [expr {![llength $open_layers]}] "routing layers left open: [expr {[llength $open_layers] ? $open_layers : "none"}]"

# SDC
foreach name [list $design_name.sdc ${design_name}_shift.sdc] {
    set sdc [contents $name]
    set clocks [lmap {- clock} [regexp -all -inline -line {^create_clock -name (\S+)} $sdc] {set clock}]
    verdict clocks_$name [expr {[lsort $clocks] eq {clk reg_clk}}] "clocks [join $clocks { }]"
    set outside [regexp -all -inline -line {^.*(?:^|[\s\[\{"])/[A-Za-z].*$} $sdc]
    set sourced [regexp -all -inline -line {^\s*source\s.*$} $sdc]
    verdict paths_$name [expr {![llength $outside] && ![llength $sourced]}] \
        "[llength $outside] lines with a file path, [llength $sourced] source commands"
}

# CLOCK TO OUTPUT
# ASAP7 cells are about 1.7 times as fast at FF as at SS. A fast view written with both corners
# loaded keeps the slow path delays and comes out only a few percent faster, so every entry of the
# fast table must be below 80% of the slow one.
set fast_ratio 0.8

proc arc_table {lib port table} {
    set start [string first "pin(\"$port\")" $lib]
    if {$start < 0} {
        return {}
    }
    set end [string length $lib]
    foreach group {" pin(" " bus("} {
        set next [string first $group $lib [expr {$start + 1}]]
        if {$next > 0 && $next < $end} {
            set end $next
        }
    }
    set body [string range $lib $start $end]
    set arc [string first {related_pin : "clk";} $body]
    if {$arc < 0 || ![regexp {\A[^;]*;\s*timing_type : rising_edge;} [string range $body $arc end]]} {
        return {}
    }
    set table_start [string first "$table\(" $body $arc]
    if {$table_start < 0 || ![regexp -start $table_start {values\("([^"]*)"\)} $body -> values]} {
        return {}
    }
    return [split [string map {" " ""} $values] ,]
}

set slow_lib [contents ${design_name}_slow.lib]
set fast_lib [contents ${design_name}_fast.lib]
foreach table {cell_rise cell_fall} {
    set slow [arc_table $slow_lib $arc_port $table]
    set fast [arc_table $fast_lib $arc_port $table]
    set faster [expr {[llength $slow] > 0 && [llength $slow] == [llength $fast]}]
    foreach slow_value $slow fast_value $fast {
        if {$faster && $fast_value >= $fast_ratio * $slow_value} {
            set faster 0
        }
    }
    if {![llength $slow] || ![llength $fast]} {
        verdict "arc_$table" 0 "no $table table from clk to $arc_port in one of the views"
        continue
    }
    set middle [expr {[llength $slow] / 2}]
    verdict "arc_$table" $faster [format "clk to %s, %.1f ps at SS and %.1f ps at FF at the middle load" \
        $arc_port [lindex $slow $middle] [lindex $fast $middle]]
}

if {$failed} {
    puts "check_views: FAIL, $failed checks failed"
    exit 1
}
puts "check_views: PASS"
