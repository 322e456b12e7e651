module sc_vit
  import tceq_pkg::*;
#(
  parameter int SIDE_BITS = 30
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 restart,
  input  logic                 in_valid,
  input  logic [63:0]          in_bm,
  input  logic [39:0]          in_ub,
  input  logic [SIDE_BITS-1:0] in_side,
  output logic                 tent_valid,
  output logic [7:0]           tent_sv,
  output logic [SIDE_BITS-1:0] tent_side,
  output logic                 final_valid,
  output logic [6:0]           final_dec
);

  localparam int GROUP_ENTRIES = 4;
  localparam int GROUPS = FINAL_DEPTH / GROUP_ENTRIES;
  localparam int SPREAD_LIMIT = 512;

  logic clear;
  logic restart_seen;
  logic clear_once;
  logic step;
  logic metric_enable;
  logic survivor_step;
  logic survivor_enable;

  logic [3:0] step_count;
  logic       tent_step;
  logic       final_step;
  logic       tent_pending;
  logic       final_pending;
  logic       tent_ready;
  logic       final_ready;

  logic [STATES-1:0][PM_BITS-1:0] path_metric;
  logic [STATES-1:0][PM_BITS-1:0] metric_next;
  logic [STATES-1:0][1:0]         decision;
  logic [STATES-1:0][1:0]         decision_next;
  logic [39:0]                    step_ub;
  logic [SIDE_BITS-1:0]           step_side;

  logic [SV_BITS-1:0]   survivor [STATES][FINAL_DEPTH];
  logic [SIDE_BITS-1:0] side_survivor [TENT_DEPTH];

  logic [1:0][2:0]         finalist_state_next;
  logic [1:0][2:0]         finalist_state;
  logic [1:0][PM_BITS-1:0] finalist_metric;
  logic [2:0]              best_state;

  function automatic logic [2:0] predecessor(input logic [2:0] state, input logic [1:0] branch);
    return {state[1] ^ branch[0], state[0] ^ branch[1], state[2]};
  endfunction

  // a modulo comparison is exact while the two values lie within 512 of each other
  function automatic logic below(input logic [PM_BITS-1:0] a, input logic [PM_BITS-1:0] b);
    logic [PM_BITS-1:0] difference;
    difference = a - b;
    return difference[PM_BITS-1];
  endfunction

  assign clear = !rst_n || restart;
  assign step = in_valid && !restart;

  // a restart held high clocks the cleared registers once, not in every cycle
  always_ff @(posedge clk) begin
    restart_seen <= restart;
  end

  assign clear_once = !rst_n || (restart && !restart_seen);
  assign metric_enable = in_valid || clear_once;
  assign survivor_enable = survivor_step || clear_once;

  // steps since restart
  always_ff @(posedge clk) begin
    if (clear) begin
      step_count <= 4'd0;
    end else if (step && step_count != 4'd15) begin
      step_count <= step_count + 4'd1;
    end
  end

  assign tent_step = step && (step_count >= 4'(TENT_DEPTH - 1));
  assign final_step = step && (step_count == 4'(FINAL_DEPTH - 1));

  always_ff @(posedge clk) begin
    if (clear) begin
      survivor_step <= 1'b0;
      tent_pending <= 1'b0;
      final_pending <= 1'b0;
      tent_ready <= 1'b0;
      final_ready <= 1'b0;
      tent_valid <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      survivor_step <= step;
      tent_pending <= tent_step;
      final_pending <= final_step;
      tent_ready <= tent_pending;
      final_ready <= final_pending;
      tent_valid <= tent_ready;
      final_valid <= final_ready;
    end
  end

  // add, compare four branches in parallel, select
  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      logic [3:0][PM_BITS-1:0] candidate;
      logic [3:0][3:0]         less;
      logic [3:0]              win;

      for (int u = 0; u < 4; u++) begin
        candidate[u] = path_metric[predecessor(3'(s), 2'(u))] + PM_BITS'(in_bm[BM_BITS * (2 * u + s / 4) +: BM_BITS]);
      end

      less = '0;
      for (int i = 1; i < 4; i++) begin
        for (int j = 0; j < i; j++) begin
          less[i][j] = below(candidate[i], candidate[j]);
        end
      end

      // the lowest branch wins a tie
      win[0] = !less[1][0] && !less[2][0] && !less[3][0];
      win[1] = less[1][0] && !less[2][1] && !less[3][1];
      win[2] = less[2][0] && less[2][1] && !less[3][2];
      win[3] = less[3][0] && less[3][1] && less[3][2];

      metric_next[s] = '0;
      for (int u = 0; u < 4; u++) begin
        metric_next[s] = metric_next[s] | (candidate[u] & {PM_BITS{win[u]}});
      end
      decision_next[s] = {win[2] || win[3], win[1] || win[3]};
    end
  end

  // path metrics and decisions, one clock gate per state
  for (genvar s = 0; s < STATES; s++) begin : g_state
    logic                metric_clk;
    logic [PM_BITS-1:0]  metric;
    logic [1:0]          branch;

    tceq_icg u_metric_gate (
      .clk         (clk),
      .enable      (metric_enable),
      .test_enable (scan_en),
      .gated_clk   (metric_clk)
    );

    always_ff @(posedge metric_clk) begin
      if (clear) begin
        metric <= '0;
        branch <= '0;
      end else begin
        metric <= metric_next[s];
        branch <= decision_next[s];
      end
    end

    assign path_metric[s] = metric;
    assign decision[s] = branch;
  end

  // uncoded bits and side-band of the step
  logic uncoded_clk;
  logic side_clk;

  tceq_icg u_uncoded_gate (
    .clk         (clk),
    .enable      (metric_enable),
    .test_enable (scan_en),
    .gated_clk   (uncoded_clk)
  );

  tceq_icg u_side_gate (
    .clk         (clk),
    .enable      (metric_enable),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge uncoded_clk) begin
    if (clear) begin
      step_ub <= '0;
    end else begin
      step_ub <= in_ub;
    end
  end

  always_ff @(posedge side_clk) begin
    if (clear) begin
      step_side <= '0;
    end else begin
      step_side <= in_side;
    end
  end

  // register exchange one cycle after the step, one clock gate per four entries of a state
  for (genvar s = 0; s < STATES; s++) begin : g_survivor
    logic [2:0]         chosen;
    logic [2:0]         label;
    logic [SV_BITS-1:0] entry_next [FINAL_DEPTH];

    assign chosen = predecessor(3'(s), decision[s]);
    assign label = {decision[s], 1'(s / 4)};
    assign entry_next[0] = {label, step_ub[5 * label +: 5]};

    for (genvar k = 1; k < FINAL_DEPTH; k++) begin : g_entry
      assign entry_next[k] = survivor[chosen][k - 1];
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic               survivor_clk;
      logic [SV_BITS-1:0] entry [GROUP_ENTRIES];

      tceq_icg u_survivor_gate (
        .clk         (clk),
        .enable      (survivor_enable),
        .test_enable (scan_en),
        .gated_clk   (survivor_clk)
      );

      always_ff @(posedge survivor_clk) begin
        for (int k = 0; k < GROUP_ENTRIES; k++) begin
          if (clear) begin
            entry[k] <= '0;
          end else begin
            entry[k] <= entry_next[GROUP_ENTRIES * g + k];
          end
        end
      end

      for (genvar k = 0; k < GROUP_ENTRIES; k++) begin : g_read
        assign survivor[s][GROUP_ENTRIES * g + k] = entry[k];
      end
    end
  end

  // side-band moves with the survivors, so entry k holds symbol n-k
  for (genvar k = 0; k < TENT_DEPTH; k++) begin : g_side
    logic                 entry_clk;
    logic [SIDE_BITS-1:0] side_next;
    logic [SIDE_BITS-1:0] side;

    if (k == 0) begin : g_first
      assign side_next = step_side;
    end else begin : g_later
      assign side_next = side_survivor[k - 1];
    end

    tceq_icg u_entry_gate (
      .clk         (clk),
      .enable      (survivor_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (clear) begin
        side <= '0;
      end else begin
        side <= side_next;
      end
    end

    assign side_survivor[k] = side;
  end

  // best state, first stage: one finalist of each four states
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [2:0] low_state;
      logic [2:0] high_state;

      low_state = 3'(4 * half);
      high_state = 3'(4 * half + 2);
      if (below(path_metric[4 * half + 1], path_metric[4 * half])) begin
        low_state = 3'(4 * half + 1);
      end
      if (below(path_metric[4 * half + 3], path_metric[4 * half + 2])) begin
        high_state = 3'(4 * half + 3);
      end

      if (below(path_metric[high_state], path_metric[low_state])) begin
        finalist_state_next[half] = high_state;
      end else begin
        finalist_state_next[half] = low_state;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      finalist_state[half] <= finalist_state_next[half];
      finalist_metric[half] <= path_metric[finalist_state_next[half]];
    end
  end

  // best state, second stage: the lowest state wins a tie
  assign best_state = below(finalist_metric[1], finalist_metric[0]) ? finalist_state[1] : finalist_state[0];

  always_ff @(posedge clk) begin
    tent_sv <= survivor[best_state][TENT_DEPTH - 1];
    tent_side <= side_survivor[TENT_DEPTH - 1];
    final_dec <= {survivor[best_state][FINAL_DEPTH - 1][7:6], survivor[best_state][FINAL_DEPTH - 1][4:0]};
  end

  // spread of the path metrics, as signed distances from state 0
  function automatic int metric_spread(input logic [STATES-1:0][PM_BITS-1:0] metric);
    int low;
    int high;
    int distance;
    low = 0;
    high = 0;
    for (int s = 1; s < STATES; s++) begin
      distance = int'(signed'(PM_BITS'(metric[s] - metric[0])));
      low = (distance < low) ? distance : low;
      high = (distance > high) ? distance : high;
    end
    return high - low;
  endfunction

  metric_loop : assert property (@(posedge clk) disable iff (!rst_n)
    step |=> path_metric == $past(metric_next));

  metric_hold : assert property (@(posedge clk) disable iff (!rst_n)
    !in_valid && !restart |=> $stable(path_metric));

  metric_range : assert property (@(posedge clk) disable iff (!rst_n)
    metric_spread(path_metric) < SPREAD_LIMIT);

endmodule
