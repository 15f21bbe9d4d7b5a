source [file join [file dirname [info script]] .. .. .. flow config.tcl]
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# CLEAR FROM WRITE-DATA BIT 3
set fd [open $::env(B0_SPARES)]
foreach line [split [read $fd] \n] {
    if {[lindex $line 0] eq "held"} {
        set gate [$block findInst [lindex $line 1]]
    }
}
close $fd
set clear [$gate findITerm B]
set wrong_clear [regsub {4(\\?\])$} [[$clear getNet] getName] {3\1}]
set wrong_net [$block findNet $wrong_clear]
if {$wrong_net eq "NULL" || $wrong_clear eq [[$clear getNet] getName]} {
    error "no clear term of bit 3 next to [[$clear getNet] getName]"
}
$gate setDoNotTouch 0
$clear disconnect
$clear connect $wrong_net
puts "break: [$gate getName]/B moved to $wrong_clear"

write_verilog -remove_cells [list FILLER*_ASAP7_75t_* TAPCELL_ASAP7_75t_*] $::env(STAGE_OUTPUT)
