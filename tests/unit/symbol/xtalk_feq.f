-f tests/unit/symbol/units.f
tests/unit/symbol/tb_xtalk_feq.sv
