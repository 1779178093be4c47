# tcm_chip scan: every flip-flop becomes its scan twin; chains are stitched after placement

source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# twins with the same pins plus SCD and SCE
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# scan enable from its pad
set scan_en_pad [$block findInst u_pad_scan_en]
if {$scan_en_pad eq "NULL"} { error "no pad u_pad_scan_en" }
set scan_en [[$scan_en_pad findITerm p2c] getNet]
if {$scan_en eq "NULL"} { error "u_pad_scan_en drives no net" }

# The new cell takes the old one's name and nets, and SCE goes to the scan
# enable. Until the chains are stitched SCD takes the flop's own output, so
# that no scan input is left open and untimed.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        if {[string match *df* $master] && ![string match sg13g2_sdf* $master]} { lappend left [$inst getName] }
        continue
    }
    set name [$inst getName]
    set twin [$db findMaster [dict get $twins $master]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    set dont_touch [$inst isDoNotTouch]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        set iterm [$scan findITerm $pin]
        if {$iterm eq "NULL"} { error "$name: the twin [$twin getName] has no pin $pin" }
        $iterm connect $net
    }
    [$scan findITerm SCE] connect $scan_en
    set output [[$scan findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan]
        [$scan findITerm Q] connect $output
    }
    [$scan findITerm SCD] connect $output
    if {$dont_touch} { $scan setDoNotTouch 1 }
    if {$group ne "NULL"} { $group addInst $scan }
    incr swapped
}
puts "scan: $swapped flip-flops swapped to their twins"
if {[llength $left]} {
    error "flip-flops with no scan twin: [lrange $left 0 9]"
}

global_connect
check_supplies
save_stage 3_scan
