include = ["signoff/tcm_chip_acs8.limits.toml", "signoff/tcm_chip.crossings.toml"]
design = "acs8/design.json"

# Release 2.0, the ACS width 8 derivative: release 1.2.1's chip and
# function at ACS_WIDTH 8, laid out from scratch on its own outline. The
# design description names the patched copy of the RTL and bench (release
# 1.1's rtl/ and tb/ with ECO 1's patches and the derivative's), which make
# acs8-src writes, and release 1.2.1's bench runs, plusargs and time limit.

# the build folder of the layout under judgement: -D build=...
[vars]
build = "build/acs8"

[files]
synth = "$build/synth/tcm_chip.v"
def = "$build/final.def"
gds = "$build/final.gds"

# release 1.1's constraints file for every mode and the derivative's own
# after it; SIGNOFF_MODE selects the mode
[[mode]]
name = "func"
sdc = ["constraints/tcm_chip.sdc", "constraints/tcm_chip_acs8.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tcm_chip.sdc", "constraints/tcm_chip_acs8.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcm_chip.sdc", "constraints/tcm_chip_acs8.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv", "tb/models/sram_port_check.sv", "tb/models/symbol_buffer_check.sv"]

# the pad ring's corner cells and bond pads, which the RTL does not hold
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "flow/views/bondpad_70x70.lib", typical = "flow/views/bondpad_70x70.lib", fast = "flow/views/bondpad_70x70.lib" }
model = ["scripts/xcheck/physical_cells.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "tb/models/sram_port_check.sv"]

# the pads' views beside the cells'
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the port B clock of func: link_clk behind the AND gate of the glitch-free mux
[[timing.clock]]
name = "link_portb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# output pads at the board's load
[[timing.macro_pin]]
name = ["u_pad_link_out_clk/pad", "u_pad_link_out_valid/pad", "u_pad_link_out_data_*/pad", "u_pad_link_in_ready/pad",
        "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "the board's 5 pF at every output, which the port budgets assume, lies above the output pads' Liberty limits (0.66 to 4.2 pF and 1.2 ns) and inside their delay tables, and the slew that it gives is in the timing of each output"

# hand-off views of release 2.0 kept in handoff/acs8/, copied there by make
# acs8-handoff-copy from the derivative's build
[[rebuilt]]
committed = "handoff/acs8/tcm_chip.lef"
built = "$build/handoff/tcm_chip.lef"

[[rebuilt]]
committed = "handoff/acs8/tcm_chip_*.lib"
built = "$build/handoff/tcm_chip_*.lib"

[[rebuilt]]
committed = "handoff/acs8/spares.rst"
built = "$build/spares.rst"
