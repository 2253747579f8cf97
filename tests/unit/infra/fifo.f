rtl/sync_2ff.sv
rtl/clock_reset.sv
rtl/async_fifo.sv
rtl/host_port.sv
tests/unit/infra/fifo_tb.sv
