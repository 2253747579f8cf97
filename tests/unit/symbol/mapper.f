-f tests/unit/symbol/units.f
tests/unit/symbol/tb_mapper.sv
