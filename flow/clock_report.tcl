# tcm_chip clock arrivals at every register and SRAM clock pin, for one mode and corner

# layout settings: FLOW_SETTINGS names another layout's file
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
set_thread_count $threads

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

# views and extracted parasitics
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(IO_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC)
if {[info exists ::env(SDC_EXTRA)] && $::env(SDC_EXTRA) ne ""} { read_sdc $::env(SDC_EXTRA) }

# Registers on the link ports: the first behind each input and the last
# ahead of each output.
set port_registers {}
set link_inputs [get_ports {link_in_valid link_in_i[*] link_in_q[*]}]
set link_outputs [get_ports {link_out_valid link_out_data[*]}]
foreach pin [get_pins -quiet [get_fanout -from $link_inputs -endpoints_only -flat]] {
    dict set port_registers [get_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_pins -quiet [get_fanin -to $link_outputs -startpoints_only -flat]] {
    dict set port_registers [get_name [get_cells -of_objects $pin]] 1
}

# One line for each clock pin that the clock reaches in this mode, since
# all_registers ignores case analysis. Arrivals are counted from the port,
# so they hold the pad, the tree and the derates. A pin that two clocks
# reach is marked, because its arrivals are the later of the two.
set handle [open $::env(CLOCK_OUT) w]
puts $handle "mode\tcorner\tclock\tkind\tpin\tlate_rise_ns\tlate_fall_ns\tearly_rise_ns\tearly_fall_ns\tclocks"
set clocks [expr {$mode eq "shift" ? {core_clk} : {core_clk link_clk}}]
foreach clock $clocks {
    foreach pin [get_pins [all_registers -clock_pins -clock $clock]] {
        set reaching [get_name [get_property $pin clocks]]
        if {$clock ni $reaching} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {[string match RM_IHPSG13_* $master]} {
            set kind sram
        } elseif {[dict exists $port_registers [get_name $cell]]} {
            set kind port
        } else {
            set kind register
        }
        set arrivals [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            get_property $pin $property
        }]
        puts $handle "$mode\t$corner\t$clock\t$kind\t[get_full_name $pin]\t[join $arrivals \t]\t[llength $reaching]"
    }
}
close $handle
puts "clock arrivals of $mode at $corner: $::env(CLOCK_OUT)"
