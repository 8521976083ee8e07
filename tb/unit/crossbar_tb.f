rtl/dcmp_clock_gate.v
tb/models/ICGx1_ASAP7_75t_R.v
rtl/crossbar_network.v
rtl/history_crossbar.v
tb/unit/crossbar_tb.sv
