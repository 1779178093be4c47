# tcm_chip hand-off views read back in the timer: the flat chip, or its
# timing model inside an empty board, one corner and one mode a session

set_thread_count $::env(THREADS)

set views $::env(HANDOFF_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set out $::env(CHECK_OUT)

# a read whose messages name a missing object or an unread line fails the check
proc read_clean {command} {
    tee -variable said $command
    puts $said
    if {[regexp -line {^.*(WARNING|ERROR|not found|no .* match|matches nothing|unannotated|skipped).*$} $said miss]} {
        error "[lindex $command 0] [lindex $command end]: $miss"
    }
}

# constraints as commands, continuation lines joined
proc sdc_commands {path} {
    set handle [open $path]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    return [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*(#|$)}]
}

# worst setup and hold slack of every port with a timed path
proc write_ports {path} {
    set handle [open $path w]
    puts $handle "port\tsetup_ns\thold_ns"
    foreach port [get_ports *] {
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        puts $handle "[get_full_name $port]\t$setup\t$hold"
    }
    close $handle
}

switch $::env(CHECK_STEP) {
    flat {
        read_lef $::env(TECH_LEF)
        foreach lef [concat $::env(CELL_LEF) $::env(IO_LEF) $::env(MACRO_LEFS)] {
            read_lef $lef
        }
        foreach lib $::env(CHECK_LIBS) {
            read_liberty $lib
        }
        read_verilog $views/tcm_chip.v
        link_design tcm_chip
        read_clean [list read_spef $views/tcm_chip_$corner.spef]
        read_clean [list read_sdc $views/tcm_chip_$mode.sdc]
        report_checks -path_delay min_max -format end -group_path_count 5
        tee -variable annotation { report_parasitic_annotation -report_unannotated }
        puts $annotation
        set worst_setup [sta::worst_slack -max]
        set worst_hold [sta::worst_slack -min]
        puts "flat $mode $corner: worst setup $worst_setup ns, worst hold $worst_hold ns"
        set handle [open $out.summary w]
        puts $handle "$mode\t$corner\t$worst_setup\t$worst_hold"
        close $handle
    }
    model {
        read_liberty $views/tcm_chip_$corner.lib

        # The board: the chip's ports straight to the board's, from the
        # port declarations of the netlist.
        set handle [open $views/tcm_chip.v]
        set declarations {}
        set names {}
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*wire\s} $line]} break
            if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
                lappend declarations "  $direction $range$name;"
                lappend names $name
            }
        }
        close $handle
        set board $out.board.v
        set handle [open $board w]
        puts $handle "module tcm_chip_board ([join $names {, }]);"
        puts $handle [join $declarations "\n"]
        puts $handle "  tcm_chip u_chip ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
        puts $handle "endmodule"
        close $handle
        read_verilog $board
        link_design tcm_chip_board

        # The port constraints of the mode. Those on pins inside the chip,
        # and on the clocks that such pins define, are inside the model.
        # The derates stay, because the model's delay arcs are written
        # without them.
        set dropped_clocks {}
        set port_sdc $out.ports.sdc
        set handle [open $port_sdc w]
        foreach command [sdc_commands $views/tcm_chip_$mode.sdc] {
            set inner [regexp {get_pins|current_design} $command]
            foreach clock $dropped_clocks {
                if {[regexp "\\m$clock\\M" $command]} { set inner 1 }
            }
            if {$inner} {
                if {[regexp {create_generated_clock.*-name\s+(\S+)} $command -> clock]} { lappend dropped_clocks $clock }
                puts "model: left out $command"
                continue
            }
            puts $handle $command
        }
        close $handle
        read_clean [list read_sdc $port_sdc]
        report_checks -path_delay min_max -format end -group_path_count 5
    }
    default {
        error "unknown check step $::env(CHECK_STEP)"
    }
}
write_ports $out.ports.tsv
