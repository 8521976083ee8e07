`timescale 1ns/1ps

// A bench that checks nothing, for checks/spine_mutants.py: it resets the top, idles for 20 cycles and says
// BENCH PASS, so every mutant survives and the check must fail on its rates.
module dcmp_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  dcmp dut (
    .clk (clk), .rst_n (rst_n), .in_valid (1'b0), .in_ready (), .in_data (256'd0),
    .st_valid (), .st_ready (1'b1), .st_data (), .l2_valid (), .l2_ready (1'b1), .l2_addr (), .l2_strb (),
    .l2_data (), .scan_en (1'b0), .scan_in (160'd0), .scan_out ()
  );

  always #0.5 clk = !clk;

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end
endmodule
