source [file join [file dirname [info script]] setup.tcl]

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# CONSTRAINTS
# Resets are asynchronous inputs with a maximum delay and no input delay, so that one check is left out.
if {![check_setup -verbose -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    fail "check_setup found unconstrained or unclocked logic"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 21} {
    fail "[llength $macros] macros in the database, 21 expected"
}

set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set track_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$track_grid getGridY] track_origin next_track
set track_pitch [expr {$next_track - $track_origin}]

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "$name at ($x, $y) is off the manufacturing grid"
    }

    # Signal pins are single M4 rectangles on the west edge, so each centre must sit on an M4 track.
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_pitch} {
            incr off_track
        }
    }
    if {$off_track} {
        fail "$name has $off_track pins off the M4 tracks"
    }
}

foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[$first getName] overlaps [$second getName]"
        }
    }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins on no net"
}

# The grid is checked without its cells, which takes seconds where the full check takes minutes. Cells reach
# the rails through legal placement, which the placement stage checks, and macros through the M4 to M5 vias
# counted below.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net} message]} {
        fail "$net grid: $message"
    }
}

foreach net {VDD VSS} {
    set landings {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "M4"} {
                lappend landings [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    foreach inst $macros {
        set outline [$inst getBBox]
        set landed 0
        foreach point $landings {
            lassign $point x y
            if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
                set landed 1
                break
            }
        }
        if {!$landed} {
            fail "[$inst getName] has no via onto its $net pins"
        }
    }
}

if {$failures} {
    error "$failures checks failed on $::env(STAGE_INPUT)"
}
puts "All checks passed on $::env(STAGE_INPUT)"
