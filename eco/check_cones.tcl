yosys -import
source [file join [file dirname [info script]] .. flow config.tcl]

set work_dir $::env(CONE_DIR)
set rtl_dir $::env(B0_RTL)
set netlist $::env(B0_NETLIST)
file mkdir $work_dir
foreach input [list $rtl_dir $netlist $::env(B0_SPARES)] {
    if {![file exists $input]} {
        error "no input at $input"
    }
}

# The spare record names the flop that holds ERROR.REPLAY_FULL.
set flag_flop ""
set fd [open $::env(B0_SPARES)]
foreach line [split [read $fd] \n] {
    if {[lindex $line 0] eq "flag"} {
        set flag_flop [lindex $line 1]
    }
}
close $fd
if {$flag_flop eq ""} {
    error "$::env(B0_SPARES) names no flag flop"
}

# COMPARE POINTS
# Each point is the RTL signal and the netlist pin that must compute it. The set term of the flag
# and the credit buffer are kit cells in both designs, so their pins are cut points of both.
set points [list \
    {credit buffer input} u_flit_packer.u_write_credit_eco.u_buffer.A u_flit_packer.u_write_credit_eco.u_buffer.A \
    {flag next state} u_reg_file.error_flags\[4\].d $flag_flop.D \
    {read data bit 4} u_reg_port.response_rdata\[4\].d u_reg_port.response_rdata\[4\].D]

proc pattern {name} {
    return [string map {\[ \\\[ \] \\\] * \\*} $name]
}

# Writes the module with only the given outputs and the inputs that their logic reads. Kept nets
# of the RTL would hold on to logic outside the cones, so their attribute goes first.
proc write_cone {outputs file} {
    set kept [concat {*}[lmap name $outputs {list w:[pattern $name]}]]
    foreach name $outputs {
        if {[llength [get_selection w:[pattern $name]]] != 1} {
            error "no single signal $name in [file tail $file]"
        }
    }
    setattr -unset keep
    yosys delete -port o:* {*}$kept {*}[lrepeat [expr {[llength $outputs] - 1}] %u] %d
    opt_clean -purge
    yosys rename -top cone
    write_verilog -noattr $file
    set used [get_selection i:* %co1 c:* %i %ci1 i:* %i]
    return [lmap entry $used {lindex [split $entry /] 1}]
}

proc get_selection {args} {
    set file [file join $::work_dir selection.txt]
    tee -q -o $file select -list {*}$args
    set fd [open $file]
    set lines [split [string trim [read $fd]] \n]
    close $fd
    return [lsearch -all -inline -not $lines {}]
}

