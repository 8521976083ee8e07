rtl/dcmp_clock_gate.v
rtl/dcmp_fifo.v
rtl/l2_skid.v
rtl/output_packer.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/unit/packer_tb.sv
