# tcm_chip session setup for the stages after placement, with one or both corners

# layout settings: FLOW_SETTINGS names another layout's file
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] settings.tcl]}]
set_thread_count $threads

set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)

# views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(IO_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Repair sessions load both corners and every mode, one scene for each
# pair, so that hold is mended where it is shortest and no mode is left out.
# Report sessions load one corner and one mode, because a generated clock's
# latency mixes the corners of a session.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set corner_libs [dict create \
    slow [concat $::env(SLOW_CELL_LIB) $::env(SLOW_IO_LIB) $::env(SLOW_MACRO_LIBS)] \
    fast [concat $::env(FAST_CELL_LIB) $::env(FAST_IO_LIB) $::env(FAST_MACRO_LIBS)]]
foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
}

source [file join [file dirname [info script]] procs.tcl]

# Reads every mode, one scene for each mode and corner when there are
# several.
proc read_modes {modes} {
    set ::modes_read $modes
    set scenes [expr {[llength $modes] * [llength $::corners] > 1}]
    foreach mode $modes {
        read_mode $::env(SDC) $mode [expr {$scenes ? $mode : ""}]
    }
    if {$scenes && ![info exists ::scenes_defined]} {
        foreach mode $modes {
            foreach corner $::corners {
                define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libs $corner]
            }
        }
        set ::scenes_defined 1
    }
}

# The router's antenna cure fills the gaps that it opens from the library's
# filler list, decap cells included. Decap cells break rule M1.b, so each
# becomes the plain filler of its width, which only drops metal.
proc decap_to_fill {} {
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_decap_([0-9]+)$} $master -> width]} continue
        set fill [[ord::get_db] findMaster sg13g2_fill_$width]
        if {$fill eq "NULL"} { error "no filler as wide as $master" }
        $inst swapMaster $fill
        incr swapped
    }
    puts "fillers: $swapped decap cells made plain fillers"
}

# Counts the router checker's markers on the wires as they stand. The
# count comes from the report file, or from the checker's own summary when
# it writes none; without either the check has not run, and that stops.
proc drc_count {report} {
    file delete $report
    tee -variable said [list detailed_route -check_only -output_drc $report]
    if {[file exists $report]} {
        set handle [open $report]
        set count [regexp -all {violation type} [read $handle]]
        close $handle
        return $count
    }
    if {[regexp {([0-9]+) violations?} $said -> count]} { return $count }
    if {[regexp -nocase {no violation|clean} $said]} { return 0 }
    error "the routing check gave no count"
}

# Returns the number that a report command prints last.
proc measure {command} {
    tee -variable said $command
    lindex [regexp -all -inline -- {-?[0-9.]+(?:e-?[0-9]+)?} $said] end
}

# Prints a one-line figure that the stage summary collects.
proc figure {name value} {
    puts "figure $name $value"
    set handle [open $::build/$::stage.figures a]
    puts $handle "$name $value"
    close $handle
}

# Extracts the routed wires for every loaded corner. The rules hold the
# nominal model only, and sign-off times the slow corner with 12% more
# capacitance and the fast one with 12% less (0.24 ns of setup on the first
# routed result), so each corner reads the extraction scaled to match.
set flow_dir [file dirname [info script]]
proc extract_corners {} {
    set nominal $::build/$::stage.nominal.spef
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $nominal
    foreach {corner factor} {slow 1.12 fast 0.88} {
        if {$corner ni $::corners} continue
        set scaled $::build/$::stage.$corner.spef
        exec python3 [file join $::flow_dir scale_spef.py] $nominal $scaled --factor $factor
        if {[info exists ::scenes_defined]} {
            foreach mode $::modes_read { read_spef -corner ${mode}_$corner $scaled }
        } else {
            read_spef $scaled
        }
    }
}
