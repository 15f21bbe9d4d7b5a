# Applies the threshold swaps of the last swap session (flow/eco.tcl, ECO_PASS=3) to the routed
# database that the session read, in a session of the database alone, and writes the ECO's output.
# In the swap session the router's incremental mode is open, and a swap there takes the wires off the
# swapped cell's nets: run r23's last swap session left 85 nets of its 60 swapped cells without wires,
# and the final database with them (hold at FF read -0.05 ps on u_axi_port.w_spare[40]/D, whose data
# path then had no wire load). The swaps of passes 1 and 2 lose wires in the same way, and their
# repair sessions route those nets again as nets without wires. A swap in a database alone keeps every
# wire, since the R, L and SL views of a cell share their outline and pin shapes.
#   STAGE_INPUT   routed database that the last swap session read (5_2_eco_3.odb)
#   ECO_SWAPS     its list of swaps: instance, master before, master after, one swap a line
#   STAGE_OUTPUT  database to write (5_2_eco.odb)
source [file join [file dirname [info script]] wire_check.tcl]
foreach name {STAGE_INPUT ECO_SWAPS STAGE_OUTPUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
read_db $::env(STAGE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
require_wired $block "[file tail $::env(STAGE_INPUT)] before the swaps"

set swap_file [open $::env(ECO_SWAPS)]
set lines [split [string trim [read $swap_file]] "\n"]
close $swap_file
set swaps 0
foreach line $lines {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
        continue
    }
    if {[llength $line] != 3} {
        error "[file tail $::env(ECO_SWAPS)]: unparsed line '$line'"
    }
    lassign $line inst_name old new
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "[file tail $::env(ECO_SWAPS)]: no instance $inst_name"
    }
    if {[[$inst getMaster] getName] ne $old} {
        error "$inst_name is [[$inst getMaster] getName], not $old"
    }
    set master [$db findMaster $new]
    if {$master eq "NULL"} {
        error "no master $new"
    }
    $inst swapMaster $master
    incr swaps
}
puts "ECO: $swaps threshold swaps applied to [file tail $::env(STAGE_INPUT)]"
require_wired $block "[file tail $::env(STAGE_OUTPUT)]"
write_db $::env(STAGE_OUTPUT)
