module top_clk (
  input  logic       clk_dsp,
  input  logic       rst_n,
  input  logic       div_align,
  input  logic       scan_mode,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic       half_last,
  output logic       qtr_last,
  output logic       rst_top_n,
  output logic       rst_early_n,
  output logic [7:0] part_rst_n,
  output logic [7:0] part_div_clr
);

  localparam int RELEASE_CYCLES = 16;
  localparam int CLEAR_CYCLE = 8;

  logic       released_n;
  logic       align_sample;
  logic       align_previous;
  logic       align_edge;
  logic [3:0] release_count;
  logic       rst_source_n;
  logic       div_clr_source;
  logic       half_clr_tree;
  logic       qtr_clr_tree;
  logic       half_clr;
  logic       qtr_clr;
  logic       half_count;
  logic [1:0] qtr_count;

  // reset release
  tceq_rst_sync u_rst_sync (
    .clk       (clk_dsp),
    .rst_in_n  (rst_n),
    .rst_out_n (released_n)
  );

  assign rst_early_n = released_n;

  // alignment pulse, one clear per rising edge of div_align
  always_ff @(posedge clk_dsp) begin
    align_sample <= div_align;
    align_previous <= align_sample;
  end

  assign align_edge = align_sample & ~align_previous;

  // reset sequence: clear at 8, release at 16 cycles after the synchronized release
  always_ff @(posedge clk_dsp) begin
    if (!released_n) begin
      release_count <= '0;
      rst_source_n <= 1'b0;
      div_clr_source <= align_edge;
    end else begin
      if (!rst_source_n) release_count <= release_count + 4'd1;
      rst_source_n <= rst_source_n | (release_count == 4'(RELEASE_CYCLES - 1));
      div_clr_source <= align_edge | (~rst_source_n & (release_count == 4'(CLEAR_CYCLE - 1)));
    end
  end

  // distribution: one register per destination, the same depth for all ten counters
  always_ff @(posedge clk_dsp) begin
    part_div_clr <= {8{div_clr_source}};
    half_clr_tree <= div_clr_source;
    qtr_clr_tree <= div_clr_source;
    part_rst_n <= {8{rst_source_n}};
    rst_top_n <= rst_source_n;
  end

  // the partitions register div_clr once more at their port
  always_ff @(posedge clk_dsp) begin
    half_clr <= half_clr_tree;
    qtr_clr <= qtr_clr_tree;
  end

  // divider counters, never reset so that the divided clocks run during reset
  always_ff @(posedge clk_dsp) begin
    if (half_clr) half_count <= 1'b0;
    else half_count <= ~half_count;
    if (qtr_clr) qtr_count <= 2'd0;
    else qtr_count <= qtr_count + 2'd1;
  end

  assign half_last = half_count;
  assign qtr_last = (qtr_count == 2'd3);

  tceq_icg u_half_gate (
    .clk         (clk_dsp),
    .enable      (half_last),
    .test_enable (scan_mode),
    .gated_clk   (clk_half)
  );

  tceq_icg u_qtr_gate (
    .clk         (clk_dsp),
    .enable      (qtr_last),
    .test_enable (scan_mode),
    .gated_clk   (clk_qtr)
  );

  // every clk_qtr edge is a clk_half edge
  assert property (@(posedge clk_dsp) disable iff (!released_n || !rst_source_n) qtr_last |-> half_last);

  // a clear never shortens a period
  assert property (@(posedge clk_dsp) disable iff (!released_n || !rst_source_n) half_last |-> !$past(half_last));
  assert property (@(posedge clk_dsp) disable iff (!released_n || !rst_source_n)
                   qtr_last |-> !$past(qtr_last) && !$past(qtr_last, 2) && !$past(qtr_last, 3));

endmodule
