rtl/dcmp_clock_gate.v
rtl/dcmp_sram_256x64.v
rtl/dcmp_fifo.v
rtl/table_copy.v
rtl/lane_decoder.v
rtl/copy_engine.v
rtl/history_unit.v
rtl/lane_group.v
tb/models/fakeram_256x64.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/unit/group_history_tb.sv
