`verilator_config

// The kit's cell and memory models carry specify blocks, UDPs and style
// warnings that are not ours to fix, so lint is switched off for them only.
lint_off -file "*/libs.ref/sg13g2_stdcell/verilog/*"
lint_off -file "*/libs.ref/sg13g2_sram/verilog/*"
lint_off -file "*/libs.ref/sg13g2_io/verilog/*"

// A file-wide lint_off leaves SPECIFYIGN on, and the cell models that the
// clock gates bring in have a specify block each.
lint_off -rule SPECIFYIGN -file "*/libs.ref/sg13g2_stdcell/verilog/*"

// Pad supply pins are left open in the netlist and joined by the power grid.
lint_off -rule PINMISSING -file "*rtl/sourwood.sv" -match "*missing pin: 'iovdd'"
lint_off -rule PINMISSING -file "*rtl/sourwood.sv" -match "*missing pin: 'iovss'"
lint_off -rule PINMISSING -file "*rtl/sourwood.sv" -match "*missing pin: 'vdd'"
lint_off -rule PINMISSING -file "*rtl/sourwood.sv" -match "*missing pin: 'vss'"

// A bus bit tied to the inout pad pin is taken as driven, not read.
lint_off -rule UNUSEDSIGNAL -file "*rtl/sourwood.sv" -match "*_pad'"
