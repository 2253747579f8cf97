-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_bypass.sv
rtl/clock_reset.sv
rtl/revision_code.sv
rtl/ring_port.sv
rtl/regs.sv
tests/unit/infra/ring_tb.sv
