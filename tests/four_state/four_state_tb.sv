// four-state start of the top: every register begins unknown, both resets assert and release, and no
// control output may be unknown at any clk_dsp edge after the release
module four_state_tb;
  // clocks: specification, table of clocks; times in ps
  localparam int DSP_HALF = 625;
  localparam int BUS_HALF = 2000;
  // reset held for this many clk_dsp cycles, then the outputs watched for this many
  localparam int RESET_CYCLES = 32;
  localparam int WATCH_CYCLES = 512;

  logic clk_dsp = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [223:0] dec_data;
  logic [7:0] dec_valid;
  logic dec_phase;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;
  logic [35:0] scan_out;
  int unknown = 0;
  int watched = 0;
  int toggles = 0;
  logic last_phase = 1'bx;

  always #DSP_HALF clk_dsp = ~clk_dsp;
  always #BUS_HALF hclk = ~hclk;

  tceq_top dut (
    .clk_dsp      (clk_dsp),
    .hclk         (hclk),
    .rst_n        (rst_n),
    .hresetn      (hresetn),
    .div_align    (1'b0),
    .rx_data      ('0),
    .rx_valid     (1'b0),
    .rx_frame     (1'b0),
    .dec_data     (dec_data),
    .dec_valid    (dec_valid),
    .dec_phase    (dec_phase),
    .ahb_sel      (1'b0),
    .ahb_addr     ('0),
    .ahb_trans    ('0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_wdata    ('0),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // control outputs: ahb_readyout, ahb_resp, dec_valid, dec_phase, scan_out
  task automatic watch(input string when);
    if ($isunknown({ahb_readyout, ahb_resp, dec_valid, dec_phase, scan_out})) begin
      unknown++;
      if (unknown <= 5) begin
        $display("FOUR STATE UNKNOWN %s at %0t ps: ahb_readyout %b ahb_resp %b dec_valid %b dec_phase %b scan_out %h",
                 when, $time, ahb_readyout, ahb_resp, dec_valid, dec_phase, scan_out);
      end
    end
    watched++;
    if (!$isunknown({last_phase, dec_phase}) && dec_phase != last_phase) toggles++;
    last_phase = dec_phase;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_dsp);
    @(negedge clk_dsp);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (WATCH_CYCLES) begin
      @(negedge clk_dsp);
      watch("after release");
    end
    // dec_phase toggles at every clk_qtr edge (interface, decisions): the clocks and the reset ran
    if (toggles < WATCH_CYCLES / 8) begin
      $display("FOUR STATE FAIL: dec_phase toggled %0d times in %0d clk_dsp cycles", toggles, watched);
    end else if (unknown == 0) begin
      $display("FOUR STATE PASS: control outputs known at %0d clk_dsp edges after the release, dec_phase toggled %0d times", watched, toggles);
    end else begin
      $display("FOUR STATE FAIL: control outputs unknown at %0d of %0d clk_dsp edges after the release", unknown, watched);
    end
    $finish;
  end
endmodule
