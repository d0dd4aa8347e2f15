`verilator_config
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -rule SYNCASYNCNET -file "*/rtl/gldpc_*.sv"
lint_off -rule PROCASSINIT -file "*/rtl/gldpc_*.sv"
lint_off -rule UNUSEDSIGNAL -file "*/tests/bist/*"
lint_off -rule DECLFILENAME -file "*/tests/bist/faulty_sram_*"
