// History crossbar between the eight lane groups: writes, forward records and
// read requests go to the owner of their tile word (word mod 8), replies to the
// group in their dest field. The four networks are independent and identical
// apart from their payloads.
module history_crossbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [7:0]   hw_out_valid,
    input  wire [95:0]  hw_out_word,
    input  wire [63:0]  hw_out_mask,
    input  wire [511:0] hw_out_data,
    input  wire [7:0]   hw_out_parity,
    output wire [7:0]   hw_out_credit,
    output wire [7:0]   hw_in_valid,
    output wire [95:0]  hw_in_word,
    output wire [63:0]  hw_in_mask,
    output wire [511:0] hw_in_data,
    output wire [7:0]   hw_in_parity,

    input  wire [7:0]   hw_rec_out_valid,
    input  wire [95:0]  hw_rec_out_word,
    input  wire [63:0]  hw_rec_out_mask,
    input  wire [119:0] hw_rec_out_distance,
    input  wire [7:0]   hw_rec_out_parity,
    output wire [7:0]   hw_rec_out_credit,
    output wire [7:0]   hw_rec_in_valid,
    output wire [95:0]  hw_rec_in_word,
    output wire [63:0]  hw_rec_in_mask,
    output wire [119:0] hw_rec_in_distance,
    output wire [7:0]   hw_rec_in_parity,

    input  wire [7:0]   hr_req_out_valid,
    input  wire [95:0]  hr_req_out_word,
    input  wire [63:0]  hr_req_out_mask,
    input  wire [39:0]  hr_req_out_tag,
    input  wire [7:0]   hr_req_out_piece,
    input  wire [7:0]   hr_req_out_parity,
    output wire [7:0]   hr_req_out_credit,
    output wire [7:0]   hr_req_in_valid,
    output wire [95:0]  hr_req_in_word,
    output wire [63:0]  hr_req_in_mask,
    output wire [23:0]  hr_req_in_source,
    output wire [39:0]  hr_req_in_tag,
    output wire [7:0]   hr_req_in_piece,
    output wire [7:0]   hr_req_in_parity,

    input  wire [7:0]   hr_rep_out_valid,
    input  wire [23:0]  hr_rep_out_dest,
    input  wire [39:0]  hr_rep_out_tag,
    input  wire [7:0]   hr_rep_out_void,
    input  wire [7:0]   hr_rep_out_parity,
    input  wire [511:0] hr_rep_out_data,
    input  wire [7:0]   hr_rep_out_piece,
    input  wire [7:0]   hr_rep_out_redirect,
    input  wire [119:0] hr_rep_out_distance,
    input  wire [63:0]  hr_rep_out_moved,
    output wire [7:0]   hr_rep_out_credit,
    output wire [7:0]   hr_rep_in_valid,
    output wire [39:0]  hr_rep_in_tag,
    output wire [7:0]   hr_rep_in_void,
    output wire [7:0]   hr_rep_in_parity,
    output wire [511:0] hr_rep_in_data,
    output wire [7:0]   hr_rep_in_piece,
    output wire [7:0]   hr_rep_in_redirect,
    output wire [119:0] hr_rep_in_distance,
    output wire [63:0]  hr_rep_in_moved
);

    localparam WRITE_BITS = 12 + 8 + 64 + 1;
    localparam RECORD_BITS = 12 + 8 + 15 + 1;
    localparam REQUEST_BITS = 12 + 8 + 5 + 1 + 1;
    localparam REPLY_BITS = 5 + 1 + 1 + 64 + 1 + 1 + 15 + 8;

    wire [8*WRITE_BITS-1:0]   write_in;
    wire [8*WRITE_BITS-1:0]   write_out;
    wire [23:0]               write_dest;
    wire [8*RECORD_BITS-1:0]  record_in;
    wire [8*RECORD_BITS-1:0]  record_out;
    wire [23:0]               record_dest;
    wire [8*REQUEST_BITS-1:0] request_in;
    wire [8*REQUEST_BITS-1:0] request_out;
    wire [23:0]               request_dest;
    wire [8*REPLY_BITS-1:0]   reply_in;
    wire [8*REPLY_BITS-1:0]   reply_out;
    wire [23:0]               write_source_unused;
    wire [23:0]               record_source_unused;
    wire [23:0]               reply_source_unused;

    // pack and unpack per group
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_group
            assign write_in[WRITE_BITS*g +: WRITE_BITS] = {hw_out_parity[g], hw_out_data[64*g +: 64],
                                                           hw_out_mask[8*g +: 8], hw_out_word[12*g +: 12]};
            assign write_dest[3*g +: 3] = hw_out_word[12*g +: 3];
            assign {hw_in_parity[g], hw_in_data[64*g +: 64], hw_in_mask[8*g +: 8],
                    hw_in_word[12*g +: 12]} = write_out[WRITE_BITS*g +: WRITE_BITS];

            assign record_in[RECORD_BITS*g +: RECORD_BITS] = {hw_rec_out_parity[g], hw_rec_out_distance[15*g +: 15],
                                                              hw_rec_out_mask[8*g +: 8], hw_rec_out_word[12*g +: 12]};
            assign record_dest[3*g +: 3] = hw_rec_out_word[12*g +: 3];
            assign {hw_rec_in_parity[g], hw_rec_in_distance[15*g +: 15], hw_rec_in_mask[8*g +: 8],
                    hw_rec_in_word[12*g +: 12]} = record_out[RECORD_BITS*g +: RECORD_BITS];

            assign request_in[REQUEST_BITS*g +: REQUEST_BITS] = {hr_req_out_piece[g], hr_req_out_parity[g],
                                                                 hr_req_out_tag[5*g +: 5], hr_req_out_mask[8*g +: 8],
                                                                 hr_req_out_word[12*g +: 12]};
            assign request_dest[3*g +: 3] = hr_req_out_word[12*g +: 3];
            assign {hr_req_in_piece[g], hr_req_in_parity[g], hr_req_in_tag[5*g +: 5], hr_req_in_mask[8*g +: 8],
                    hr_req_in_word[12*g +: 12]} = request_out[REQUEST_BITS*g +: REQUEST_BITS];

            assign reply_in[REPLY_BITS*g +: REPLY_BITS] = {hr_rep_out_moved[8*g +: 8], hr_rep_out_distance[15*g +: 15],
                                                           hr_rep_out_redirect[g], hr_rep_out_piece[g],
                                                           hr_rep_out_data[64*g +: 64], hr_rep_out_parity[g],
                                                           hr_rep_out_void[g], hr_rep_out_tag[5*g +: 5]};
            assign {hr_rep_in_moved[8*g +: 8], hr_rep_in_distance[15*g +: 15], hr_rep_in_redirect[g], hr_rep_in_piece[g],
                    hr_rep_in_data[64*g +: 64], hr_rep_in_parity[g], hr_rep_in_void[g],
                    hr_rep_in_tag[5*g +: 5]} = reply_out[REPLY_BITS*g +: REPLY_BITS];
        end
    endgenerate

    crossbar_network #(
        .WIDTH (WRITE_BITS),
        .DEPTH (4)
    ) u_write (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (hw_out_valid),
        .in_dest     (write_dest),
        .in_payload  (write_in),
        .in_credit   (hw_out_credit),
        .out_valid   (hw_in_valid),
        .out_source  (write_source_unused),
        .out_payload (write_out)
    );

    crossbar_network #(
        .WIDTH (RECORD_BITS),
        .DEPTH (4)
    ) u_record (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (hw_rec_out_valid),
        .in_dest     (record_dest),
        .in_payload  (record_in),
        .in_credit   (hw_rec_out_credit),
        .out_valid   (hw_rec_in_valid),
        .out_source  (record_source_unused),
        .out_payload (record_out)
    );

    crossbar_network #(
        .WIDTH (REQUEST_BITS),
        .DEPTH (4)
    ) u_request (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (hr_req_out_valid),
        .in_dest     (request_dest),
        .in_payload  (request_in),
        .in_credit   (hr_req_out_credit),
        .out_valid   (hr_req_in_valid),
        .out_source  (hr_req_in_source),
        .out_payload (request_out)
    );

    crossbar_network #(
        .WIDTH (REPLY_BITS),
        .DEPTH (4)
    ) u_reply (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (hr_rep_out_valid),
        .in_dest     (hr_rep_out_dest),
        .in_payload  (reply_in),
        .in_credit   (hr_rep_out_credit),
        .out_valid   (hr_rep_in_valid),
        .out_source  (reply_source_unused),
        .out_payload (reply_out)
    );

endmodule
