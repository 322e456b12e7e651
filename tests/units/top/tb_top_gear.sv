module tb_top_gear;

  localparam int DSP_HALF_PS = 625;
  localparam int CYCLES = 20000;

  logic clk_dsp = 1'b0;
  logic rst_n = 1'b0;
  logic clk_half;
  logic clk_qtr;
  logic half_last;
  logic qtr_last;
  logic rst_top_n;
  logic rst_early_n;
  logic [7:0] part_rst_n;
  logic [7:0] part_div_clr;

  logic [7:0] lane_enable = '0;
  logic [7:0][6:0] part_dec_data = '0;
  logic [7:0] part_dec_valid = '0;
  logic [223:0] dec_data;
  logic [7:0] dec_valid;
  logic dec_phase;

  always #(DSP_HALF_PS) clk_dsp = ~clk_dsp;

  top_clk u_clk (
    .clk_dsp      (clk_dsp),
    .rst_n        (rst_n),
    .div_align    (1'b0),
    .scan_mode    (1'b0),
    .clk_half     (clk_half),
    .clk_qtr      (clk_qtr),
    .half_last    (half_last),
    .qtr_last     (qtr_last),
    .rst_top_n    (rst_top_n),
    .rst_early_n  (rst_early_n),
    .part_rst_n   (part_rst_n),
    .part_div_clr (part_div_clr)
  );

  top_gear u_gear (
    .clk_dsp        (clk_dsp),
    .clk_qtr        (clk_qtr),
    .rst_n          (rst_top_n),
    .rst_early_n    (rst_early_n),
    .qtr_last       (qtr_last),
    .lane_enable    (lane_enable),
    .part_dec_data  (part_dec_data),
    .part_dec_valid (part_dec_valid),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_phase      (dec_phase)
  );

  int failures = 0;
  bit started = 1'b0;
  int words = 0;
  int decisions = 0;
  int gap_percent = 0;

  task automatic fail(input string what);
    failures++;
    if (failures < 20) $display("FAIL at %0t: %s", $realtime, what);
  endtask

  // decisions sent per lane, and those of an unfinished word that a disable drops
  logic [6:0] sent [8][$];
  logic [6:0] counter [8];

  // partitions: one decision per clk_dsp cycle at most, with gaps
  task automatic drive(input int cycles);
    repeat (cycles) begin
      @(posedge clk_dsp);
      #100;
      for (int i = 0; i < 8; i++) begin
        part_dec_valid[i] = lane_enable[i] && $urandom_range(99) >= gap_percent;
        part_dec_data[i] = part_dec_valid[i] ? counter[i] : 7'($urandom);
        if (part_dec_valid[i]) begin
          sent[i].push_back(counter[i]);
          counter[i] = counter[i] + 7'd1;
          decisions++;
        end
      end
    end
    @(posedge clk_dsp);
    #100 part_dec_valid = '0;
  endtask

  // the gearbox output: each word is the next four decisions of its lane, oldest low
  always @(posedge clk_qtr) begin
    #10;
    for (int i = 0; i < 8; i++) begin
      if (started && dec_valid[i]) begin
        words++;
        for (int k = 0; k < 4; k++) begin
          if (sent[i].size() == 0) fail($sformatf("lane %0d decision repeated or invented", i));
          else if (dec_data[28*i + 7*k +: 7] !== sent[i].pop_front()) fail($sformatf("lane %0d decision %0d lost or out of order", i, k));
        end
      end
    end
  end

  // dec_phase toggles at every clk_qtr edge; reset clears it and dec_valid at the first edge
  int qtr_edges_in_reset = 0;
  always @(posedge clk_qtr) begin
    logic reset_seen;
    logic phase_before;
    reset_seen = !rst_top_n;
    phase_before = dec_phase;
    #10;
    if (started && reset_seen) begin
      qtr_edges_in_reset++;
      if (dec_valid !== 8'h00) fail("dec_valid high in reset");
      if (dec_phase !== 1'b0) fail("dec_phase not 0 in reset");
    end else if (started && dec_phase === phase_before) begin
      fail("dec_phase did not toggle");
    end
  end

  // a reset drops every decision the gearbox holds and those it is given meanwhile
  always @(posedge clk_dsp) begin
    if (started && !rst_top_n) begin
      for (int i = 0; i < 8; i++) sent[i].delete();
    end
  end

  // a disable drops the unfinished word of its lane
  task automatic disable_lanes(input logic [7:0] lanes);
    @(posedge clk_dsp);
    #100;
    part_dec_valid = '0;
    lane_enable = lane_enable & ~lanes;
    repeat (12) @(posedge clk_dsp);
    for (int i = 0; i < 8; i++) begin
      if (lanes[i]) sent[i].delete();
    end
  endtask

  initial begin
    $assertoff;
    for (int i = 0; i < 8; i++) counter[i] = 7'(16 * i);
    repeat (4) @(posedge clk_dsp);
    #100 rst_n = 1'b1;
    wait (rst_top_n === 1'b1);
    $asserton;
    started = 1'b1;
    #100 lane_enable = 8'hFF;

    // full rate, then gaps of every length
    drive(2000);
    gap_percent = 50;
    drive(4000);
    gap_percent = 90;
    drive(4000);

    // a lane disabled in mid-word restarts with a fresh word
    gap_percent = 10;
    drive(1001);
    disable_lanes(8'b0101_0101);
    drive(500);
    #100 lane_enable = 8'hFF;
    drive(2003);

    // a reset in mid-traffic: dec_valid and dec_phase clear, no word after it carries an old decision
    fork
      drive(3000);
      begin
        repeat (1000) @(posedge clk_dsp);
        #300 rst_n = 1'b0;
        repeat (20) @(posedge clk_dsp);
        #300 rst_n = 1'b1;
      end
    join
    gap_percent = 0;
    wait (rst_top_n === 1'b1);
    drive(2000);

    repeat (40) @(posedge clk_dsp);
    for (int i = 0; i < 8; i++) begin
      if (sent[i].size() > 3) fail($sformatf("lane %0d kept %0d decisions", i, sent[i].size()));
    end
    if (qtr_edges_in_reset < 5) fail("reset not seen at clk_qtr");
    $display("tb_top_gear: %0d decisions, %0d words", decisions, words);
    if (failures == 0 && words > 10000) $display("PASS tb_top_gear");
    else $error("tb_top_gear: %0d failures", failures);
    $finish;
  end

endmodule
