# Hold of port B's BIST enable register at its loads in shift, from a sign-off run's layout and parasitics
# usage: SO=build/signoff/tcm_chip_acs8 CORNER=fast_1p32V_m40C ROOT=. openroad -no_init -exit scripts/bist_enable_hold.tcl
# The dual-port SRAM's Liberty has no timing check on B_BIST_EN itself.

# the sign-off run's libraries, layout and parasitics
set so $::env(SO)
set corner $::env(CORNER)
set here $so/timing/shift/$corner
set text [read [open $here/sta.tcl]]
regexp {set ::so::libs (\[list [^\n]*\])} $text -> libs
set libs [subst [string range $libs 1 end-1]]; set libs [lrange $libs 1 end]
foreach lib $libs { read_liberty $lib }
read_db $so/layout/final.odb
set spef $so/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE shift
set ::env(SIGNOFF_MODE) shift
set ::SIGNOFF_CORNER $corner
cd $::env(ROOT)
read_sdc constraints/tcm_chip.sdc
read_sdc constraints/tcm_chip_acs8.sdc
set reg [get_cells {u_core.u_reorder.u_ram.b_macro_bist_en*}]
puts "register [get_full_name $reg]"
report_checks -path_delay min -from $reg -group_path_count 4 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -from $reg -digits 3
report_checks -path_delay max -from $reg -format end -digits 3
