# constraints and timing of one saved stage in one mode at the slow corner, in a session of its own

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE)
set mode $::env(SIGNOFF_MODE)
read_db $build/$stage.odb
read_mode $::env(SDC) $mode
source $platform/setRC.tcl
check_constrained $build/$stage.check_setup.$mode
estimate_parasitics -placement

set report $build/$stage.timing.$mode
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 1 -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report
