`verilator_config
// the PDK's memory models and the bench's cell models are not linted
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/tests/unit/top/cell_models.sv"
// The datapath reset clears the unit reset stages asynchronously and loads the rate copy
// synchronously, on purpose.
lint_off -rule SYNCASYNCNET -file "*/rtl/tcm_tile.sv" -match "*dp_rst_n*"
