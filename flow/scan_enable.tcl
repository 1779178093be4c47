# scan_en tree check, after any step that may buffer or resize it

# Every scan enable pin must still reach the scan_en pad through buffers and
# an even number of inverters, with no net of the tree over the fanout limit,
# because timing repair sees scan_en as a constant and may rebuild its tree.
set scan_en_root [[[ord::get_db_block] findInst u_pad_scan_en] findITerm p2c]
set scan_en_nets [dict create]
set scan_en_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm SCE]
    # Spare flip-flops keep their scan enables tied until a change uses one.
    if {$pin eq "NULL" || [string match spare_* [$inst getName]]} continue
    incr scan_en_pins
    set net [$pin getNet]
    set inversions 0
    while {1} {
        if {$net eq "NULL"} { error "[$inst getName]/SCE is open" }
        dict set scan_en_nets $net 1
        if {$net eq [$scan_en_root getNet]} break
        set source NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source $iterm }
        }
        if {$source eq "NULL"} { error "scan_en net [$net getName] has no driver" }
        set cell [$source getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^sg13g2_(inv|buf)_} $master]} { error "[$inst getName]/SCE comes from $master [$cell getName], not from scan_en" }
        if {[string match *inv* $master]} { incr inversions }
        set net [[$cell findITerm A] getNet]
    }
    if {$inversions % 2} { error "[$inst getName]/SCE takes scan_en inverted" }
}
foreach net [dict keys $scan_en_nets] {
    set loads [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
    if {$loads > 8} { error "scan_en net [$net getName] drives $loads pins" }
}
puts "scan_en: $scan_en_pins enable pins on a buffer tree of [dict size $scan_en_nets] nets"
