# Timing report of a stage: area, worst setup slack and TNS, the worst setup endpoints at SS and hold
# endpoints at FF and SS, then any extra reports, and the slew, capacitance and fanout checks.
proc write_timing_report {report_file {extra {}}} {
    tee -file $report_file -quiet {report_design_area}
    tee -file $report_file -append -quiet {report_worst_slack -max}
    tee -file $report_file -append -quiet {report_tns -max}
    tee -file $report_file -append -quiet {report_checks -path_delay max -scenes slow -format end -group_path_count 10}
    tee -file $report_file -append -quiet {report_checks -path_delay min -scenes fast -format end -group_path_count 10}
    tee -file $report_file -append -quiet {report_checks -path_delay min -scenes slow -format end -group_path_count 10}
    foreach command $extra {
        tee -file $report_file -append -quiet $command
    }
    tee -file $report_file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
}
