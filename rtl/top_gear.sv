module top_gear (
  input  logic             clk_dsp,
  input  logic             clk_qtr,
  input  logic             rst_n,
  input  logic             rst_early_n,
  input  logic             qtr_last,
  input  logic [7:0]       lane_enable,
  input  logic [7:0][6:0]  part_dec_data,
  input  logic [7:0]       part_dec_valid,
  output logic [223:0]     dec_data,
  output logic [7:0]       dec_valid,
  output logic             dec_phase
);

  logic [7:0][1:0]  count;
  logic [7:0][20:0] hold;
  logic [7:0]       word_done;
  logic [7:0][27:0] slot_data;
  logic [7:0]       slot_valid;
  logic [7:0][27:0] presented_data;
  logic [7:0]       presented_valid;

  assign word_done = part_dec_valid & lane_enable & {count[7] == 2'd3, count[6] == 2'd3,
                                                     count[5] == 2'd3, count[4] == 2'd3,
                                                     count[3] == 2'd3, count[2] == 2'd3,
                                                     count[1] == 2'd3, count[0] == 2'd3};

  // four decisions to a word, the oldest in the low bits
  always_ff @(posedge clk_dsp) begin
    for (int i = 0; i < 8; i++) begin
      if (part_dec_valid[i]) begin
        case (count[i])
          2'd0: hold[i][6:0] <= part_dec_data[i];
          2'd1: hold[i][13:7] <= part_dec_data[i];
          2'd2: hold[i][20:14] <= part_dec_data[i];
          default: slot_data[i] <= {part_dec_data[i], hold[i]};
        endcase
      end
      if (qtr_last) presented_data[i] <= slot_data[i];
    end
  end

  // a disabled lane drops its partial word
  always_ff @(posedge clk_dsp) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n || !lane_enable[i]) begin
        count[i] <= 2'd0;
        slot_valid[i] <= 1'b0;
      end else begin
        if (part_dec_valid[i]) count[i] <= count[i] + 2'd1;
        slot_valid[i] <= word_done[i] | (slot_valid[i] & ~qtr_last);
      end
    end
  end

  // the presented word changes only at clk_qtr edges, reset and disable included
  always_ff @(posedge clk_dsp) begin
    if (qtr_last) presented_valid <= {8{rst_n & rst_early_n}} & lane_enable & slot_valid;
  end

  // east edge registers on clk_qtr
  always_ff @(posedge clk_qtr) begin
    for (int i = 0; i < 8; i++) begin
      dec_data[28*i +: 28] <= presented_data[i];
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (!rst_n) begin
      dec_phase <= 1'b0;
    end else begin
      dec_phase <= ~dec_phase;
    end
  end

  // the reset synchronizer's output asserts with rst_n, so dec_valid falls at the first clk_qtr edge
  // of a reset; only its assertion is asynchronous, and dec_valid is the one register it reaches
  always_ff @(posedge clk_qtr) begin
    if (!rst_n || !rst_early_n) begin
      dec_valid <= '0;
    end else begin
      dec_valid <= presented_valid;
    end
  end

  // clk_dsp to clk_qtr: a word is never overwritten before clk_qtr takes it
  for (genvar i = 0; i < 8; i++) begin : g_check
    assert property (@(posedge clk_dsp) disable iff (!rst_n) word_done[i] |-> !slot_valid[i] || qtr_last);
    assert property (@(posedge clk_dsp) disable iff (!rst_n) !qtr_last |=> $stable(presented_data[i]));
    assert property (@(posedge clk_dsp) disable iff (!rst_n) !qtr_last |=> $stable(presented_valid[i]));
  end

endmodule
