rtl/dcmp_clock_gate.v
rtl/dcmp_fifo.v
rtl/refill_router.v
rtl/prefix_sum.v
rtl/tile_control.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/unit/router_tb.sv
