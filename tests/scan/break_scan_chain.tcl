read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# CHAIN FILE
set fd [open $::env(SCAN_CHAINS)]
set text [read $fd]
close $fd
set chain ""
foreach line [split $text \n] {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        continue
    }
    if {$chain ne "" && $line ne ""} {
        dict lappend members $chain $line
    }
}

proc member {chain index} {
    set name [lindex [dict get $::members $chain] $index]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in chain $chain"
    }
    return $inst
}

# SKIPPED FLOP IN CHAIN 5
# Member 101 takes its scan input from the net that feeds member 100, so chain 5 is one flop short.
set scan_input [[member 5 101] findITerm SI]
set bypass [[[member 5 100] findITerm SI] getNet]
$scan_input disconnect
$scan_input connect $bypass

# OPEN SCAN INPUT IN CHAIN 9
[[member 9 300] findITerm SI] disconnect

write_verilog $::env(STAGE_OUTPUT)
