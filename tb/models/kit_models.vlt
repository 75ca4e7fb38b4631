// Lint waivers for the PDK simulation models

`verilator_config

// Leave the kit's own models as the PDK ships them
lint_off -file "*/libs.ref/sg13g2_stdcell/verilog/*"
lint_off -file "*/libs.ref/sg13g2_sram/verilog/*"

// Port A of the two-port macro has no read path in this design
lint_off -rule PINCONNECTEMPTY -file "*fsync_sram_2p.sv" -match "*A_DOUT*"
