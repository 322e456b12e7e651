module tceq_sc
  import tceq_pkg::*;
(
  input  logic                   clk_dsp,
  input  logic                   rst_sync_n,
  input  logic                   div_clr,
  input  logic [SYMBOL_BITS-1:0] smp_data,
  input  logic                   smp_valid,
  input  logic                   smp_frame,
  input  logic                   smp_odd,
  input  logic [HIST_BITS-1:0]   hist_data,
  input  logic                   hist_valid,
  output logic                   hist_pop,
  input  logic [BEAT_BITS-1:0]   tap_in_data,
  input  logic                   tap_in_valid,
  input  logic                   tap_cmd_save,
  input  logic                   tap_cmd_restore,
  output logic [BEAT_BITS-1:0]   tap_out_data,
  output logic                   tap_out_valid,
  input  logic                   cfg_enable,
  input  logic                   cfg_freeze,
  input  logic [2:0]             cfg_step,
  output logic [DEC_BITS-1:0]    dec_data,
  output logic                   dec_valid,
  output logic                   sts_busy,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  localparam int SIDE_BITS = 30;

  // sample to updated tap, from the latency table of the specification
  localparam int TAP_LATENCY = 28;

  logic clk_half;
  logic half_phase;
  logic rst_n;
  logic half_rst_n;
  logic enable;
  logic half_enable;
  logic restart;
  logic fir_gate_enable;
  logic lms_gate_enable;

  logic                   sample_valid;
  logic [SYMBOL_BITS-1:0] sample_data;
  logic [1:0]             sample_tag;
  logic                   parity;
  logic                   next_parity;
  logic                   freeze;
  logic [2:0]             step;

  logic                      restore_armed;
  logic                      restore_load;
  logic                      restore_notice;
  logic                      restore_hold;
  logic [TAPS*BEAT_BITS-1:0] restore_taps;
  logic [TAPS*BEAT_BITS-1:0] taps;

  logic                        write_valid;
  logic                        write_half;
  logic [TAPS*BEAT_BITS/2-1:0] write_taps;
  logic                        tap_write;

  logic        fir_valid;
  logic [27:0] fir_y;
  logic [1:0]  fir_tag;

  logic        metric_valid;
  logic [63:0] metric_bm;
  logic [39:0] metric_ub;
  logic [27:0] metric_y;
  logic [1:0]  metric_tag;

  logic                 tent_valid;
  logic [7:0]           tent_sv;
  logic [SIDE_BITS-1:0] tent_side;
  logic                 final_valid;
  logic [6:0]           final_dec;

  logic                  err_valid;
  logic [4*ERR_BITS-1:0] err_data;
  logic                  err_half;

  sc_clk u_clk (
    .clk_dsp         (clk_dsp),
    .rst_sync_n      (rst_sync_n),
    .div_clr         (div_clr),
    .cfg_enable      (cfg_enable),
    .restore_armed   (restore_armed),
    .restore_notice  (restore_notice),
    .scan_mode       (scan_mode),
    .clk_half        (clk_half),
    .half_phase      (half_phase),
    .rst_n           (rst_n),
    .half_rst_n      (half_rst_n),
    .enable          (enable),
    .half_enable     (half_enable),
    .restart         (restart),
    .fir_gate_enable (fir_gate_enable),
    .lms_gate_enable (lms_gate_enable)
  );

  // port registers; the pair parity restarts at a frame start and while disabled
  assign parity = smp_frame ? 1'b0 : next_parity;

  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      next_parity <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      if (!cfg_enable) begin
        next_parity <= 1'b0;
      end else if (smp_valid) begin
        next_parity <= parity ^ smp_odd;
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    sample_data <= smp_data;
    sample_tag <= {parity, smp_odd};
  end

  // lms settings, loaded only between clk_half edges
  always_ff @(posedge clk_dsp) begin
    if (!half_phase) begin
      freeze <= cfg_freeze;
      step <= cfg_step;
    end
  end

  // lms write-back: one core period after the clk_half edge, never over a restore
  assign tap_write = write_valid && !half_phase && !restore_notice;

  sc_fir u_fir (
    .clk         (clk_dsp),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .gate_enable (fir_gate_enable),
    .enable      (enable),
    .in_valid    (sample_valid),
    .in_data     (sample_data),
    .in_tag      (sample_tag),
    .write       (tap_write),
    .write_half  (write_half),
    .write_taps  (write_taps),
    .load        (restore_load),
    .load_taps   (restore_taps),
    .taps        (taps),
    .out_valid   (fir_valid),
    .out_y       (fir_y),
    .out_tag     (fir_tag)
  );

  sc_smet u_smet (
    .clk       (clk_dsp),
    .rst_n     (rst_n),
    .in_valid  (fir_valid),
    .in_y      (fir_y),
    .in_tag    (fir_tag),
    .out_valid (metric_valid),
    .out_bm    (metric_bm),
    .out_ub    (metric_ub),
    .out_y     (metric_y),
    .out_tag   (metric_tag)
  );

  sc_vit #(
    .SIDE_BITS (SIDE_BITS)
  ) u_vit (
    .clk         (clk_dsp),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .restart     (restart),
    .in_valid    (metric_valid),
    .in_bm       (metric_bm),
    .in_ub       (metric_ub),
    .in_side     ({metric_tag, metric_y}),
    .tent_valid  (tent_valid),
    .tent_sv     (tent_sv),
    .tent_side   (tent_side),
    .final_valid (final_valid),
    .final_dec   (final_dec)
  );

  sc_err u_err (
    .clk        (clk_dsp),
    .rst_n      (rst_n),
    .tent_valid (tent_valid),
    .tent_sv    (tent_sv),
    .tent_y     (tent_side[27:0]),
    .tent_tag   (tent_side[29:28]),
    .err_valid  (err_valid),
    .err_data   (err_data),
    .err_half   (err_half)
  );

  sc_lms u_lms (
    .clk_dsp        (clk_dsp),
    .clk_half       (clk_half),
    .half_rst_n     (half_rst_n),
    .half_phase     (half_phase),
    .half_enable    (half_enable),
    .enable         (cfg_enable),
    .gate_enable    (lms_gate_enable),
    .scan_en        (scan_en),
    .err_valid      (err_valid),
    .err_data       (err_data),
    .err_half       (err_half),
    .hist_data      (hist_data),
    .hist_valid     (hist_valid),
    .hist_pop       (hist_pop),
    .freeze         (freeze),
    .step           (step),
    .restore_notice (restore_notice),
    .restore_hold   (restore_hold),
    .restore_taps   (restore_taps),
    .write_valid    (write_valid),
    .write_half     (write_half),
    .write_taps     (write_taps)
  );

  sc_tapio u_tapio (
    .clk_dsp         (clk_dsp),
    .clk_half        (clk_half),
    .rst_n           (rst_n),
    .half_rst_n      (half_rst_n),
    .half_phase      (half_phase),
    .enable          (enable),
    .frame_start     (smp_valid && smp_frame),
    .taps            (taps),
    .tap_in_data     (tap_in_data),
    .tap_in_valid    (tap_in_valid),
    .tap_cmd_save    (tap_cmd_save),
    .tap_cmd_restore (tap_cmd_restore),
    .tap_out_data    (tap_out_data),
    .tap_out_valid   (tap_out_valid),
    .sts_busy        (sts_busy),
    .restore_taps    (restore_taps),
    .restore_armed   (restore_armed),
    .restore_load    (restore_load),
    .restore_notice  (restore_notice),
    .restore_hold    (restore_hold)
  );

  // final decisions
  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= final_valid;
    end
  end

  always_ff @(posedge clk_dsp) begin
    dec_data <= final_valid ? final_dec : '0;
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // port and unit contracts, checked from the port reset on
  stream_enabled : assert property (@(posedge clk_dsp) disable iff (!rst_sync_n || !rst_n)
    smp_valid |-> cfg_enable);

  history_present : assert property (@(posedge clk_half) disable iff (!rst_sync_n || !half_rst_n)
    hist_pop |-> hist_valid);

  // the error crossing needs one marked symbol per two clk_dsp cycles, held until the next
  error_spacing : assert property (@(posedge clk_dsp) disable iff (!rst_sync_n || !rst_n)
    err_valid |=> !err_valid);

  error_held : assert property (@(posedge clk_dsp) disable iff (!rst_sync_n || !rst_n)
    err_valid |=> $stable(err_data) && $stable(err_half));

  // restore beats stay while a load waits; a save reads taps that no load changes
  beats_held : assert property (@(posedge clk_dsp) disable iff (!rst_sync_n || !rst_n)
    (restore_armed || restore_notice) |-> $stable(restore_taps));

  no_load_in_save : assert property (@(posedge clk_dsp) disable iff (!rst_sync_n || !rst_n)
    restore_load |-> !tap_out_valid);

  settings_phase : assert property (@(posedge clk_dsp)
    ($changed(freeze) || $changed(step)) |-> !$past(half_phase));

  write_into_open_gate : assert property (@(posedge clk_dsp) disable iff (!rst_sync_n || !rst_n)
    tap_write |-> fir_gate_enable);

  tap_write_phase : assert property (@(posedge clk_dsp) disable iff (!rst_sync_n || !rst_n)
    ($changed(taps) && $past(rst_n) && !$past(restore_load)) |-> !$past(half_phase));

  // sample to updated tap: the port register edge counts as cycle 1 (e0), the tap register edge as
  // cycle 28 (T = e0 + 27). A marked symbol with its pair's first symbol before it and three valid
  // symbols after it must see a write-back in T - 24 .. T, unless a disable, a freeze or a restore
  // (busy up to 32 cycles before e0, which covers the 28 cycles without updates) intervenes.
  // For the first pair after an enable no earlier write-back is in flight, so the bound is exact there.
  // The windows below are written out for TAP_LATENCY = 28.
  let ever4(x, n) = $past(x, n) || $past(x, n + 1) || $past(x, n + 2) || $past(x, n + 3);
  let ever8(x, n) = ever4(x, n) || ever4(x, n + 4);
  let ever16(x, n) = ever8(x, n) || ever8(x, n + 8);
  let ever28(x) = ever16(x, 1) || ever8(x, 17) || ever4(x, 25);

  let marked = smp_valid && smp_odd;
  let adapting = cfg_enable && !cfg_freeze;

  update_latency : assert property (@(posedge clk_dsp) disable iff (!rst_sync_n || !rst_n)
    ($past(smp_valid, TAP_LATENCY) && $past(marked, TAP_LATENCY - 1)
      && $past(smp_valid, TAP_LATENCY - 2) && $past(smp_valid, TAP_LATENCY - 3) && $past(smp_valid, TAP_LATENCY - 4)
      && adapting && !ever28(!adapting)
      && !sts_busy && !ever28(sts_busy) && !ever16(sts_busy, 29) && !ever16(sts_busy, 45))
    |-> tap_write || ever16(tap_write, 1) || ever8(tap_write, 17));

endmodule
