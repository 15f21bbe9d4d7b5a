# DESIGN
set design_name mesh_bridge
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set results_dir $project_dir/build/mesh_bridge
if {[info exists ::env(RESULTS_DIR)]} {
    set results_dir $::env(RESULTS_DIR)
}
set reports_dir $results_dir/reports

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram7_64x256 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
    lappend macro_lefs $platform_dir/lef/$macro.lef
    lappend macro_libs $platform_dir/lib/NLDM/$macro.lib
}
set site asap7sc7p5t

# Synthesis maps the flip-flops to the first flavour.
set vt_flavours {L R SL}

# Standard-cell Liberty of one corner (SS, TT or FF) for every flavour.
proc cell_libs {corner} {
    set lib_dir $::platform_dir/lib/NLDM
    set files {}
    foreach vt $::vt_flavours {
        lappend files \
            $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    return $files
}

# CORNERS
# The macros ship a typical view only, so the same file stands in at both corners.
set corner_libs(slow) [concat [cell_libs SS] $macro_libs]
set corner_libs(fast) [concat [cell_libs FF] $macro_libs]
set hold_stages {cts route final}
set tree_stages {route final}

# DONT USE
# The xp and x1p sizes stay out, as in the kit's own flow, to ease routing. DFFHQx4 and DFFLQx4 have no scan
# twin, so the scan swap could not replace them. AO221, AO32 and OA211x2 drew 2.0, 0.6 and 0.34 router markers
# a cell on M1 and M2 after the first iteration of run r17, against 0.18 for the scan flop and 0.13 for AO21,
# so they stay out as well (runs/r17_routed.rst).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* AO221x*_ASAP7* AO32x*_ASAP7* OA211x2_ASAP7*}

# SYNTHESIS
set clock_period 943
set abc_driver BUFx4_ASAP7_75t_L
set abc_load 4
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# Scan flops come from the scan swap and clock gates from the RTL, never from mapping.
set synth_dont_use_cells [concat $dont_use_cells {SDF* ICG*}]

# FLOORPLAN
set core_utilization 0.46
# Core area at RTL freeze: the standard cells of run r10 at global route (spares, taps, clock and
# repair buffers, 17,624 um2) and the macros (11,000 um2) over 46% (README, RTL freeze). Empty
# falls back to the estimate from the synthesized area.
set core_area_target 62226
# Utilization that the clock tree, hold repair and the repair at global route add after placement:
# run r11, 42.8% on the placed database and 46.1% on the final one.
set placed_utilization_growth 0.033
set core_aspect_ratio 4
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# PLACEMENT
# Global placement spreads the standard cells to the density that the outline is sized for, plus a margin
# for local clusters, rather than the kit's 0.60 (flow/place.tcl). At 0.60 the cells packed into the middle
# of the strip and left the east quarter nearly empty, and the detailed router's M2 markers sat in that crowd.
set place_density_margin 0.10
# No padding: in run r11 one site each side took the M2 end-of-line keep-out count only from 16,449 to 15,501
# and made the router's iteration 0 2.4 times as slow.
set cell_pad_sites 0

# CLOCK TREE
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_wire_layer M5

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
# Share of each layer's tracks that global routing holds back: a quarter, and half of M2 and a third of M3,
# where the cell pins are reached. In run r11 two thirds of the detailed router's violations were on M2,
# where global routing had put 38% of the tracks under wires. Half of every layer, the kit's default, left
# overflow that 17 extra iterations had not removed (run r11).
set routing_layer_adjustments [list $min_routing_layer-$max_routing_layer 0.25 M2 0.5 M3 0.35]