# RTL
# The naming follows synthesis, so that a register of the RTL and its flop share one name. Each
# register becomes an input (.q) and an output (.d), and each kit cell or macro pin a port.
foreach lib [concat [cell_libs SS] $macro_libs] {
    read_liberty -lib $lib
}
set sources [lmap file [lsort [glob $rtl_dir/*.sv]] {set file}]
read_slang --top $design_name {*}$sources
hierarchy -check -top $design_name
setattr -set rtl_register 1 t:\$*dff* %co:+\[Q\] w:* %i
synth -top $design_name -flatten -noabc -nordff
opt -purge
splitnets
dffunmap
expose -evert-dff
expose -evert c:* t:\$* %d
set rtl_inputs [write_cone [lmap {label rtl_name gate_name} $points {set rtl_name}] $work_dir/rtl_cone.v]

# NETLIST
# Flops, clock gates and macros stay black boxes and the two ECO buffers become one, so that
# flattening leaves only logic between flop pins. Each black box pin becomes a port.
design -reset
foreach lib [concat [cell_libs SS] $macro_libs] {
    if {[string match *_SEQ_* $lib] || $lib in $macro_libs} {
        read_liberty -lib $lib
    } else {
        read_liberty -ignore_miss_func $lib
    }
}
# The clock tree names some nets after their buffers, which Verilog does not allow, so such nets
# are renamed in a copy of the netlist.
set fd [open $netlist]
set text [read $fd]
close $fd
set insts [dict create]
foreach {- name} [regexp -all -line -inline {^\s*\S+\s+(\S+)\s+\(\.} $text] {
    dict set insts $name 1
}
set renames {}
foreach {- name} [regexp -all -line -inline {^\s*wire\s+(\S+)\s*;} $text] {
    if {[dict exists $insts $name]} {
        set space [expr {[string index $name 0] eq "\\" ? " " : ""}]
        lappend renames "($name$space)" "(${name}_net$space)" "wire $name$space;" "wire ${name}_net$space;"
    }
}
set text [string map $renames $text]
set netlist $work_dir/netlist.v
set fd [open $netlist w]
puts -nonewline $fd $text
close $fd
puts "Netlist: [expr {[llength $renames] / 4}] nets renamed, which shared their names with instances"

set stub [open $work_dir/eco_buffer.v w]
puts $stub "(* blackbox *) module ECO_BUFFER (input A, output Y); endmodule"
close $stub
read_verilog -lib $work_dir/eco_buffer.v
read_verilog $netlist
hierarchy -check -top $design_name
chtype -set ECO_BUFFER c:*_eco.u_buffer
flatten
expose -evert c:* t:\$* %d
set gate_inputs [write_cone [lmap {label rtl_name gate_name} $points {set gate_name}] $work_dir/gate_cone.v]

# MITER
# A netlist flop gives QN, the inverse of the RTL register of its name. The flag flop holds the
# inverse of ERROR.REPLAY_FULL.
set connections {}
set miter_inputs {}
foreach port $gate_inputs {
    if {[regexp {^(.*)\.QN$} $port -> flop]} {
        set register [expr {$flop eq $flag_flop ? "u_reg_file.error_flags\[4\]" : $flop}]
        set source "~\\$register.q "
        set rtl_port "$register.q"
    } elseif {[regexp {_eco\.u_buffer\.Y$} $port]} {
        set source "\\$port "
        set rtl_port $port
    } else {
        error "netlist cone reads $port, which has no RTL counterpart"
    }
    if {$rtl_port ni $miter_inputs} {
        lappend miter_inputs $rtl_port
    }
    lappend connections gate ".\\$port ($source)"
}
foreach port $rtl_inputs {
    if {$port ni $miter_inputs} {
        lappend miter_inputs $port
    }
    lappend connections rtl ".\\$port (\\$port )"
}
set index 0
set differences {}
foreach {label rtl_name gate_name} $points {
    lappend connections rtl ".\\$rtl_name (rtl_$index)" gate ".\\$gate_name (gate_$index)"
    lappend differences "    assign difference\[$index\] = rtl_$index ^ gate_$index;"
    incr index
}

set fd [open $work_dir/miter.v w]
puts $fd "module miter ("
foreach port $miter_inputs {
    puts $fd "    input \\$port ,"
}
puts $fd "    output \[[expr {$index - 1}]:0\] difference\n);"
for {set i 0} {$i < $index} {incr i} {
    puts $fd "    wire rtl_$i;\n    wire gate_$i;"
}
foreach side {rtl gate} {
    set pins [lmap {owner pin} $connections {expr {$owner eq $side ? $pin : [continue]}}]
    puts $fd "    ${side}_cone u_$side (\n        [join $pins ",\n        "]\n    );"
}
puts $fd [join $differences \n]
puts $fd "endmodule"
close $fd

# PROOF
design -reset
read_verilog $work_dir/rtl_cone.v
yosys rename cone rtl_cone
read_verilog $work_dir/gate_cone.v
yosys rename cone gate_cone
read_verilog $work_dir/miter.v
hierarchy -top miter
yosys proc
flatten
opt
set failed 0
set index 0
foreach {label rtl_name gate_name} $points {
    set report $work_dir/proof_$index.txt
    tee -q -o $report sat -prove difference\[$index\] 0 -show-inputs miter
    set fd [open $report]
    set text [read $fd]
    close $fd
    if {[string match "*QED*" $text] || [string match "*SUCCESS!*" $text]} {
        puts "PASS $label: $gate_name equals $rtl_name"
    } else {
        puts "FAIL $label: $gate_name differs from $rtl_name, see $report"
        incr failed
    }
    incr index
}
puts "[expr {$index - $failed}] passed, $failed failed"
if {$failed > 0} {
    exit 1
}
