read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANK 1 TURNED AWAY FROM ITS CHANNEL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [regexp {gen_bank\\?\[1\\?\]} [$inst getName]]} {
        set bank $inst
    }
}
set box [$bank getBBox]
set corner [list [$box xMin] [$box yMin]]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setLocation {*}$corner
$bank setPlacementStatus FIRM

# MESH PIN ON THE SOUTH EDGE AND REGISTER PIN ON M6
place_pin -pin_name mesh_req_tx_valid -layer M5 -location {100 0} -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name reg_req -layer M6 -location {0 60} -pin_size {0.24 0.032} -force_to_die_boundary

# CELL IN A KEEP-OUT
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation [$box xMax] [expr {[$box yMin] + 10 * $dbu}]
        break
    }
}

# CHAIN ENDING ON A SYNCHRONIZER FIRST STAGE
# Chain 15 is cut after its first synchronizer stage, and scan_out[15] moves to that stage.
set chain_file [file join [file dirname $::env(STAGE_INPUT)] scan_chains.txt]
set fd [open $chain_file]
set chains [read $fd]
close $fd
set chain ""
foreach line [split $chains \n] {
    regexp {^chain (\d+) } $line -> chain
    if {$chain eq "15" && [regexp {(^|\.)stage1$} $line]} {
        set stage_one [$block findInst $line]
        break
    }
}
set output [[$stage_one findITerm QN] getNet]
foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
    }
}
[$block findBTerm "scan_out\[15\]"] connect $output

# SPARE AREA BETWEEN 1.8% AND 2%
source [file join [file dirname [info script]] .. spare_area_under_2.tcl]

write_db $::env(STAGE_OUTPUT)

# CHAIN FILE
# A flop left out of chain 0's list.
set fd [open [file join [file dirname $::env(STAGE_OUTPUT)] scan_chains.txt] w]
puts -nonewline $fd [regsub {(chain 0 [^\n]*\n)[^\n]*\n} $chains {\1}]
close $fd
