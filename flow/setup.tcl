# tcm_chip session setup: libraries, design, constraints and checks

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
set slow_libs [concat $::env(SLOW_CELL_LIB) $::env(SLOW_IO_LIB) $::env(SLOW_MACRO_LIBS)]
foreach lib $slow_libs {
    read_liberty $lib
}

source [file join [file dirname [info script]] procs.tcl]
