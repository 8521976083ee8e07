rtl/dcmp_clock_gate.v
rtl/dcmp_fifo.v
rtl/dcmp_sram_256x64.v
rtl/copy_engine.v
rtl/history_unit.v
tb/models/fakeram_256x64.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/unit/history_tb.sv
