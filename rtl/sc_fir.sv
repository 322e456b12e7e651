module sc_fir
  import tceq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        gate_enable,
  input  logic                        enable,
  input  logic                        in_valid,
  input  logic [SYMBOL_BITS-1:0]      in_data,
  input  logic [1:0]                  in_tag,
  input  logic                        write,
  input  logic                        write_half,
  input  logic [TAPS*BEAT_BITS/2-1:0] write_taps,
  input  logic                        load,
  input  logic [TAPS*BEAT_BITS-1:0]   load_taps,
  output logic [TAPS*BEAT_BITS-1:0]   taps,
  output logic                        out_valid,
  output logic [4*Y_BITS-1:0]         out_y,
  output logic [1:0]                  out_tag
);

  localparam int FILTERS = 4;
  localparam int POINT_BITS = 2 * SAMPLE_BITS;
  localparam int COMPLEX_TAP_BITS = 2 * TAP_BITS;
  localparam int TERM_BITS = 13;
  localparam int SUM_BITS = 16;
  localparam int SHIFT_BITS = SUM_BITS - 4;
  localparam int DELAY = TAPS - 2;
  localparam int UNITY = 32;

  logic [POINT_BITS-1:0]       line [2][TAPS];
  logic [COMPLEX_TAP_BITS-1:0] tap [FILTERS][TAPS];

  logic                        control_clk;
  logic                        primed;
  logic                        product_valid;
  logic [1:0]                  product_tag;
  logic                        sum_valid;
  logic [1:0]                  sum_tag;

  logic signed [TERM_BITS-1:0] term_re [2][2][TAPS];
  logic signed [TERM_BITS-1:0] term_im [2][2][TAPS];
  logic signed [SUM_BITS-1:0]  sum_re [2];
  logic signed [SUM_BITS-1:0]  sum_im [2];

  logic                        output_clk;

  // sat7((sum + 16) >>> 5)
  function automatic logic [Y_BITS-1:0] rounded(input logic signed [SUM_BITS-1:0] sum);
    logic signed [SHIFT_BITS-1:0] shifted;
    shifted = SHIFT_BITS'(((SUM_BITS + 1)'(sum) + (SUM_BITS + 1)'(16)) >>> 5);
    if (shifted > SHIFT_BITS'(63)) begin
      return Y_BITS'(63);
    end
    if (shifted < -SHIFT_BITS'(64)) begin
      return Y_BITS'(-64);
    end
    return shifted[Y_BITS-1:0];
  endfunction

  // window: w[0] = s[2n+1], w[1] = s[2n], then the previous symbol
  for (genvar q = 0; q < 2; q++) begin : g_window
    assign line[q][0] = in_data[2 * POINT_BITS * q + POINT_BITS +: POINT_BITS];
    assign line[q][1] = in_data[2 * POINT_BITS * q +: POINT_BITS];
  end

  if (DELAY > 0) begin : g_delay
    for (genvar q = 0; q < 2; q++) begin : g_line
      logic                  delay_clk;
      logic [POINT_BITS-1:0] delay [DELAY];

      tceq_icg u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
      );

      // shifts only on a valid symbol
      always_ff @(posedge delay_clk) begin
        if (in_valid) begin
          for (int j = 0; j < DELAY; j++) begin
            delay[j] <= line[q][j];
          end
        end
      end

      for (genvar j = 0; j < DELAY; j++) begin : g_older
        assign line[q][j + 2] = delay[j];
      end
    end
  end

  // taps, one register group per tap and half
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic                        tap_clk;
      logic [COMPLEX_TAP_BITS-1:0] value [2];

      tceq_icg u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
      );

      for (genvar q = 0; q < 2; q++) begin : g_input
        localparam int FILTER = 2 * h + q;
        localparam int BEAT_FIELD = BEAT_BITS * k + COMPLEX_TAP_BITS * FILTER;
        localparam int WRITE_FIELD = 2 * COMPLEX_TAP_BITS * k + COMPLEX_TAP_BITS * q;
        localparam logic [COMPLEX_TAP_BITS-1:0] RESET_TAP =
          ((FILTER == 0 || FILTER == 3) && k == 1) ? COMPLEX_TAP_BITS'(UNITY) : '0;

        // a restore load wins over a write-back
        always_ff @(posedge tap_clk) begin
          if (!rst_n) begin
            value[q] <= RESET_TAP;
          end else if (load) begin
            value[q] <= load_taps[BEAT_FIELD +: COMPLEX_TAP_BITS];
          end else if (write && write_half == 1'(h)) begin
            value[q] <= write_taps[WRITE_FIELD +: COMPLEX_TAP_BITS];
          end
        end

        assign tap[FILTER][k] = value[q];
        assign taps[BEAT_FIELD +: COMPLEX_TAP_BITS] = value[q];
      end
    end
  end

  // valid and tags; the first symbol after reset or enable only fills the delay line
  tceq_icg u_control_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n || !enable) begin
      primed <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        primed <= 1'b1;
      end
      product_valid <= in_valid && primed;
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    product_tag <= in_tag;
    sum_tag <= product_tag;
  end

  // stage 1: products
  for (genvar p = 0; p < 2; p++) begin : g_output_product
    for (genvar q = 0; q < 2; q++) begin : g_input_product
      for (genvar k = 0; k < TAPS; k++) begin : g_tap_product
        logic                        product_clk;
        logic signed [TERM_BITS-1:0] tap_re;
        logic signed [TERM_BITS-1:0] tap_im;
        logic signed [TERM_BITS-1:0] sample_i;
        logic signed [TERM_BITS-1:0] sample_q;
        logic signed [TERM_BITS-1:0] product_re;
        logic signed [TERM_BITS-1:0] product_im;

        tceq_icg u_gate (
          .clk         (clk),
          .enable      (gate_enable),
          .test_enable (scan_en),
          .gated_clk   (product_clk)
        );

        assign tap_re = TERM_BITS'(signed'(tap[2 * p + q][k][TAP_BITS-1:0]));
        assign tap_im = TERM_BITS'(signed'(tap[2 * p + q][k][COMPLEX_TAP_BITS-1:TAP_BITS]));
        assign sample_i = TERM_BITS'(signed'(line[q][k][SAMPLE_BITS-1:0]));
        assign sample_q = TERM_BITS'(signed'(line[q][k][POINT_BITS-1:SAMPLE_BITS]));

        always_ff @(posedge product_clk) begin
          product_re <= tap_re * sample_i - tap_im * sample_q;
          product_im <= tap_re * sample_q + tap_im * sample_i;
        end

        assign term_re[p][q][k] = product_re;
        assign term_im[p][q][k] = product_im;
      end
    end
  end

  // stage 2: sums
  for (genvar p = 0; p < 2; p++) begin : g_output_sum
    logic                       sum_clk;
    logic signed [SUM_BITS-1:0] total_re;
    logic signed [SUM_BITS-1:0] total_im;
    logic signed [SUM_BITS-1:0] held_re;
    logic signed [SUM_BITS-1:0] held_im;

    tceq_icg u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_comb begin
      total_re = '0;
      total_im = '0;
      for (int q = 0; q < 2; q++) begin
        for (int k = 0; k < TAPS; k++) begin
          total_re = total_re + SUM_BITS'(term_re[p][q][k]);
          total_im = total_im + SUM_BITS'(term_im[p][q][k]);
        end
      end
    end

    always_ff @(posedge sum_clk) begin
      held_re <= total_re;
      held_im <= total_im;
    end

    assign sum_re[p] = held_re;
    assign sum_im[p] = held_im;
  end

  // stage 3: rounding
  tceq_icg u_output_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n || !enable) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    out_tag <= sum_tag;
    out_y <= {rounded(sum_im[1]), rounded(sum_re[1]), rounded(sum_im[0]), rounded(sum_re[0])};
  end

endmodule
