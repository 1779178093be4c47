# pad ring from the pinout table: pads, corners, I/O fillers and bond pads

# pinout: one row a pad, with its side and its place along the side, counted
# from the south-west (south and north rows west to east, west and east rows
# south to north)
set handle [open $::env(PINOUT)]
set rows [lmap line [split [string trim [read $handle]] "\n"] { split [string trim $line] , }]
close $handle
set header [lmap word [lindex $rows 0] { string tolower [string trim $word] }]
set side_column [lsearch $header side]
set place_column [lsearch -regexp $header {^(position|order|index|place)$}]
set pad_column [lsearch -regexp $header {^(instance|pad|pad_instance)$}]
if {$side_column < 0 || $pad_column < 0} {
    error "pinout $::env(PINOUT) needs the columns side and instance, has: $header"
}
foreach side {north east south west} { set pads($side) {} }
set number 0
foreach row [lrange $rows 1 end] {
    set side [string tolower [string trim [lindex $row $side_column]]]
    set pad [string trim [lindex $row $pad_column]]
    if {![info exists pads($side)]} { error "pinout: side '$side' of $pad" }
    if {[$block findInst $pad] eq "NULL"} { error "pinout: no pad instance $pad in the netlist" }
    set place [expr {$place_column < 0 ? [incr number] : [lindex $row $place_column]}]
    lappend pads($side) [list $place $pad]
}

# every pad of the netlist has a place
set listed [concat {*}[lmap side {north east south west} { lmap entry $pads($side) { lindex $entry 1 } }]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER} && [$inst getName] ni $listed} {
        error "pinout: pad [$inst getName] has no place"
    }
}

# supplies of the ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# rows
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# pads in order; each side is spread evenly along its row
foreach side {north east south west} {
    set order [lmap entry [lsort -integer -index 0 $pads($side)] { lindex $entry 1 }]
    puts "pads $side: [llength $order]"
    place_pads -row IO_[string toupper $side] {*}$order
}

# corners and fillers
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach side {north east south west} {
    place_io_fill -row IO_[string toupper $side] {*}$fillers
}
connect_by_abutment

# bond pads outside each pad cell, as the platform places them
set bonded [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[string match sg13g2_IOPad* [[$inst getMaster] getName]] ? [$inst getName] : ""}
}] ""]
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$io_bondpad}]] $bonded

# Signal ports on Metal5 of their bond pads
# The bond pads reach from Metal2 to TopMetal2, and the ports are put on the
# top one, which counts as signal metal above Metal5, the signals' top
# layer. Supply ports stay on TopMetal2, which the grid is fed from.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set lowered 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set pin_boxes {}
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
            lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {![llength $pin_boxes]} continue
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach box $pin_boxes { odb::dbBox_create $pin $metal5 {*}$box }
        $pin setPlacementStatus $status
        incr lowered
    }
}
puts "pads: $lowered signal ports on Metal5"
remove_io_rows
