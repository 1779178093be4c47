# gatesyn script: one ECO cone at the slow corner, against its timing budget
# usage: gatesyn tools/cone_synth.tcl CONE.v CONE.sdc OUT.v

lassign $argv source sdc_file out_file

set_thread_count $::env(THREADS)
read_liberty $::env(SLOW_CELL_LIB)
read_lef -tech $::env(TECH_LEF)
set_dont_use [concat {sg13g2_IOPad*} $::env(DONT_USE_CELLS)]

read_rtl -top cone $source
link_design cone
read_sdc $sdc_file
synthesize -effort high

write_netlist -flat $out_file
report_checks -path_count 3
report_wns
report_cell_usage -flat
