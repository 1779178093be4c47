# tcm_chip constraints of the ACS width 8 derivative, read after tcm_chip.sdc

if {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
} else {
    set mode $::env(SIGNOFF_MODE)
}

# memory BIST enables at their sources
# Repair may put buffers or pairs of inverters between a BIST enable's
# register and its macro pin, and the constant on the pin then stops there
# while the register's other loads, port B's compare term among them, still
# see it change. Each enable's constant is therefore also set where its
# macro pin's net starts, behind any buffers and inverters, with the value
# that the inversions on the way give.
proc bist_enable_source {pin} {
    set inverted 0
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} { error "tcm_chip_acs8.sdc: no single driver of [get_full_name $pin]" }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return [list $driver $inverted]
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

if {$mode ne "shift"} {
    set bist [expr {$mode eq "bist"}]
    foreach pin [get_pins -hierarchical {*/A_BIST_EN */B_BIST_EN}] {
        lassign [bist_enable_source $pin] source inverted
        # the mode's BIST enable value at the net's source, through its inversions
        set_case_analysis [expr {$bist ^ $inverted}] $source
    }
}
