`verilator_config
// the PDK's cell and memory models are not ours to clean
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule SPECIFYIGN -file "*/sg13g2_stdcell/verilog/*"
