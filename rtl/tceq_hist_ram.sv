module tceq_hist_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [47:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [47:0] read_data
);

  localparam int USED_BITS = 48;
  localparam int WORD_BITS = 64;

  logic [WORD_BITS-1:0] read_word;

  // the upper 16 bits are never written
  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({{(WORD_BITS - USED_BITS){1'b0}}, write_data}),
    .wmask_in  ({{(WORD_BITS - USED_BITS){1'b0}}, {USED_BITS{1'b1}}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_word)
  );

  assign read_data = read_word[USED_BITS-1:0];

endmodule
