// Table copy shared by two lanes. It holds the current and next code set:
// two table macros, of which the current one is read every cycle (first
// lane on even cycles, second lane on odd ones), and the limit and base
// registers of both alphabets. The builder writes only the next set, and a
// swap exchanges the register banks and flips which macro is current.
module table_copy (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         phase,
    input  wire [7:0]   first_address,
    input  wire [7:0]   second_address,
    input  wire         table_write,
    input  wire         register_write,
    input  wire         swap,
    input  wire [7:0]   command_address,
    input  wire [63:0]  command_data,
    output wire [63:0]  read_data,
    output wire [239:0] literal_limit,
    output wire [149:0] literal_base,
    output wire [239:0] distance_limit,
    output wire [149:0] distance_base
);

    reg          current_macro;
    wire [7:0]   lane_address;
    wire [63:0]  macro_data [0:1];

    always @(posedge clk) begin
        if (!rst_n)
            current_macro <= 1'b0;
        else if (swap)
            current_macro <= ~current_macro;
    end

    assign lane_address = phase ? second_address : first_address;

    // table macros
    genvar m;
    generate
        for (m = 0; m < 2; m = m + 1) begin : g_macro
            wire is_current;

            assign is_current = (current_macro == m);

            dcmp_sram_256x64 u_sram (
                .clk          (clk),
                .chip_enable  (is_current | table_write),
                .write_enable (~is_current & table_write),
                .address      (is_current ? lane_address : command_address),
                .write_data   (command_data),
                .read_data    (macro_data[m])
            );
        end
    endgenerate

    // No lookup runs in the cycle after a swap, so the select can follow
    // current_macro directly.
    assign read_data = current_macro ? macro_data[1] : macro_data[0];

    // limit and base registers
    wire current_clk;

    dcmp_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (swap),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    genvar e;
    generate
        for (e = 0; e < 30; e = e + 1) begin : g_entry
            localparam ALPHABET = e / 15;
            localparam LENGTH = e % 15 + 1;

            reg  [25:0] current_entry;
            reg  [25:0] next_entry;
            wire        write_here;
            wire        next_clk;

            assign write_here = register_write
                                && command_address[4:0] == 16 * ALPHABET + LENGTH;

            dcmp_clock_gate u_next_gate (
                .clk         (clk),
                .enable      (write_here | swap),
                .test_enable (scan_en),
                .gated_clk   (next_clk)
            );

            always @(posedge next_clk)
                next_entry <= swap ? current_entry : command_data[25:0];

            always @(posedge current_clk)
                current_entry <= next_entry;

            if (ALPHABET == 0) begin : g_literal
                assign literal_limit[16*(LENGTH-1) +: 16] = current_entry[15:0];
                assign literal_base[10*(LENGTH-1) +: 10] = current_entry[25:16];
            end else begin : g_distance
                assign distance_limit[16*(LENGTH-1) +: 16] = current_entry[15:0];
                assign distance_base[10*(LENGTH-1) +: 10] = current_entry[25:16];
            end
        end
    endgenerate

endmodule
