rtl/dcmp_clock_gate.v
rtl/dcmp_sram_256x64.v
rtl/table_copy.v
tb/models/fakeram_256x64.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/unit/table_copy_tb.sv
