# tcm_chip hand-off views of the final database, one corner or one mode a session

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)

# views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(IO_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
proc read_mode {sdc mode} {
    set ::env(SIGNOFF_MODE) $mode
    set ::SIGNOFF_MODE $mode
    tee -variable said [list read_sdc $sdc]
    puts $said
    if {[regexp -line {^.*(not found|matches nothing|no .* match).*$} $said miss]} {
        error "constraints of mode $mode name objects that do not exist: $miss"
    }
}

switch $step {
    corner {
        # The kit's extraction rules are nominal. The corners scale the
        # capacitance by the spread of the kit's other rule sets, 12% up
        # at the slow corner and down at the fast one, as at sign-off.
        set corner $::env(HANDOFF_CORNER)
        set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
        source $platform/setRC.tcl
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        set spef $out/tcm_chip_$corner.spef
        write_spef $spef.raw
        set handle [open $spef.raw]
        set text [read $handle]
        close $handle
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
            error "no capacitance unit in $spef.raw"
        }
        set handle [open $spef w]
        puts -nonewline $handle $text
        close $handle
        file delete $spef.raw
        unset text
        read_spef $spef

        # The timing view is written from the constraints without driving
        # cells, because a driving cell on a clock port enters every arc of
        # the view and the parent would count it twice.
        read_mode $::env(HANDOFF_SDC) func
        write_timing_model -library_name tcm_chip_$corner -cell_name tcm_chip $out/tcm_chip_$corner.lib
    }
    mode {
        set mode $::env(HANDOFF_MODE)
        read_mode $::env(SDC) $mode
        write_sdc -no_timestamp $out/tcm_chip_$mode.sdc
    }
    lef {
        write_abstract_lef -bloat_occupied_layers $out/tcm_chip.lef
    }
    netlist {
        # Physical-only cells: row fill, decap and taps, antenna diodes, and
        # the ring's fillers, corners and bond pads. The antenna diodes and
        # bond pads sit on signal nets, so the SPEF names their pins and
        # belongs to the full netlist.
        write_verilog $out/tcm_chip.v
        write_verilog -remove_cells $::env(HANDOFF_PHYSICAL_CELLS) $out/tcm_chip_logic.v
    }
    default {
        error "unknown hand-off step $step"
    }
}
