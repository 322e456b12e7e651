module top_tapstore
  import tceq_pkg::*;
(
  input  logic                     clk_half,
  input  logic                     rst_n,
  input  logic                     cmd_request,
  input  logic                     cmd_save,
  input  logic                     cmd_restore,
  input  logic [2:0]               cmd_lane,
  input  logic [5:0]               cmd_leaf,
  input  logic [7:0][BEAT_BITS-1:0] tap_out_data,
  input  logic [7:0]               tap_out_valid,
  input  logic [7:0]               sts_busy,
  output logic [BEAT_BITS-1:0]     tap_in_data,
  output logic [7:0]               tap_in_valid,
  output logic [7:0]               tap_cmd_save,
  output logic [7:0]               tap_cmd_restore,
  output logic                     store_busy,
  output logic                     store_error,
  output logic                     store_sequence,
  output logic [63:0]              leaf_valid,
  output logic [TAPS*BEAT_BITS-1:0]  store_word,
  output logic                     ram_enable,
  output logic                     ram_write_enable,
  output logic [5:0]               ram_address,
  output logic [255:0]             ram_write_data,
  input  logic [255:0]             ram_read_data
);

  localparam int SET_BITS = TAPS * BEAT_BITS;

  // the partition raises sts_busy within this many edges of sampling tap_cmd_restore
  localparam int SETTLE_EDGES = 3;

  typedef enum logic [2:0] {
    IDLE,
    SAVE_COLLECT,
    SAVE_WRITE,
    RESTORE_READ,
    RESTORE_LOAD,
    RESTORE_SEND,
    RESTORE_SETTLE,
    RESTORE_WAIT
  } state_t;

  state_t              state;
  logic                rst_half_n;
  logic [2:0]          lane;
  logic [5:0]          leaf;
  logic [1:0]          beat_count;
  logic [1:0]          settle_count;
  logic [SET_BITS-1:0] assembly;

  always_ff @(posedge clk_half) begin
    rst_half_n <= rst_n;
  end

  // command sequence
  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      state <= IDLE;
      store_busy <= 1'b0;
      store_error <= 1'b0;
      store_sequence <= 1'b0;
      leaf_valid <= '0;
      tap_in_valid <= '0;
      tap_cmd_save <= '0;
      tap_cmd_restore <= '0;
    end else begin
      tap_cmd_save <= '0;
      tap_cmd_restore <= '0;
      case (state)
        IDLE: begin
          if (cmd_request && (cmd_save != cmd_restore)) begin
            store_sequence <= ~store_sequence;
            store_error <= 1'b0;
            lane <= cmd_lane;
            leaf <= cmd_leaf;
            beat_count <= '0;
            if (cmd_save) begin
              store_busy <= 1'b1;
              tap_cmd_save[cmd_lane] <= 1'b1;
              state <= SAVE_COLLECT;
            end else if (leaf_valid[cmd_leaf]) begin
              store_busy <= 1'b1;
              state <= RESTORE_READ;
            end else begin
              store_error <= 1'b1;
            end
          end
        end

        // beats arrive beat 0 first and shift down to their place
        SAVE_COLLECT: begin
          if (tap_out_valid[lane]) begin
            assembly <= {tap_out_data[lane], assembly[SET_BITS-1:BEAT_BITS]};
            beat_count <= beat_count + 2'd1;
            if (beat_count == 2'(TAPS - 1)) state <= SAVE_WRITE;
          end
        end

        SAVE_WRITE: begin
          leaf_valid[leaf] <= 1'b1;
          store_busy <= 1'b0;
          state <= IDLE;
        end

        RESTORE_READ: begin
          state <= RESTORE_LOAD;
        end

        RESTORE_LOAD: begin
          assembly <= ram_read_data[SET_BITS-1:0];
          tap_in_valid[lane] <= 1'b1;
          state <= RESTORE_SEND;
        end

        RESTORE_SEND: begin
          assembly <= assembly >> BEAT_BITS;
          beat_count <= beat_count + 2'd1;
          if (beat_count == 2'(TAPS - 1)) begin
            tap_in_valid <= '0;
            tap_cmd_restore[lane] <= 1'b1;
            settle_count <= '0;
            state <= RESTORE_SETTLE;
          end
        end

        RESTORE_SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'(SETTLE_EDGES - 1)) state <= RESTORE_WAIT;
        end

        RESTORE_WAIT: begin
          if (!sts_busy[lane]) begin
            store_busy <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // one word per save, one read per restore
  assign ram_enable = (state == SAVE_WRITE) || (state == RESTORE_READ);
  assign ram_write_enable = (state == SAVE_WRITE);
  assign ram_address = leaf;
  assign ram_write_data = {{(256 - SET_BITS){1'b0}}, assembly};
  assign tap_in_data = assembly[BEAT_BITS-1:0];
  assign store_word = assembly;

  // commands come one at a time from the register slave
  assert property (@(posedge clk_half) disable iff (!rst_half_n) cmd_request |-> state == IDLE);
  assert property (@(posedge clk_half) disable iff (!rst_half_n) cmd_request |-> cmd_save != cmd_restore);

endmodule
