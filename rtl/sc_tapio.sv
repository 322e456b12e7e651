module sc_tapio
  import tceq_pkg::*;
(
  input  logic                      clk_dsp,
  input  logic                      clk_half,
  input  logic                      rst_n,
  input  logic                      half_rst_n,
  input  logic                      half_phase,
  input  logic                      enable,
  input  logic                      frame_start,
  input  logic [TAPS*BEAT_BITS-1:0] taps,
  input  logic [BEAT_BITS-1:0]      tap_in_data,
  input  logic                      tap_in_valid,
  input  logic                      tap_cmd_save,
  input  logic                      tap_cmd_restore,
  output logic [BEAT_BITS-1:0]      tap_out_data,
  output logic                      tap_out_valid,
  output logic                      sts_busy,
  output logic [TAPS*BEAT_BITS-1:0] restore_taps,
  output logic                      restore_armed,
  output logic                      restore_load,
  output logic                      restore_notice,
  output logic                      restore_hold
);

  localparam int INDEX_BITS = $clog2(TAPS);
  localparam int HOLD_BITS = $clog2(RESTORE_HOLD + 1);

  logic                  saving;
  logic                  send;
  logic [INDEX_BITS-1:0] save_index;
  logic [INDEX_BITS-1:0] beat_index;
  logic [INDEX_BITS-1:0] collect_index;
  logic [BEAT_BITS-1:0]  beat;
  logic [HOLD_BITS-1:0]  hold_count;

  // save: TAPS beats in consecutive clk_half cycles, beat 0 first
  assign send = half_rst_n && (saving || tap_cmd_save);
  assign beat_index = saving ? save_index : '0;

  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      saving <= 1'b0;
      tap_out_valid <= 1'b0;
    end else begin
      tap_out_valid <= send;
      if (send) begin
        saving <= (beat_index != INDEX_BITS'(TAPS - 1));
      end
    end
  end

  always_ff @(posedge clk_half) begin
    save_index <= beat_index + 1'b1;
    tap_out_data <= beat;
  end

  always_comb begin
    beat = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (send && beat_index == INDEX_BITS'(k)) begin
        beat = taps[BEAT_BITS * k +: BEAT_BITS];
      end
    end
  end

  // restore: collect the beats
  always_ff @(posedge clk_half) begin
    if (!half_rst_n || tap_cmd_restore) begin
      collect_index <= '0;
    end else if (tap_in_valid) begin
      collect_index <= (collect_index == INDEX_BITS'(TAPS - 1)) ? '0 : collect_index + 1'b1;
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_beat
    always_ff @(posedge clk_half) begin
      if (tap_in_valid && collect_index == INDEX_BITS'(k)) begin
        restore_taps[BEAT_BITS * k +: BEAT_BITS] <= tap_in_data;
      end
    end
  end

  // busy from the command until clk_half sees the load
  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      sts_busy <= 1'b0;
    end else if (tap_cmd_restore) begin
      sts_busy <= 1'b1;
    end else if (restore_notice) begin
      sts_busy <= 1'b0;
    end
  end

  // load on clk_dsp: with the frame's first symbol while enabled, at once while disabled
  always_ff @(posedge clk_dsp) begin
    if (!rst_n || restore_load) begin
      restore_armed <= 1'b0;
    end else if (!half_phase) begin
      restore_armed <= sts_busy && !restore_notice;
    end
  end

  assign restore_load = restore_armed && (frame_start || !enable);

  // the notice stays until the next clk_half edge has seen it
  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      restore_notice <= 1'b0;
    end else if (restore_load) begin
      restore_notice <= 1'b1;
    end else if (half_phase) begin
      restore_notice <= 1'b0;
    end
  end

  // no lms update at a clk_half edge up to RESTORE_HOLD core cycles after the load
  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (restore_load) begin
      hold_count <= HOLD_BITS'(RESTORE_HOLD);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (!half_phase) begin
      restore_hold <= (hold_count != '0);
    end
  end

  armed_phase : assert property (@(posedge clk_dsp) disable iff (!rst_n)
    ($changed(restore_armed) && $past(rst_n) && !$past(restore_load)) |-> !$past(half_phase));

  notice_phase : assert property (@(posedge clk_dsp) disable iff (!rst_n)
    ($fell(restore_notice) && $past(rst_n)) |-> $past(half_phase));

  hold_phase : assert property (@(posedge clk_dsp)
    $changed(restore_hold) |-> !$past(half_phase));

endmodule
