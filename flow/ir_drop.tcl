# tcm_chip static IR drop of one supply net at a multiple of the virus power

set_thread_count $::env(THREADS)
read_db $::env(IR_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(IR_NET)
set net [$block findNet $net_name]
if {$net eq "NULL"} { error "no supply net $net_name in $::env(IR_DB)" }

# layer resistances of the kit's technology LEF
# The flow's wire settings may have changed them in the database, and the
# drop must rest on the kit's sheet and via resistances.
set handle [open $::env(TECH_LEF)]
set layer ""
set set_layers 0
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        incr set_layers
    }
}
close $handle
puts "ir: resistances of $set_layers layers from the technology LEF"

# supply voltages
# A ground net's currents follow from the power net's voltage, so every
# supply net gets its own.
foreach supply [$block getNets] {
    switch [$supply getSigType] {
        POWER { set_pdnsim_net_voltage -net [$supply getName] -voltage $::env(IR_SUPPLY) }
        GROUND { set_pdnsim_net_voltage -net [$supply getName] -voltage 0 }
    }
}

# instance power, scaled
# Every instance gets a power, pads none: their own current comes from
# IOVDD and is left out, as at sign-off.
set scale $::env(IR_SCALE)
set handle [open $::env(IR_POWER)]
gets $handle header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    error "$::env(IR_POWER): unexpected header '$header'"
}
set watts [dict create]
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        error "$::env(IR_POWER): unreadable line '$line'"
    }
    dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $handle

set total 0.0
set matched 0
set pads 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set power 0.0
    if {[dict exists $watts $name]} {
        incr matched
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            incr pads
        } else {
            set power [expr {$scale * [dict get $watts $name]}]
        }
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
}
set listed [dict size $watts]
puts [format "ir: %d of %d listed instances matched, %d pads left out, %.3f mW at %.2f times the listed power" \
    $matched $listed $pads [expr {1e3 * $total}] $scale]
if {$matched < $listed} {
    error "[expr {$listed - $matched}] instances of $::env(IR_POWER) are not in $::env(IR_DB)"
}

# sources: the net's pins, which stand on the bond pads of its supply pads
set sources 0
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            puts [format "ir: source on %s at %.1f %.1f" [[$box getTechLayer] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
            incr sources
        }
    }
}
if {$sources == 0} { error "net $net_name has no pin to feed it" }

file mkdir $::env(IR_OUT)
analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)/$net_name.voltage.csv \
    -enable_em -em_outfile $::env(IR_OUT)/$net_name.current.csv
