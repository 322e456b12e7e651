module top_ahb
  import tceq_pkg::*;
(
  input  logic            hclk,
  input  logic            hresetn,
  input  logic            ahb_sel,
  input  logic [11:0]     ahb_addr,
  input  logic [1:0]      ahb_trans,
  input  logic            ahb_write,
  input  logic [2:0]      ahb_size,
  input  logic [31:0]     ahb_wdata,
  input  logic            ahb_ready,
  output logic            ahb_readyout,
  output logic            ahb_resp,
  output logic [31:0]     ahb_rdata,
  output logic            transfer_req,
  output logic [7:0]      image_enable,
  output logic [7:0]      image_freeze,
  output logic [23:0]     image_step,
  output logic [7:0][5:0] image_leaf,
  output logic            command_flag,
  output logic            command_save,
  output logic            command_restore,
  output logic [2:0]      command_lane,
  input  logic            transfer_ack,
  input  logic            dsp_in_reset,
  output logic            status_req,
  input  logic            status_ack,
  input  logic            snapshot_busy,
  input  logic            snapshot_error,
  input  logic            snapshot_sequence,
  input  logic [63:0]     snapshot_leaf_valid,
  input  logic [TAPS*BEAT_BITS-1:0] snapshot_word
);

  // word addresses, ahb_addr[11:2]
  localparam logic [9:0] WORD_ENABLE = 10'h000;
  localparam logic [9:0] WORD_FREEZE = 10'h001;
  localparam logic [9:0] WORD_STEP = 10'h002;
  localparam logic [9:0] WORD_LEAF0 = 10'h004;
  localparam logic [9:0] WORD_TAPCMD = 10'h00C;
  localparam logic [9:0] WORD_TAPSTS = 10'h00D;
  localparam logic [9:0] WORD_LEAFVLD0 = 10'h00E;
  localparam logic [9:0] WORD_LEAFVLD1 = 10'h00F;
  localparam logic [9:0] WORD_STATUS = 10'h010;
  localparam logic [9:0] WORD_ID = 10'h011;
  localparam logic [9:0] WORD_TAPWORD0 = 10'h012;
  localparam logic [9:0] WORD_NONE = 10'h3FF;
  localparam int TAPWORDS = (TAPS * BEAT_BITS + 31) / 32;
  localparam logic [31:0] ID_VALUE = 32'h5443_4551;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  logic        bus_rst_n;
  logic        transfer_ack_sync;
  logic        dsp_reset_sync;
  logic        status_ack_sync;
  logic        copy_rst;

  logic        take;
  logic        early_first;
  logic        early_second;
  logic        early_hold;
  logic        early_next;
  logic [9:0]  read_word;
  logic [9:0]  take_word;
  logic        take_dsp;
  logic        take_path;
  logic        phase_active;
  logic        phase_write;
  logic [9:0]  phase_word;
  logic        phase_path;
  logic        phase_dsp;
  logic        commit;
  logic        commit_register;
  logic        commit_command;
  logic        resend_start;
  logic        resend_pending;
  logic        resend_active;
  logic        path_free;

  logic        busy_local;
  logic        expected_sequence;
  logic        status_busy;
  logic        status_error;
  logic        status_sequence;
  logic [63:0] status_leaf_valid;
  logic [32*TAPWORDS-1:0] status_word;

  logic [7:0]      enable_next;
  logic [7:0]      freeze_next;
  logic [23:0]     step_next;
  logic [7:0][5:0] leaf_next;
  logic            busy_next;
  logic            error_next;
  logic            resend_pending_next;
  logic            transfer_req_next;
  logic [31:0]     read_value;

  tceq_rst_sync u_rst_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .rst_out_n (bus_rst_n)
  );

  tceq_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk      (hclk),
    .data_in  ({status_ack, dsp_in_reset, transfer_ack}),
    .data_out ({status_ack_sync, dsp_reset_sync, transfer_ack_sync})
  );

  // the copies reset only with both sides in reset
  assign copy_rst = ~bus_rst_n & dsp_reset_sync;

  // address phase; ahb_trans is IDLE while hresetn is low (AHB-Lite), so a transfer seen before
  // the synchronized release was begun after hresetn rose, and waits in its data phase (early_hold)
  assign take = ahb_sel & ahb_trans[1] & ahb_ready;
  assign take_word = ahb_addr[11:2];
  assign take_dsp = (ahb_size == SIZE_WORD)
                  & ((take_word <= WORD_STEP) || (take_word >= WORD_LEAF0 && take_word <= WORD_LEAFVLD1)
                     || (take_word >= WORD_TAPWORD0 && take_word < WORD_TAPWORD0 + 10'(TAPWORDS)));
  assign take_path = ahb_write & (ahb_size == SIZE_WORD)
                   & ((take_word <= WORD_STEP) || (take_word >= WORD_LEAF0 && take_word <= WORD_TAPCMD));

  // a write ends its data phase here
  assign commit = bus_rst_n & phase_active & phase_write & phase_path & ahb_readyout & ~ahb_resp;
  assign commit_register = commit & (phase_word != WORD_TAPCMD);
  assign commit_command = commit & (phase_word == WORD_TAPCMD)
                        & (ahb_wdata[0] != ahb_wdata[1]) & ~busy_local & ~status_busy;

  // hclk copies and the command, which are also the transfer payload
  always_comb begin
    enable_next = image_enable;
    freeze_next = image_freeze;
    step_next = image_step;
    leaf_next = image_leaf;
    if (commit_register) begin
      if (phase_word == WORD_ENABLE) enable_next = ahb_wdata[7:0];
      if (phase_word == WORD_FREEZE) freeze_next = ahb_wdata[7:0];
      if (phase_word == WORD_STEP) step_next = ahb_wdata[23:0];
      for (int i = 0; i < 8; i++) begin
        if (phase_word == WORD_LEAF0 + 10'(i)) leaf_next[i] = ahb_wdata[5:0];
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (copy_rst) begin
      image_enable <= '0;
      image_freeze <= '0;
      image_step <= '0;
      image_leaf <= '0;
    end else begin
      image_enable <= enable_next;
      image_freeze <= freeze_next;
      image_step <= step_next;
      image_leaf <= leaf_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (commit_command) begin
      command_flag <= 1'b1;
      command_save <= ahb_wdata[0];
      command_restore <= ahb_wdata[1];
      command_lane <= ahb_wdata[6:4];
    end else if (commit_register || resend_start) begin
      command_flag <= 1'b0;
    end
  end

  // transfer path: four-phase request, payload held until the acknowledge falls
  assign resend_start = bus_rst_n & resend_pending & ~dsp_reset_sync & ~transfer_req & ~transfer_ack_sync;

  always_comb begin
    transfer_req_next = transfer_req;
    if (dsp_reset_sync) transfer_req_next = 1'b0;
    else if (commit_register || commit_command || resend_start) transfer_req_next = 1'b1;
    else if (transfer_ack_sync) transfer_req_next = 1'b0;
    if (!bus_rst_n) transfer_req_next = 1'b0;
  end

  assign resend_pending_next = dsp_reset_sync | (resend_pending & ~(resend_active & transfer_req & transfer_ack_sync));
  assign path_free = ~transfer_req_next & ~transfer_ack_sync & ~resend_pending_next & ~dsp_reset_sync;

  always_ff @(posedge hclk) begin
    transfer_req <= transfer_req_next;
    resend_pending <= resend_pending_next;
    if (!bus_rst_n) resend_active <= 1'b0;
    else if (resend_start) resend_active <= 1'b1;
    else if (transfer_ack_sync) resend_active <= 1'b0;
  end

  // tap store status: busy from the TAPCMD write until a snapshot shows the command
  assign busy_next = dsp_reset_sync ? 1'b0
                   : commit_command ? 1'b1
                   : busy_local & (status_sequence != expected_sequence);
  assign error_next = status_error & ~busy_next;

  always_ff @(posedge hclk) begin
    busy_local <= busy_next;
    if (dsp_reset_sync) expected_sequence <= 1'b0;
    else if (commit_command) expected_sequence <= ~expected_sequence;
  end

  // status refresh, a four-phase loop that never stops
  always_ff @(posedge hclk) begin
    if (!bus_rst_n) status_req <= 1'b0;
    else if (!status_req && !status_ack_sync) status_req <= 1'b1;
    else if (status_req && status_ack_sync) status_req <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (dsp_reset_sync) begin
      status_busy <= 1'b0;
      status_error <= 1'b0;
      status_sequence <= 1'b0;
      status_leaf_valid <= '0;
      status_word <= '0;
    end else if (status_req && status_ack_sync) begin
      status_busy <= snapshot_busy;
      status_error <= snapshot_error;
      status_sequence <= snapshot_sequence;
      status_leaf_valid <= snapshot_leaf_valid;
      status_word <= (32*TAPWORDS)'(snapshot_word);
    end
  end

  // read data, with the write that ends in the same cycle; a held read is answered at its release
  assign read_word = early_hold ? phase_word : take_word;

  always_comb begin
    read_value = '0;
    if (early_hold || ahb_size == SIZE_WORD) begin
      case (read_word)
        WORD_ENABLE: read_value = {24'd0, enable_next};
        WORD_FREEZE: read_value = {24'd0, freeze_next};
        WORD_STEP: read_value = {8'd0, step_next};
        WORD_TAPSTS: read_value = {30'd0, error_next, busy_next | status_busy};
        WORD_LEAFVLD0: read_value = status_leaf_valid[31:0];
        WORD_LEAFVLD1: read_value = status_leaf_valid[63:32];
        WORD_STATUS: read_value = {30'd0, resend_pending_next, dsp_reset_sync};
        WORD_ID: read_value = ID_VALUE;
        default: read_value = '0;
      endcase
      for (int i = 0; i < 8; i++) begin
        if (read_word == WORD_LEAF0 + 10'(i)) read_value = {26'd0, leaf_next[i]};
      end
      for (int i = 0; i < TAPWORDS; i++) begin
        if (read_word == WORD_TAPWORD0 + 10'(i)) read_value = status_word[32*i +: 32];
      end
    end
  end

  // data phase and response
  assign early_hold = early_first | early_second;
  assign early_next = (take & ~early_hold) | early_first;

  always_ff @(posedge hclk) begin
    if (!bus_rst_n) begin
      // reset, or the two edges of the synchronizer's release: a transfer taken here waits with
      // ahb_readyout low for at most two edges; one still in reset after that was cut by hresetn
      early_first <= take & ~early_hold;
      early_second <= early_first;
      phase_active <= early_next;
      ahb_readyout <= ~early_next;
      ahb_resp <= 1'b0;
      if (take && !early_hold) begin
        phase_write <= ahb_write;
        phase_word <= (ahb_size == SIZE_WORD) ? take_word : WORD_NONE;
        phase_path <= take_path;
        phase_dsp <= take_dsp;
      end
    end else if (early_hold) begin
      // the held transfer starts now, as if it had been taken at this edge
      early_first <= 1'b0;
      early_second <= 1'b0;
      if (phase_dsp && dsp_reset_sync) begin
        ahb_readyout <= 1'b0;
        ahb_resp <= 1'b1;
      end else begin
        ahb_readyout <= ~phase_path | path_free;
        ahb_resp <= 1'b0;
      end
    end else if (phase_active && !ahb_readyout) begin
      if (ahb_resp) begin
        ahb_readyout <= 1'b1;
      end else if (dsp_reset_sync) begin
        ahb_resp <= 1'b1;
      end else if (path_free) begin
        ahb_readyout <= 1'b1;
      end
    end else if (take) begin
      phase_active <= 1'b1;
      phase_write <= ahb_write;
      phase_word <= (ahb_size == SIZE_WORD) ? take_word : WORD_NONE;
      phase_path <= take_path;
      phase_dsp <= take_dsp;
      if (take_dsp && dsp_reset_sync) begin
        ahb_readyout <= 1'b0;
        ahb_resp <= 1'b1;
      end else begin
        ahb_readyout <= ~take_path | path_free;
        ahb_resp <= 1'b0;
      end
    end else begin
      phase_active <= 1'b0;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!bus_rst_n) ahb_rdata <= '0;
    else if (early_hold ? !phase_write : (take && !ahb_write)) ahb_rdata <= read_value;
  end

  // a transfer starts only on an idle path
  assert property (@(posedge hclk) disable iff (!bus_rst_n)
                   (commit_register || commit_command || resend_start) && !dsp_reset_sync |-> !transfer_req && !transfer_ack_sync);

  // the payload is held while a transfer is in flight
  assert property (@(posedge hclk) disable iff (!bus_rst_n)
                   transfer_req || transfer_ack_sync
                   |=> $stable({image_enable, image_freeze, image_step, image_leaf, command_flag}));

endmodule
