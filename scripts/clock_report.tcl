source [file join [file dirname [info script]] .. flow config.tcl]
source $platform_dir/liberty_suppressions.tcl

set database $::env(STAGE_INPUT)
set report_dir [file join [file dirname $database] reports]
file mkdir $report_dir
set report [open [file join $report_dir "clock_[file rootname [file tail $database]].rpt"] w]

proc note {line} {
    puts $::report $line
    puts $line
}

# CORNERS
define_corners slow fast typical
set corner_libs(typical) [concat [cell_libs TT] $macro_libs]
foreach corner {slow fast typical} {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# DESIGN AND CONSTRAINTS
read_db $database
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc

# PARASITICS
# A routed database is extracted, anything earlier is estimated from placement.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file join [file dirname $database] "[file rootname [file tail $database]]_clock.spef"]
    write_spef $spef
    foreach corner {slow fast typical} {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}
sta::find_timing

# Midpoint of the early and late arrival of the rising clock edge at a pin, in ps.
proc clock_arrival {pin corner} {
    set times {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no propagated clock reaches [get_full_name $pin] at $corner"
    }
    return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_macro {pin} {
    return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

# PORT REGISTERS
# Registers that an input port reaches or that reach an output port through logic alone.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk reg_clk rst_n reg_rst_n scan_en}} {
        lappend data_inputs [sta::find_pin [get_name $port]]
    }
}
set data_outputs [lmap port [all_outputs] {sta::find_pin [get_name $port]}]
set port_instances {}
foreach pin [sta::find_fanout_pins $data_inputs 1 1 0 0 0 0] {
    dict set port_instances [get_full_name [$pin instance]] 1
}
foreach pin [sta::find_fanin_pins $data_outputs 1 1 0 0 0 0] {
    if {[$pin instance] ne "NULL"} {
        dict set port_instances [get_full_name [$pin instance]] 1
    }
}

# The same without the scan ports, whose registers are the ends of the chains; reported beside the
# check, which counts every port.
set functional_instances {}
set functional_inputs {}
foreach pin $data_inputs {
    if {![string match scan_in* [get_full_name $pin]]} {
        lappend functional_inputs $pin
    }
}
set functional_outputs {}
foreach pin $data_outputs {
    if {![string match scan_out* [get_full_name $pin]]} {
        lappend functional_outputs $pin
    }
}
foreach pin [sta::find_fanout_pins $functional_inputs 1 1 0 0 0 0] {
    dict set functional_instances [get_full_name [$pin instance]] 1
}
foreach pin [sta::find_fanin_pins $functional_outputs 1 1 0 0 0 0] {
    if {[$pin instance] ne "NULL"} {
        dict set functional_instances [get_full_name [$pin instance]] 1
    }
}

set failures {}
foreach clock {clk reg_clk} {
    set period [get_property [get_clocks $clock] period]
    set skew_limit [expr {0.05 * $period}]
    set register_pins {}
    set port_pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[is_macro $pin]} {
            continue
        }
        lappend register_pins $pin
        if {[dict exists $port_instances [get_full_name [$pin instance]]]} {
            lappend port_pins $pin
        }
    }
    dict set clock_registers $clock $register_pins
    note [format "%s: %d registers, %d on port paths, period %.0f ps, port skew limit %.1f ps" \
        $clock [llength $register_pins] [llength $port_pins] $period $skew_limit]

    # PORT SKEW AND INSERTION DELAY
    foreach corner {slow fast} {
        set arrivals [lmap pin $register_pins {clock_arrival $pin $corner}]
        set register_mean [mean $arrivals]
        set port_arrivals [lmap pin $port_pins {clock_arrival $pin $corner}]
        set port_mean [mean $port_arrivals]
        set worst_pin ""
        set worst 0.0
        set functional_pin ""
        set functional_worst 0.0
        set over 0
        foreach pin $port_pins arrival $port_arrivals {
            set offset [expr {max(abs($arrival - $port_mean), abs($arrival - $register_mean))}]
            if {$offset > $skew_limit} {
                incr over
            }
            if {$offset > $worst} {
                set worst $offset
                set worst_pin [get_full_name $pin]
            }
            if {[dict exists $functional_instances [get_full_name [$pin instance]]] && $offset > $functional_worst} {
                set functional_worst $offset
                set functional_pin [get_full_name $pin]
            }
        }
        note [format "  %-4s insertion %.1f / %.1f / %.1f ps (min / mean / max), port register mean %.1f ps" \
            $corner [tcl::mathfunc::min {*}$arrivals] $register_mean [tcl::mathfunc::max {*}$arrivals] $port_mean]
        note [format "  %-4s worst port register %.1f ps from the mean (%s), %d over the limit" $corner $worst $worst_pin $over]
        note [format "  %-4s worst port register without the scan ports %.1f ps from the mean (%s)" $corner $functional_worst $functional_pin]
        if {$worst > $skew_limit} {
            lappend failures [format "%s port register skew %.1f ps at %s, limit %.1f ps" $clock $worst $corner $skew_limit]
        }
        dict set means $clock $corner $register_mean
        dict set register_arrivals $clock $corner $arrivals
    }

    # CLOCK SLEW
    # Slew is judged at TT against the specification's 60 ps on every register clock pin.
    set slew_limit 60.0
    set worst_slew 0.0
    set worst_slew_pin ""
    set slew_misses 0
    foreach pin $register_pins {
        set vertex [lindex [$pin vertices] 0]
        set slew 0.0
        foreach edge {rise fall} {
            set value [$vertex slew_scenes_string $edge [list [sta::find_scene typical]] max 0 3]
            set slew [expr {max($slew, 1e12 * [sta::time_ui_sta $value])}]
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin [get_full_name $pin]
        }
        if {$slew > $slew_limit} {
            incr slew_misses
        }
    }
    note [format "  typical clock slew at the registers %.1f ps worst (%s), %d over %.0f ps" \
        $worst_slew $worst_slew_pin $slew_misses $slew_limit]
    if {$slew_misses} {
        lappend failures [format "%s clock slew %.1f ps at typical on %d registers, limit %.0f ps" $clock $worst_slew $slew_misses $slew_limit]
    }
}

