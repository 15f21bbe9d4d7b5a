source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Scan flops, the clock tree and timing repair are not in the netlist yet.
set cell_growth 1.20
set spare_share 0.02
set grown_area [expr {$cell_area * $cell_growth}]
set spare_area [expr {$grown_area * $spare_share}]

# The core height is kept a whole number of 2.16 um steps (8 rows of 0.27 um, 45 M4 tracks of
# 0.048 um), so macros flush with the north and south edges keep their M4 pins on track.
set height_step 2.16
set width_step 0.432
set core_margin 2.16

set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set core_target [expr {($grown_area + $spare_area + $macro_area) / $core_utilization}]
set core_height [expr {$height_step * ceil(sqrt($core_target / $core_aspect_ratio) / $height_step)}]
set row_count [expr {round($core_height / 0.27)}]
set tap_estimate [expr {$row_count * (ceil($core_height * $core_aspect_ratio / $tap_distance) + 2) * $tap_area}]
set core_target [expr {$core_target + $tap_estimate / $core_utilization}]
# The measured area at freeze already holds taps, buffers and spares.
if {$core_area_target ne ""} {
    set core_target $core_area_target
    set core_height [expr {$height_step * ceil(sqrt($core_target / $core_aspect_ratio) / $height_step)}]
    puts [format "Core sizing: %.0f um2 from the measured area at RTL freeze" $core_target]
}
set core_width [expr {$width_step * ceil($core_target / $core_height / $width_step)}]

puts [format "Core sizing: %.0f um2 of cells after synthesis, %.0f um2 with %.0f%% growth, %.0f um2 of spares, %.0f um2 of taps, %.0f um2 of macros" \
    $cell_area $grown_area [expr {($cell_growth - 1) * 100}] $spare_area $tap_estimate $macro_area]
puts [format "Core sizing: %.2f x %.2f um (%.0f um2) for %.0f%% utilization" \
    $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_utilization * 100}]]

initialize_floorplan \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# MACROS
proc find_macros {master_name pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    if {[dict size $found] != $count} {
        error "found [dict size $found] $master_name macros matching $pattern, expected $count"
    }
    return $found
}

# Macro x is kept on the 0.054 um site grid and y on the 0.048 um M4 track grid, where every
# macro pin lands on a track in R0 and MY. MX and R180 would put the pins between tracks.
proc place_on_grid {inst x y orient} {
    set x [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
    set y [expr {0.048 * round($y / 0.048)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    return [expr {$x + double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set tracker_banks [find_macros fakeram7_64x256 {^u_hazard_tracker\.gen_bank\\?\[(\d+)\\?\]\.} 4]
set write_columns [find_macros fakeregfile_128x64 {^u_write_buffer\.gen_column\\?\[(\d+)\\?\]\.} 8]
set mask_macro [dict get [find_macros fakeregfile_128x64 {^u_write_buffer\.u_mask_sram\.()} 1] {}]
set merger_columns [find_macros fakeregfile_128x64 {^u_response_merger\.gen_column\\?\[(\d+)\\?\]\.} 8]

set bank_master [[dict get $tracker_banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set column_master [[dict get $write_columns 0] getMaster]
set column_width [expr {double([$column_master getWidth]) / $dbu}]
set column_height [expr {double([$column_master getHeight]) / $dbu}]

# Tracker banks, mid-height in the request band: banks 0 and 1 face one channel, banks 2 and 3
# the next, and the two pairs stand back to back.
set control_width 30.0
set request_width 175.0
set tracker_channel [expr {($request_width - 4 * $bank_width) / 2}]
set bank_bottom [expr {$core_bottom + ($core_top - $core_bottom - $bank_height) / 2}]
set x [expr {$core_left + $control_width}]
set x [place_on_grid [dict get $tracker_banks 0] $x $bank_bottom MY]
set x [place_on_grid [dict get $tracker_banks 1] [expr {$x + $tracker_channel}] $bank_bottom R0]
set x [place_on_grid [dict get $tracker_banks 2] $x $bank_bottom MY]
set request_end [place_on_grid [dict get $tracker_banks 3] [expr {$x + $tracker_channel}] $bank_bottom R0]

# Write buffer under the north edge and merger over the south edge, in column pairs (j, j+4)
# that face a shared channel. The mask macro heads the write-buffer row with its pins to the west.
set mask_channel 10.0
set write_row [expr {$core_top - $column_height}]
set merger_row $core_bottom
set columns_start [place_on_grid $mask_macro [expr {$request_end + $mask_channel}] $write_row R0]
set column_channel [expr {0.054 * floor(($core_right - $columns_start - 8 * $column_width - 0.432) / 4 / 0.054)}]
puts [format "Floorplan: tracker channels %.2f um, data column channels %.2f um, data band from x = %.2f um" \
    $tracker_channel $column_channel $request_end]

set x $columns_start
foreach j {0 4 1 5 2 6 3 7} {
    set orient [expr {$j < 4 ? "MY" : "R0"}]
    set column_x [expr {$j < 4 ? $x : $x + $column_channel}]
    place_on_grid [dict get $merger_columns $j] $column_x $merger_row $orient
    set x [place_on_grid [dict get $write_columns $j] $column_x $write_row $orient]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# PINS
source [file join [file dirname [info script]] pins.tcl]

# ROWS AND TAPS
# Rows stop 2.16 um short of a macro's pin edge and 1.08 um above and below it, which leaves
# the router access to the M4 pins.
tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x 2.16 \
    -halo_width_y 1.08

# SCAN FLOPS
replace_scan_flops

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block. Each load gets its own.
repair_tie_fanout -separation 0 [join $tie_low /]
repair_tie_fanout -separation 0 [join $tie_high /]

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

report_design_area
write_db $::env(STAGE_OUTPUT)
