// scan shift through every chain of a final netlist: a random stream enters each scan_in with
// scan_mode and scan_en high, one bit a clock, and each scan_out is written after every edge
module scan_flush_tb;
`ifdef LEVEL_TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 4;
`endif
  // twice the longest chain the interface allows, and a margin (interface, scan)
  localparam int CYCLES = 4200;
  localparam int HALF_PERIOD = 5;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int file;

`ifdef LEVEL_TOP
  tceq_top dut (
    .clk_dsp   (clock),
    .hclk      (clock),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  tceq_sc dut (
    .clk_dsp    (clock),
    .rst_sync_n (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  initial begin
    string path;
    if (!$value$plusargs("out=%s", path)) path = "scan_flush.txt";
    file = $fopen(path, "w");
    $fwrite(file, "chains %0d cycles %0d\n", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = $urandom_range(1);
      #HALF_PERIOD clock = 1'b1;
      #HALF_PERIOD clock = 1'b0;
      $fwrite(file, "%b %b\n", scan_in, scan_out);
    end
    $fclose(file);
    $finish;
  end
endmodule
