module sc_clk (
  input  logic clk_dsp,
  input  logic rst_sync_n,
  input  logic div_clr,
  input  logic cfg_enable,
  input  logic restore_armed,
  input  logic restore_notice,
  input  logic scan_mode,
  output logic clk_half,
  output logic half_phase,
  output logic rst_n,
  output logic half_rst_n,
  output logic enable,
  output logic half_enable,
  output logic restart,
  output logic fir_gate_enable,
  output logic lms_gate_enable
);

  logic clear;
  logic enable_last;
  logic half_enable_last;

  // divide-by-2 counter, cleared through one port register
  always_ff @(posedge clk_dsp) begin
    clear <= div_clr;
  end

  // half_phase is 1 in the clk_dsp cycle that ends at a clk_half edge
  always_ff @(posedge clk_dsp) begin
    if (clear) begin
      half_phase <= 1'b0;
    end else begin
      half_phase <= !half_phase;
    end
  end

  tceq_icg u_divider_gate (
    .clk         (clk_dsp),
    .enable      (half_phase),
    .test_enable (scan_mode),
    .gated_clk   (clk_half)
  );

  // reset and enable on clk_dsp
  always_ff @(posedge clk_dsp) begin
    rst_n <= rst_sync_n;
  end

  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      enable <= 1'b0;
      enable_last <= 1'b0;
      restart <= 1'b1;
    end else begin
      enable <= cfg_enable;
      enable_last <= enable;
      restart <= !(cfg_enable && enable);
    end
  end

  // copies for clk_half registers, loaded only between clk_half edges
  always_ff @(posedge clk_dsp) begin
    if (!half_phase) begin
      half_rst_n <= rst_n;
      half_enable <= enable;
      half_enable_last <= half_enable;
    end
  end

  // functional clock gates: enable, restore load or reset
  // enable_last and half_enable_last keep the gates open for the edge that clears the valid bits;
  // half_enable keeps the fir open for the write-back of an update that the lms made before it saw
  // the disable.
  assign fir_gate_enable = enable || enable_last || half_enable || restore_armed || !rst_n;
  assign lms_gate_enable = half_enable || half_enable_last || restore_notice || !half_rst_n;

  half_copy_phase : assert property (@(posedge clk_dsp)
    ($changed(half_rst_n) || $changed(half_enable) || $changed(half_enable_last)) |-> !$past(half_phase));

endmodule