# CLK TREE SKEW
# Arrivals are the mean of early and late as above, so OCV derating and reconvergence credit stay out.
set clk_pins [dict get $clock_registers clk]
foreach corner {slow fast} {
    set arrivals [dict get $register_arrivals clk $corner]
    set earliest 0
    set latest 0
    for {set i 1} {$i < [llength $arrivals]} {incr i} {
        if {[lindex $arrivals $i] < [lindex $arrivals $earliest]} {
            set earliest $i
        }
        if {[lindex $arrivals $i] > [lindex $arrivals $latest]} {
            set latest $i
        }
    }
    note [format "clk tree skew at %s: %.1f ps, earliest %.1f ps (%s), latest %.1f ps (%s)" $corner \
        [expr {[lindex $arrivals $latest] - [lindex $arrivals $earliest]}] \
        [lindex $arrivals $earliest] [get_full_name [lindex $clk_pins $earliest]] \
        [lindex $arrivals $latest] [get_full_name [lindex $clk_pins $latest]]]
}

# PATH SKEW
# Capture minus launch clock arrival on the paths of the worst endpoints between two clk registers.
# Setup suffers from the most negative figure and hold from the most positive. The search is held
# to those registers because an endpoint keeps only its worst path, which is often from a port at
# hold. Path ends are read out at once, since the next timing query frees them.
set path_endpoints 1000
set clk_pin_of [dict create]
foreach pin $clk_pins {
    dict set clk_pin_of [get_full_name [$pin instance]] $pin
}
set clk_registers [lmap pin $clk_pins {$pin instance}]
foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
        set paths {}
        set path_ends [find_timing_paths -path_delay $side -corner $corner -sort_by_slack \
            -from $clk_registers -to $clk_registers -group_path_count $path_endpoints -endpoint_path_count 1]
        foreach path_end $path_ends {
            if {![$path_end is_check]} {
                continue
            }
            set launch [get_full_name [[get_property $path_end startpoint] instance]]
            set capture [get_full_name [[get_property $path_end endpoint_clock_pin] instance]]
            if {[dict exists $clk_pin_of $launch] && [dict exists $clk_pin_of $capture]} {
                lappend paths [list $launch $capture [expr {1e12 * [$path_end slack]}]]
            }
        }

        set worst ""
        foreach path $paths {
            lassign $path launch capture slack
            set skew [expr {[clock_arrival [dict get $clk_pin_of $capture] $corner] - [clock_arrival [dict get $clk_pin_of $launch] $corner]}]
            if {$worst eq "" || ($check eq "setup" ? $skew < [lindex $worst 0] : $skew > [lindex $worst 0])} {
                set worst [list $skew $launch $capture $slack]
            }
        }
        if {$worst eq ""} {
            note [format "clk %s paths at %s: none between clk registers among the %d worst endpoints" $check $corner [llength $path_ends]]
            continue
        }
        lassign $worst skew launch capture slack
        note [format "clk %s paths at %s: capture minus launch %s %.1f ps from %s to %s (slack %.1f ps), %d of the %d worst endpoints between clk registers" \
            $check $corner [expr {$check eq "setup" ? "down to" : "up to"}] $skew $launch $capture $slack [llength $paths] [llength $path_ends]]
    }
}

# SRAM CLOCKS
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[$iterm getNet] ne "NULL" && [sta::is_clock $pin]} {
            lappend sram_pins $pin
        }
    }
}
foreach corner {slow fast} {
    set offsets [lmap pin $sram_pins {expr {[clock_arrival $pin $corner] - [dict get $means clk $corner]}}]
    note [format "SRAM clock pins at %s: %d, %.1f to %.1f ps from the register mean" \
        $corner [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# HOLD BUFFERS
set hold_buffers 0
set sram_hold_buffers 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr hold_buffers
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr sram_hold_buffers
            break
        }
    }
}
note "Hold buffers: $hold_buffers, $sram_hold_buffers of them at SRAM inputs"

close $report
if {[llength $failures]} {
    error "clock report: [join $failures {; }]"
}
puts "Clock report: every limit met on $database"
