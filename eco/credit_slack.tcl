# Setup slack at SS of the credit-to-issue path of change (a): the output of the buffer through
# which write data reads the DAT credit count, on a final database with its extracted SPEF. Run on
# the routed A0 (before the change) and on B0 (after it) by make b0-credit-slack.
source [file join [file dirname [info script]] .. flow config.tcl]
source $platform_dir/liberty_suppressions.tcl

set database $::env(STAGE_INPUT)
set spef [file rootname $database].spef
foreach path [list $database $spef] {
    if {![file exists $path]} {
        error "no file at $path"
    }
}

define_corners slow
foreach lib $corner_libs(slow) {
    read_liberty -corner slow $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $spef

set buffers [get_cells -hierarchical *u_write_credit_eco*u_buffer]
if {[llength $buffers] != 1} {
    error "[llength $buffers] credit buffers in $database, expected one"
}
set pin [get_pins -of_objects $buffers -filter "direction == output"]
set slack [get_property $pin slack_max]
if {$slack eq "" || ![string is double $slack]} {
    error "no setup slack at [get_full_name $pin]"
}
puts [format "credit_slack: %s, %s at SS on extracted parasitics: %.1f ps" $database [get_full_name $pin] $slack]
report_checks -path_delay max -through $pin -format full_clock_expanded -digits 1
