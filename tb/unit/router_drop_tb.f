rtl/dcmp_clock_gate.v
rtl/dcmp_fifo.v
rtl/refill_router.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/unit/router_drop_tb.sv
