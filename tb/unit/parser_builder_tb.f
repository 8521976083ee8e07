rtl/dcmp_clock_gate.v
rtl/dcmp_fifo.v
rtl/stream_parser.v
rtl/table_builder.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/unit/parser_builder_tb.sv
