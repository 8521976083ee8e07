rtl/dcmp_clock_gate.v
rtl/dcmp_fifo.v
rtl/copy_engine.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/unit/copy_engine_tb.sv
