# GDS, routed pictures, extraction and timing reports of a final database, which flow/final.tcl (A0)
# and eco/b0.tcl (B0) have just written with its DEF beside it in $output_dir.

# GDS
# The technology file gets the LEFs by absolute path, so the DEF streams with its vias from any folder.
# fakeram7 and fakeregfile ship no layout and stay empty cells.
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set layer_file [open $platform_dir/KLayout/asap7.lyt]
set technology [read $layer_file]
close $layer_file
set lef_entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" $lef}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set technology_file $output_dir/6_final.lyt
set layer_file [open $technology_file w]
puts -nonewline $layer_file $technology
close $layer_file

set cell_gds [lmap vt $vt_flavours {format "%s/gds/asap7sc7p5t_28_%s_220121a.gds" $platform_dir $vt}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
    -rd design_name=$design_name \
    -rd in_def=$output_dir/6_final.def \
    -rd in_files=[join $cell_gds " "] \
    -rd seal_file= \
    -rd out_file=$output_dir/6_final.gds \
    -rd tech_file=$technology_file \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ROUTED PICTURES
# Signal wiring only, from the DEF, which keeps the supply nets apart: the whole die and a window.
exec klayout -zz \
    -rd def_file=$output_dir/6_final.def \
    -rd image=$output_dir/6_final.png \
    -r [file join [file dirname [info script]] route_image.py] >@ stdout 2>@ stderr

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output_dir/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $output_dir/6_final.spef
}

# REPORTS
source [file join [file dirname [info script]] reports.tcl]
write_timing_report [file join $report_dir 6_final.rpt] {{report_clock_skew}}
