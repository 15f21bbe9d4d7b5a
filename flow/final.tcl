source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set output_dir [file dirname $::env(STAGE_OUTPUT)]
set report_dir [file join $output_dir reports]
file mkdir $report_dir
set flavour [lindex $vt_flavours 0]

# FILL
# Plain fillers only: decap cells carry M1 shapes that can break spacing to wires already routed.
# Each threshold flavour has its own fillers, and the placer fills a gap beside a cell with those of
# the cell's flavour.
set fillers {}
foreach vt $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# NET NAMES
# The clock scripts name a new buffer and its output net alike. A netlist keeps nets and instances
# in one namespace, so such a net takes a suffix.
set instance_names [dict create]
foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "Nets renamed apart from instances: $renamed"

# FINAL DATABASE AND DEF
# Both are written ahead of extraction, which drops the router's patches, and only with every net
# of two or more pins routed.
source [file join [file dirname [info script]] wire_check.tcl]
require_wired $block "final database"
write_db $::env(STAGE_OUTPUT)
write_def $output_dir/6_final.def
write_verilog -remove_cells [list FILLER*_ASAP7_75t_* TAPCELL_ASAP7_75t_*] $output_dir/6_final.v

# GDS, ROUTED PICTURES, EXTRACTION AND REPORTS
# The B0 stage (eco/b0.tcl) ends with the same steps.
source [file join [file dirname [info script]] outputs.tcl]
