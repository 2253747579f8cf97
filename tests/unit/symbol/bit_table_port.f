-f tests/unit/symbol/units.f
tests/unit/symbol/tb_bit_table_port.sv
