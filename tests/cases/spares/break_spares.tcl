read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# NO SPARE NAND2 IN THE EAST HALF
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_nand2_} [$inst getName]] && [lindex [$inst getLocation] 0] > $middle} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}

# SPARE INVERTER INPUT OPEN
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_inverter_} [$inst getName]]} {
        set input [$inst findITerm A]
        $inst setDoNotTouch 0
        [$input getNet] setDoNotTouch 0
        $input disconnect
        break
    }
}

# SPARE FLOP BEHIND A CLOCK GATE
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated_clock [[$inst findITerm GCLK] getNet]
        break
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_flop_} [$inst getName]]} {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $gated_clock
        break
    }
}

# SPARE AREA BETWEEN 1.8% AND 2%
source [file join [file dirname [info script]] .. spare_area_under_2.tcl]

write_db $::env(STAGE_OUTPUT)
