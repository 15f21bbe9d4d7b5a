source [file join [file dirname [info script]] config.tcl]
file mkdir $reports_dir
source $platform_dir/liberty_suppressions.tcl

# CORNERS AND LIBERTY
set corners [expr {$::env(STAGE) in $hold_stages ? {slow fast} : {slow}}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# DESIGN
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
    read_db $::env(STAGE_INPUT)
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $::env(STAGE_INPUT)
    link_design $design_name
}
set_dont_use $dont_use_cells
if {$::env(STAGE) in {place cts route}} {
    set_placement_padding -global -left $cell_pad_sites -right $cell_pad_sites
}

# PARASITICS
# Clock wires are estimated as M5 (19 ohm/um). The kit's 51 ohm/um would overstate the tree's insertion delay.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# CONSTRAINTS
# A constraint that matches nothing is only a warning in OpenSTA. Stop the stage on it instead.
set ::clock_tree_built [expr {$::env(STAGE) in $tree_stages}]
utl::teeStringBegin
read_sdc $project_dir/constraints/func.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-\d+\] .*(not found|no valid objects).*$} $sdc_messages unmatched]} {
    error "constraints/func.sdc: $unmatched"
}
