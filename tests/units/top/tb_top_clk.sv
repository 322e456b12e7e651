module tb_top_clk;

  localparam int DSP_HALF_PS = 625;
  localparam int RELEASE_CYCLES = 16;
  localparam int CLEAR_CYCLES = 8;
  // div_clr pulse to the first divided edges: tree, port register, counter clear, two and four counts
  localparam int HALF_AFTER_CLEAR = 4;
  localparam int QTR_AFTER_CLEAR = 6;
  // div_align register, edge detection, source register, then the same path as div_clr
  localparam int ALIGN_TO_CLEAR = 1;

  logic clk_dsp = 1'b0;
  logic rst_n = 1'b0;
  logic div_align = 1'b0;
  logic scan_mode = 1'b0;
  logic clk_half;
  logic clk_qtr;
  logic half_last;
  logic qtr_last;
  logic rst_top_n;
  logic [7:0] part_rst_n;
  logic [7:0] part_div_clr;

  always #(DSP_HALF_PS) clk_dsp = ~clk_dsp;

  top_clk u_clk (
    .clk_dsp      (clk_dsp),
    .rst_n        (rst_n),
    .div_align    (div_align),
    .scan_mode    (scan_mode),
    .clk_half     (clk_half),
    .clk_qtr      (clk_qtr),
    .half_last    (half_last),
    .qtr_last     (qtr_last),
    .rst_top_n    (rst_top_n),
    .rst_early_n  (),
    .part_rst_n   (part_rst_n),
    .part_div_clr (part_div_clr)
  );

  // the partitions' dividers as the interface states them: div_clr registered once, then the counter
  logic [7:0] part_clr;
  logic [7:0] part_count;

  always_ff @(posedge clk_dsp) begin
    for (int i = 0; i < 8; i++) begin
      part_clr[i] <= part_div_clr[i];
      part_count[i] <= part_clr[i] ? 1'b0 : ~part_count[i];
    end
  end

  int failures = 0;
  int checks = 0;
  bit cleared = 1'b0;
  int half_edges_in_reset = 0;
  int qtr_edges_in_reset = 0;
  int last_half = -100;
  int last_qtr = -100;
  int expect_half_at = -1;
  int expect_qtr_at = -1;
  realtime half_rise;
  realtime qtr_rise;

  // index of the latest clk_dsp edge, from the time, so that no block races the count
  function automatic int cycle();
    return int'(($realtime - DSP_HALF_PS) / (2 * DSP_HALF_PS)) + 1;
  endfunction

  task automatic fail(input string what);
    failures++;
    $display("FAIL cycle %0d: %s", cycle(), what);
  endtask

  // every partition counter and the top's one phase after the first clear
  always @(posedge clk_dsp) begin
    if (part_clr[0] === 1'b1) cleared <= 1'b1;
    if (cleared) begin
      checks++;
      for (int i = 0; i < 8; i++) begin
        if (part_count[i] !== u_clk.half_count) fail($sformatf("partition %0d divider out of phase", i));
      end
      if (qtr_last && !half_last) fail("clk_qtr edge without a clk_half edge");
    end
  end

  // divided edges: never closer than the nominal period, high for one clk_dsp high phase
  always @(posedge clk_half) begin
    if (cleared) begin
      if (cycle() - last_half < 2) fail($sformatf("clk_half period of %0d cycles", cycle() - last_half));
      if (expect_half_at >= 0 && cycle() != expect_half_at) fail($sformatf("clk_half edge at %0d, expected %0d", cycle(), expect_half_at));
      if (!part_rst_n[0]) half_edges_in_reset++;
    end
    expect_half_at = -1;
    last_half = cycle();
    half_rise = $realtime;
  end

  always @(negedge clk_half) begin
    if (cleared && ($realtime - half_rise) != DSP_HALF_PS) fail("clk_half high phase shortened");
  end

  always @(posedge clk_qtr) begin
    if (cleared) begin
      if (cycle() - last_qtr < 4) fail($sformatf("clk_qtr period of %0d cycles", cycle() - last_qtr));
      if (expect_qtr_at >= 0 && cycle() != expect_qtr_at) fail($sformatf("clk_qtr edge at %0d, expected %0d", cycle(), expect_qtr_at));
      if (!part_rst_n[0]) qtr_edges_in_reset++;
    end
    expect_qtr_at = -1;
    last_qtr = cycle();
    qtr_rise = $realtime;
  end

  always @(negedge clk_qtr) begin
    if (cleared && ($realtime - qtr_rise) != DSP_HALF_PS) fail("clk_qtr high phase shortened");
  end

  // a reset of a given length, released at a given offset into the clk_dsp period
  task automatic reset_pulse(input int low_cycles, input int offset_ps);
    int released_at;
    int clear_at;
    int rise_at;
    @(posedge clk_dsp);
    #(offset_ps);
    rst_n = 1'b0;
    repeat (2) @(posedge clk_dsp);
    #1;
    if (part_rst_n !== 8'h00 || rst_top_n !== 1'b0) fail("rst_sync_n not low during rst_n");
    repeat (low_cycles) @(posedge clk_dsp);
    #(offset_ps);
    rst_n = 1'b1;

    // the synchronizer releases at the second edge
    repeat (2) @(posedge clk_dsp);
    released_at = cycle();
    clear_at = -1;
    rise_at = -1;
    half_edges_in_reset = 0;
    qtr_edges_in_reset = 0;
    while (rise_at < 0) begin
      @(posedge clk_dsp);
      #1;
      if (clear_at >= 0 && cycle() == clear_at + 2) begin
        expect_half_at = clear_at + HALF_AFTER_CLEAR;
        expect_qtr_at = clear_at + QTR_AFTER_CLEAR;
      end
      if (part_div_clr === 8'hFF && clear_at < 0) begin
        clear_at = cycle();
      end else if (part_div_clr !== 8'h00) begin
        fail("div_clr not a one-cycle pulse to all partitions");
      end
      if (part_rst_n === 8'hFF && rst_top_n) rise_at = cycle();
      else if (part_rst_n !== 8'h00 || rst_top_n !== 1'b0) fail("rst_sync_n copies differ");
    end

    // both counted at the tree's output, one register after the source
    if (clear_at - released_at != CLEAR_CYCLES + 1) fail($sformatf("div_clr %0d cycles after release", clear_at - released_at - 1));
    if (rise_at - released_at != RELEASE_CYCLES + 1) fail($sformatf("rst_sync_n low %0d cycles after release", rise_at - released_at - 1));
    if (half_edges_in_reset < 2) fail($sformatf("only %0d clk_half edges while reset held", half_edges_in_reset));
    if (qtr_edges_in_reset < 1) fail($sformatf("only %0d clk_qtr edges while reset held", qtr_edges_in_reset));
  endtask

  // a div_align pulse at a given cycle offset, with the phase that follows checked
  task automatic align_pulse(input int offset_cycles, input int length);
    int sampled_at;
    repeat (offset_cycles) @(posedge clk_dsp);
    #100;
    div_align = 1'b1;
    @(posedge clk_dsp);
    sampled_at = cycle();
    fork
      begin
        repeat (length - 1) @(posedge clk_dsp);
        #100;
        div_align = 1'b0;
      end
    join_none
    while (cycle() < sampled_at + ALIGN_TO_CLEAR + 3) @(posedge clk_dsp);
    #1;
    expect_half_at = sampled_at + ALIGN_TO_CLEAR + 1 + HALF_AFTER_CLEAR;
    expect_qtr_at = sampled_at + ALIGN_TO_CLEAR + 1 + QTR_AFTER_CLEAR;
    repeat (12 + length) @(posedge clk_dsp);
    if (expect_half_at >= 0 || expect_qtr_at >= 0) fail("divided edge after div_align missing");
  endtask

  initial begin
    repeat (5) @(posedge clk_dsp);
    #300;
    rst_n = 1'b1;
    repeat (40) @(posedge clk_dsp);
    if (!cleared) fail("no divider clear after the first reset");

    // realignment from every counter state, as pulses and as a held level
    for (int offset = 0; offset < 8; offset++) begin
      align_pulse(offset + 3, 1);
    end
    align_pulse(5, 9);
    for (int offset = 0; offset < 4; offset++) begin
      align_pulse(offset + 2, 2);
    end

    // resets of several lengths and release offsets, the dividers running throughout
    reset_pulse(1, 100);
    reset_pulse(5, 700);
    reset_pulse(30, 1200);
    for (int offset = 0; offset < 4; offset++) begin
      repeat (offset) @(posedge clk_dsp);
      reset_pulse(3 + offset, 50 + 300 * offset);
    end

    // div_align inside a reset
    @(posedge clk_dsp);
    rst_n = 1'b0;
    repeat (4) @(posedge clk_dsp);
    align_pulse(1, 1);
    #100;
    rst_n = 1'b1;
    repeat (40) @(posedge clk_dsp);

    $display("tb_top_clk: %0d cycles checked", checks);
    if (failures == 0) $display("PASS tb_top_clk");
    else $error("tb_top_clk: %0d failures", failures);
    $finish;
  end

endmodule
