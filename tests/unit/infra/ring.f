rtl/sync_2ff.sv
rtl/clock_reset.sv
rtl/ring_port.sv
rtl/regs.sv
tests/unit/infra/ring_tb.sv
