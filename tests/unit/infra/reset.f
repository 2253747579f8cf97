rtl/sync_2ff.sv
rtl/clock_reset.sv
tests/unit/infra/reset_tb.sv
