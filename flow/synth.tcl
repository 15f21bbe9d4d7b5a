yosys -import
package require json
source [file join [file dirname [info script]] config.tcl]

set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "$project_dir/design.json"}]
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$results_dir/1_synth.v"}]
set report_dir [file join [file dirname $netlist] reports]
file mkdir $report_dir

# LIBRARIES
set slow_libs [cell_libs SS]
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -lib $lib
}
set liberty [concat {*}[lmap lib $slow_libs {list -liberty $lib}]]
set dont_use [concat {*}[lmap cell $synth_dont_use_cells {list -dont_use $cell}]]

# RTL
set fd [open $design_file]
set design [json::json2dict [read $fd]]
close $fd
set sources [lmap file [dict get $design files] {file join $project_dir $file}]

# The RTL's own REPLAY_DEPTH is the design's. A depth from the environment is for sizing trials only.
set parameters {}
if {[info exists ::env(REPLAY_DEPTH)]} {
    lappend parameters -G REPLAY_DEPTH=$::env(REPLAY_DEPTH)
}
read_slang --top $design_name {*}$parameters {*}$sources
hierarchy -check -top $design_name

# Mark the registers' own nets, so that flattening keeps their hierarchical RTL names.
setattr -set rtl_register 1 t:\$*dff* %co:+\[Q\] w:* %i

# GENERIC SYNTHESIS
# Registers stay out of memory read ports, so that none loses its RTL name.
synth -top $design_name -flatten -noabc -nordff
opt -purge

# REGISTER NAMES
# A flop takes the name of the register bit it holds. One that drives a one-bit port gets the port's name with _reg.
splitnets
yosys rename -wire -move-to-cell -suffix _reg t:\$_*DFF*

# One that drives a bit of an output bus would keep the bit's name (axi_rid[3]), which is also the name of
# the port's net. A SPEF reader then takes the net's nodes (axi_rid[3]:10) for pins of the flop and drops
# them, so such a flop gets _reg before its index (axi_rid_reg[3]).
set names_file [file join [file dirname $netlist] synth_names.txt]
tee -q -o $names_file select -list o:*
set fd [open $names_file]
set output_ports [lmap line [split [string trim [read $fd]] \n] {lindex [split $line /] end}]
close $fd
tee -q -o $names_file select -list t:\$_*DFF*
set fd [open $names_file]
set flops [lmap line [split [string trim [read $fd]] \n] {join [lrange [split $line /] 1 end] /}]
close $fd
file delete $names_file
set renamed 0
yosys cd $design_name
foreach flop $flops {
    if {[regexp {^(.+)\[(\d+)\]$} $flop -> base index] && $base in $output_ports} {
        yosys rename $flop "${base}_reg\[$index\]"
        incr renamed
    }
}
yosys cd ..
puts "Register names: $renamed flops on output bus bits renamed"

# FLIP-FLOPS
set flop_lib [lsearch -inline $slow_libs *_SEQ_[lindex $vt_flavours 0]VT_*]
dfflibmap -liberty $flop_lib {*}$dont_use
opt_clean

# LOGIC
# Adders get no map of their own, so ABC maps them for delay with the rest of the logic. The script maps
# against the clock period, then buffers and sizes on ABC's own timing.
set constraint_file [file join [file dirname $netlist] abc.constr]
set fd [open $constraint_file w]
puts $fd "set_driving_cell $abc_driver"
puts $fd "set_load $abc_load"
close $fd
set abc_script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D};stime,-p"
abc -script $abc_script -D $clock_period -constr $constraint_file {*}$liberty {*}$dont_use
setundef -zero
splitnets
opt_clean -purge

# TIES AND BUFFERS
# One tie cell for each constant pin, placed beside its load.
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge

# CHECKS AND REPORTS
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $netlist
