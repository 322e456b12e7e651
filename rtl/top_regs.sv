module top_regs
  import tceq_pkg::*;
(
  input  logic            clk_dsp,
  input  logic            rst_n,
  input  logic            half_last,
  input  logic            transfer_req,
  input  logic [7:0]      image_enable,
  input  logic [7:0]      image_freeze,
  input  logic [23:0]     image_step,
  input  logic [7:0][5:0] image_leaf,
  input  logic            command_flag,
  input  logic            command_save,
  input  logic            command_restore,
  input  logic [2:0]      command_lane,
  output logic            transfer_ack,
  output logic            dsp_in_reset,
  input  logic            status_req,
  output logic            status_ack,
  output logic            snapshot_busy,
  output logic            snapshot_error,
  output logic            snapshot_sequence,
  output logic [63:0]     snapshot_leaf_valid,
  output logic [TAPS*BEAT_BITS-1:0] snapshot_word,
  input  logic            store_busy,
  input  logic            store_error,
  input  logic            store_sequence,
  input  logic [63:0]     leaf_valid,
  input  logic [TAPS*BEAT_BITS-1:0] store_word,
  output logic [7:0]      reg_enable,
  output logic [7:0]      reg_freeze,
  output logic [23:0]     reg_step,
  output logic            cmd_request,
  output logic            cmd_save,
  output logic            cmd_restore,
  output logic [2:0]      cmd_lane,
  output logic [5:0]      cmd_leaf
);

  logic       transfer_req_sync;
  logic       status_req_sync;
  logic       armed;
  logic       apply;
  logic       command_pending;
  logic       pending_save;
  logic       pending_restore;
  logic [2:0] pending_lane;
  logic [5:0] pending_leaf;

  tceq_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (clk_dsp),
    .data_in  ({status_req, transfer_req}),
    .data_out ({status_req_sync, transfer_req_sync})
  );

  always_ff @(posedge clk_dsp) begin
    dsp_in_reset <= ~rst_n;
  end

  // a request still high from before the reset is not taken
  assign apply = armed & transfer_req_sync & ~transfer_ack;

  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      armed <= 1'b0;
      transfer_ack <= 1'b0;
      reg_enable <= '0;
      reg_freeze <= '0;
      reg_step <= '0;
    end else begin
      if (!transfer_req_sync) armed <= 1'b1;
      if (!transfer_req_sync) transfer_ack <= 1'b0;
      else if (apply) transfer_ack <= 1'b1;
      if (apply) begin
        reg_enable <= image_enable;
        reg_freeze <= image_freeze;
        reg_step <= image_step;
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (apply) begin
      pending_save <= command_save;
      pending_restore <= command_restore;
      pending_lane <= command_lane;
      pending_leaf <= image_leaf[command_lane];
    end
  end

  // the command is held for exactly one clk_half period
  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      cmd_request <= 1'b0;
    end else begin
      if (half_last) begin
        cmd_request <= command_pending;
        command_pending <= 1'b0;
      end
      if (apply && command_flag) command_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (half_last) begin
      cmd_save <= pending_save;
      cmd_restore <= pending_restore;
      cmd_lane <= pending_lane;
      cmd_leaf <= pending_leaf;
    end
  end

  // status snapshot, taken at a clk_half edge
  always_ff @(posedge clk_dsp) begin
    if (!rst_n) status_ack <= 1'b0;
    else if (!status_req_sync) status_ack <= 1'b0;
    else if (half_last) status_ack <= 1'b1;
  end

  always_ff @(posedge clk_dsp) begin
    if (status_req_sync && !status_ack && half_last) begin
      snapshot_busy <= store_busy;
      snapshot_error <= store_error;
      snapshot_sequence <= store_sequence;
      snapshot_leaf_valid <= leaf_valid;
      snapshot_word <= store_word;
    end
  end

  // clk_dsp to clk_half and back only at clk_half edges
  assert property (@(posedge clk_dsp) disable iff (!rst_n) !half_last |=> $stable(cmd_request));
  assert property (@(posedge clk_dsp) disable iff (!rst_n) !half_last |=> $stable({cmd_save, cmd_restore, cmd_lane, cmd_leaf}));
  assert property (@(posedge clk_dsp) disable iff (!rst_n)
                   !half_last |=> $stable({snapshot_busy, snapshot_error, snapshot_sequence, snapshot_leaf_valid, snapshot_word}));

  // hclk payload is held from the request until the acknowledge has fallen
  assert property (@(posedge clk_dsp) disable iff (!rst_n) transfer_req_sync && transfer_ack
                   |=> $stable({image_enable, image_freeze, image_step, image_leaf, command_flag,
                                command_save, command_restore, command_lane}));

endmodule
