source [file join [file dirname [info script]] .. flow config.tcl]

# DESIGN
set design_input $::env(STAGE_INPUT)
if {[file extension $design_input] eq ".odb"} {
    read_db $design_input
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $design_input
    link_design $design_name
}
set block [ord::get_db_block]

# NETLIST
# Taps, fill and decap carry no logic and have no model, so they stay out.
set work_dir $::env(SCAN_DIR)
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical_cells [$master getName]
        }
    }
}

# The scan-enable buffers share their names with their output nets, which Verilog does not allow,
# so such nets are renamed for the simulation. The database on disk is left as it is.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}
write_verilog -remove_cells $physical_cells $work_dir/$design_name.v

# CELL MODELS
# Yosys builds the cell functions from the flow's own Liberty but leaves out the clock gates, whose
# state is a statetable, so their latch is written here. The macros stay empty shells, since their
# outputs are don't-cares in shift mode.
set models [open $work_dir/models.ys w]
foreach lib [cell_libs SS] {
    puts $models "read_liberty -ignore_miss_func $lib"
}
foreach lib $macro_libs {
    puts $models "read_liberty -lib $lib"
}
puts $models "write_verilog -noattr $work_dir/cells.v"
puts $models "write_verilog -noattr -blackboxes $work_dir/macros.v"
close $models

set gates [open $work_dir/clock_gates.v w]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![string match ICG* [$master getName]]} {
            continue
        }
        puts $gates "module [$master getName] (GCLK, ENA, SE, CLK);
    input ENA, SE, CLK;
    output GCLK;
    reg enable;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable <= ENA | SE;
    assign GCLK = CLK & enable;
endmodule
"
    }
}
close $gates

# CHAIN FILE
set chain_file $::env(SCAN_CHAINS)
set fd [open $chain_file]
set text [read $fd]
close $fd
set file_chains {}
set chain ""
foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> chain clock length]} {
        if {[dict exists $file_chains $chain]} {
            error "$chain_file: chain $chain is listed twice"
        }
        dict set file_chains $chain [dict create clock $clock length $length members {}]
    } elseif {$chain eq ""} {
        error "$chain_file: member before the first chain header: $line"
    } else {
        dict with file_chains $chain {
            lappend members $line
        }
    }
}
if {[dict size $file_chains] == 0} {
    error "$chain_file: no chains"
}

# SCAN PORTS
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    error "$design_name has no scan_in port"
}

foreach chain [dict keys $file_chains] {
    if {$chain >= $chain_count} {
        error "$chain_file: chain $chain has no scan port"
    }
}

# Returns the scan inputs and scan outputs that a net reaches through buffers and inverters, each
# with the number of inverters passed.
proc scan_loads {net} {
    set found {}
    set visited {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {$net eq "NULL" || [dict exists $visited [$net getId]]} {
            continue
        }
        dict set visited [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^(INV|BUF|HB)} $master kind]} {
                set step [expr {$kind eq "INV" ? 1 : 0}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [list [$output getNet] [expr {$inversions + $step}]]
                    }
                }
            }
        }
    }
    return $found
}

# CHAIN TRACE
# Each chain is followed from its scan_in port to its scan_out port. Every SDFH inverts (QN only),
# and so does every inverter that repair put on the path.
set table [open $work_dir/chains.txt w]
set structural_failures 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    set seen {}
    set inversions 0
    set complete 0
    set problem ""
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {$problem eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set names [lmap load $loads {
                expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]}
            }]
            set after [expr {[llength $members] ? "after [[lindex $members end] getName]" : "at scan_in\[$chain\]"}]
            set problem [expr {[llength $loads] ? "the path forks $after into $names" : "the path ends $after"}]
            break
        }
        lassign [lindex $loads 0] kind object count
        incr inversions $count
        if {$kind eq "port"} {
            if {$object eq "scan_out\[$chain\]"} {
                set complete 1
            } else {
                set problem "the path ends on $object"
            }
            break
        }
        if {[dict exists $seen $object]} {
            set problem "the path loops back to [$object getName]"
            break
        }
        dict set seen $object 1
        lappend members $object
        incr inversions
        set net [[$object findITerm QN] getNet]
    }
    set traced [lmap inst $members {$inst getName}]

    if {![dict exists $file_chains $chain]} {
        puts $table "$chain 0 $inversions 0"
        puts [format "Chain %2d: missing from %s" $chain $chain_file]
        incr structural_failures
        continue
    }
    set expected [dict get $file_chains $chain members]
    set length [dict get $file_chains $chain length]
    if {$problem eq "" && [llength $expected] != $length} {
        set problem "the chain file lists [llength $expected] members under a length of $length"
    }
    if {$problem eq "" && [llength $traced] != $length} {
        set problem "the netlist holds [llength $traced] flops, the chain file $length"
    }
    if {$problem eq ""} {
        for {set i 0} {$i < $length} {incr i} {
            if {[lindex $traced $i] ne [lindex $expected $i]} {
                set problem "member $i is [lindex $traced $i] in the netlist and [lindex $expected $i] in the chain file"
                break
            }
        }
    }
    if {$problem eq ""} {
        puts [format "Chain %2d: %5d flops on %s, %d inversions" $chain $length [dict get $file_chains $chain clock] $inversions]
        puts $table "$chain $length $inversions 1"
    } else {
        # A broken path leaves the inversions unknown, so the simulation is then compared with the
        # chain file's count of flops, one inversion each.
        puts [format "Chain %2d: %s" $chain $problem]
        puts $table "$chain $length [expr {$complete ? $inversions : $length}] 0"
        incr structural_failures
    }
}
close $table
puts "Trace: $chain_count chains, $structural_failures with faults"
