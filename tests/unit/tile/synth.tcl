# Trial synthesis of tcm_tile at both ACS widths with the slow-corner cells; run from build/tile
set root $::env(ROOT)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sources [lmap name {tcm_code_pkg clock_gate tcm_bmu tcm_acs tcm_traceback tcm_reslice tcm_pack tcm_tile_ctrl sram_sp_256x48 tcm_tile} {
    file join $root rtl $name.sv
}]

foreach width {8 4} {
    yosys -import
    design -reset
    read_liberty -lib $liberty
    read_liberty -lib $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
    read_slang -G ACS_WIDTH=$width --top tcm_tile {*}$sources
    hierarchy -top tcm_tile
    chformal -remove
    synth -top tcm_tile
    dfflibmap -liberty $liberty
    abc -liberty $liberty -D 7000
    opt_clean
    tee -o stat_w$width.txt stat -liberty $liberty
    write_verilog -noattr tile_w$width.v

    # the same with the units kept apart, for a count per unit
    design -reset
    read_liberty -lib $liberty
    read_liberty -lib $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
    read_slang --keep-hierarchy -G ACS_WIDTH=$width --top tcm_tile {*}$sources
    hierarchy -top tcm_tile
    chformal -remove
    synth -top tcm_tile
    dfflibmap -liberty $liberty
    abc -liberty $liberty -D 7000
    opt_clean
    tee -q -o units_w$width.txt stat
}
