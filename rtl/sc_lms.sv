module sc_lms
  import tceq_pkg::*;
(
  input  logic                        clk_dsp,
  input  logic                        clk_half,
  input  logic                        half_rst_n,
  input  logic                        half_phase,
  input  logic                        half_enable,
  input  logic                        enable,
  input  logic                        gate_enable,
  input  logic                        scan_en,
  input  logic                        err_valid,
  input  logic [4*ERR_BITS-1:0]       err_data,
  input  logic                        err_half,
  input  logic [HIST_BITS-1:0]        hist_data,
  input  logic                        hist_valid,
  output logic                        hist_pop,
  input  logic                        freeze,
  input  logic [2:0]                  step,
  input  logic                        restore_notice,
  input  logic                        restore_hold,
  input  logic [TAPS*BEAT_BITS-1:0]   restore_taps,
  output logic                        write_valid,
  output logic                        write_half,
  output logic [TAPS*BEAT_BITS/2-1:0] write_taps
);

  localparam int FILTERS = 4;
  localparam int POINT_BITS = 2 * SAMPLE_BITS;
  localparam int COMPLEX_TAP_BITS = 2 * TAP_BITS;
  localparam int CORR_BITS = 9;
  localparam int UNITY = 32;

  logic control_clk;

  logic err_early;
  logic take;

  logic [2*ERR_BITS-1:0] capture_error;
  logic                  capture_half;

  logic                        corr_valid;
  logic                        corr_half;
  logic signed [CORR_BITS-1:0] corr_re [2][TAPS];
  logic signed [CORR_BITS-1:0] corr_im [2][TAPS];

  logic                 frozen;
  logic [2:0]           shift;
  logic                 update;
  logic [ACC_BITS-1:0]  acc_re [FILTERS][TAPS];
  logic [ACC_BITS-1:0]  acc_im [FILTERS][TAPS];
  logic [ACC_BITS-1:0]  next_re [2][TAPS];
  logic [ACC_BITS-1:0]  next_im [2][TAPS];

  // acc - (corr << step), saturating
  function automatic logic [ACC_BITS-1:0] updated(
    input logic [ACC_BITS-1:0]  acc,
    input logic [CORR_BITS-1:0] corr,
    input logic [2:0]           amount
  );
    logic signed [ACC_BITS:0] difference;
    difference = (ACC_BITS + 1)'(signed'(acc)) - ((ACC_BITS + 1)'(signed'(corr)) <<< amount);
    if (difference[ACC_BITS] != difference[ACC_BITS-1]) begin
      return difference[ACC_BITS] ? {1'b1, {(ACC_BITS - 1){1'b0}}} : {1'b0, {(ACC_BITS - 1){1'b1}}};
    end
    return difference[ACC_BITS-1:0];
  endfunction

  // sat7((acc + 2^12) >>> 13)
  function automatic logic [TAP_BITS-1:0] rounded(input logic [ACC_BITS-1:0] acc);
    logic [TAP_BITS-1:0] high;
    high = acc[ACC_BITS-1:ACC_SHIFT];
    if (high == {1'b0, {(TAP_BITS - 1){1'b1}}} && acc[ACC_SHIFT-1]) begin
      return high;
    end
    return high + TAP_BITS'(acc[ACC_SHIFT-1]);
  endfunction

  tceq_icg u_control_gate (
    .clk         (clk_half),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // error capture: a marked symbol of the first clk_dsp cycle waits here for the clk_half edge.
  // A mark that reaches the error stage after cfg_enable has fallen is dropped, not popped.
  always_ff @(posedge clk_dsp) begin
    if (!half_phase) begin
      err_early <= err_valid && enable;
    end
  end

  assign take = half_enable && (err_early || (err_valid && enable));

  // control
  assign update = corr_valid && half_enable && !frozen && !restore_notice && !restore_hold;

  always_ff @(posedge control_clk) begin
    if (!half_rst_n) begin
      hist_pop <= 1'b0;
      corr_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      hist_pop <= take;
      corr_valid <= hist_pop && hist_valid && half_enable;
      write_valid <= update;
    end
  end

  // settings copied to clk_half, so that the update has a whole clk_half period from them
  always_ff @(posedge control_clk) begin
    frozen <= freeze;
    shift <= step;
  end

  // the error of the symbol's half, captured with the pop
  always_ff @(posedge control_clk) begin
    capture_error <= err_half ? err_data[4*ERR_BITS-1:2*ERR_BITS] : err_data[2*ERR_BITS-1:0];
    capture_half <= err_half;
    corr_half <= capture_half;
    write_half <= corr_half;
  end

  // stage 1: correlation with the popped window
  for (genvar k = 0; k < TAPS; k++) begin : g_corr
    logic                        corr_clk;
    logic signed [CORR_BITS-1:0] error_i;
    logic signed [CORR_BITS-1:0] error_q;

    tceq_icg u_gate (
      .clk         (clk_half),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (corr_clk)
    );

    assign error_i = CORR_BITS'(signed'(capture_error[ERR_BITS-1:0]));
    assign error_q = CORR_BITS'(signed'(capture_error[2*ERR_BITS-1:ERR_BITS]));

    for (genvar q = 0; q < 2; q++) begin : g_input
      localparam int SAMPLE = HIST_BITS / 2 * q + POINT_BITS * k;

      logic signed [CORR_BITS-1:0] sample_i;
      logic signed [CORR_BITS-1:0] sample_q;
      logic signed [CORR_BITS-1:0] product_re;
      logic signed [CORR_BITS-1:0] product_im;

      assign sample_i = CORR_BITS'(signed'(hist_data[SAMPLE +: SAMPLE_BITS]));
      assign sample_q = CORR_BITS'(signed'(hist_data[SAMPLE + SAMPLE_BITS +: SAMPLE_BITS]));

      always_ff @(posedge corr_clk) begin
        product_re <= error_i * sample_i + error_q * sample_q;
        product_im <= error_q * sample_i - error_i * sample_q;
      end

      assign corr_re[q][k] = product_re;
      assign corr_im[q][k] = product_im;
    end
  end

  // stage 2: accumulators of the half
  for (genvar q = 0; q < 2; q++) begin : g_next
    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      logic [ACC_BITS-1:0] current_re;
      logic [ACC_BITS-1:0] current_im;

      assign current_re = corr_half ? acc_re[2 + q][k] : acc_re[q][k];
      assign current_im = corr_half ? acc_im[2 + q][k] : acc_im[q][k];
      assign next_re[q][k] = updated(current_re, corr_re[q][k], shift);
      assign next_im[q][k] = updated(current_im, corr_im[q][k], shift);
    end
  end

  for (genvar f = 0; f < FILTERS; f++) begin : g_acc
    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      localparam int HALF = f / 2;
      localparam int INPUT = f % 2;
      localparam logic [TAP_BITS-1:0] RESET_TAP = ((f == 0 || f == 3) && k == 1) ? TAP_BITS'(UNITY) : '0;
      localparam int RESTORE_RE = BEAT_BITS * k + COMPLEX_TAP_BITS * f;
      localparam int RESTORE_IM = RESTORE_RE + TAP_BITS;

      logic                acc_clk;
      logic [ACC_BITS-1:0] value_re;
      logic [ACC_BITS-1:0] value_im;

      tceq_icg u_gate (
        .clk         (clk_half),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
      );

      // a restore load cancels the update in flight
      always_ff @(posedge acc_clk) begin
        if (!half_rst_n) begin
          value_re <= {RESET_TAP, {ACC_SHIFT{1'b0}}};
          value_im <= '0;
        end else if (restore_notice) begin
          value_re <= {restore_taps[RESTORE_RE +: TAP_BITS], {ACC_SHIFT{1'b0}}};
          value_im <= {restore_taps[RESTORE_IM +: TAP_BITS], {ACC_SHIFT{1'b0}}};
        end else if (update && corr_half == 1'(HALF)) begin
          value_re <= next_re[INPUT][k];
          value_im <= next_im[INPUT][k];
        end
      end

      assign acc_re[f][k] = value_re;
      assign acc_im[f][k] = value_im;
    end
  end

  // rounded taps of the half for the write-back
  for (genvar k = 0; k < TAPS; k++) begin : g_write
    logic                          write_clk;
    logic [2*COMPLEX_TAP_BITS-1:0] value;

    tceq_icg u_gate (
      .clk         (clk_half),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      value <= {rounded(next_im[1][k]), rounded(next_re[1][k]), rounded(next_im[0][k]), rounded(next_re[0][k])};
    end

    assign write_taps[2 * COMPLEX_TAP_BITS * k +: 2 * COMPLEX_TAP_BITS] = value;
  end

  error_early_phase : assert property (@(posedge clk_dsp)
    $changed(err_early) |-> !$past(half_phase));

endmodule
