module top_in (
  input  logic             clk_dsp,
  input  logic             rst_n,
  input  logic [383:0]     rx_data,
  input  logic             rx_valid,
  input  logic             rx_frame,
  input  logic [7:0]       reg_enable,
  input  logic [7:0]       reg_freeze,
  input  logic [23:0]      reg_step,
  output logic [7:0][47:0] smp_data,
  output logic [7:0]       smp_valid,
  output logic [7:0]       smp_frame,
  output logic [7:0]       smp_odd,
  output logic [7:0]       cfg_enable,
  output logic [7:0]       cfg_freeze,
  output logic [7:0][2:0]  cfg_step
);

  logic [383:0] edge_data;
  logic         edge_valid;
  logic         edge_frame;
  logic         second_next;
  logic         is_second;
  logic         second_after;
  logic [7:0]   lane_enable;
  logic [7:0]   lane_enable_next;

  // west edge registers
  always_ff @(posedge clk_dsp) begin
    edge_data <= rx_data;
    edge_valid <= rx_valid;
    edge_frame <= rx_frame;
  end

  // pair numbering: a frame start begins a pair, the second symbol is marked
  assign is_second = edge_valid & ~edge_frame & second_next;
  assign second_after = edge_valid ? ~is_second : second_next;

  // the enable changes only where the next symbol begins a pair
  assign lane_enable_next = second_after ? lane_enable : reg_enable;

  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      second_next <= 1'b0;
      lane_enable <= '0;
    end else begin
      second_next <= second_after;
      lane_enable <= lane_enable_next;
    end
  end

  // distribution, one stage to every partition
  always_ff @(posedge clk_dsp) begin
    for (int i = 0; i < 8; i++) begin
      smp_data[i] <= edge_data[48*i +: 48];
      smp_valid[i] <= edge_valid & lane_enable[i];
      smp_frame[i] <= edge_valid & edge_frame & lane_enable[i];
      smp_odd[i] <= is_second & lane_enable[i];
      cfg_freeze[i] <= reg_freeze[i];
      cfg_step[i] <= reg_step[3*i +: 3];
    end
  end

  // cfg_enable rises a cycle before the first symbol and falls a cycle after the last
  always_ff @(posedge clk_dsp) begin
    if (!rst_n) cfg_enable <= '0;
    else cfg_enable <= lane_enable | lane_enable_next;
  end

  // a marked symbol completes the pair begun by the previous symbol
  assert property (@(posedge clk_dsp) disable iff (!rst_n) is_second |-> second_next);
  assert property (@(posedge clk_dsp) disable iff (!rst_n) lane_enable != $past(lane_enable) |-> !$past(second_after));

endmodule
