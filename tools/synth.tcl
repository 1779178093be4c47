# gatesyn script: flat synthesis of tcm_chip at the slow corner
# usage: gatesyn tools/synth.tcl FILELIST SDC OUTDIR

lassign $argv file_list sdc_file out_dir
set top tcm_chip

set_thread_count $::env(THREADS)

# libraries, cells first so that they set the units, macros last
foreach lib [concat $::env(SLOW_CELL_LIB) $::env(SLOW_IO_LIB) $::env(SLOW_MACRO_LIBS)] {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# pads are instantiated by the RTL only, never used as buffers
set_dont_use [concat {sg13g2_IOPad*} $::env(DONT_USE_CELLS)]

# sources in list order; a path counts from the project root, else from the list
set list_dir [file dirname $file_list]
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {//.*$} $line ""]]
    if {$line eq ""} continue
    if {[file exists $line]} {
        lappend sources $line
    } elseif {[file exists [file join $list_dir $line]]} {
        lappend sources [file join $list_dir $line]
    } else {
        error "synth.tcl: $line in $file_list not found"
    }
}
close $handle

# registers stay as written, in their polarity, so that equivalence and the
# sign-off register match hold before the outline is frozen
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# optimized across module borders, but every cell keeps the path of its
# module, which the tile regions and the cell counts need
set_keep_hierarchy -all -across

read_rtl -top $top {*}$sources
link_design $top

# Every pad stays, also those that nothing reads before the scan chains are
# stitched (scan_in).
set_dont_touch [get_cells u_pad_*]

set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages

file mkdir $out_dir
write_netlist -flat -paths $out_dir/$top.v
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
