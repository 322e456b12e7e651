module tb_sc_smet;

  `include "trellis_reference.svh"

  localparam int LATENCY = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        in_valid = 1'b0;
  logic [27:0] in_y = '0;
  logic [1:0]  in_tag = '0;
  logic        out_valid;
  logic [63:0] out_bm;
  logic [39:0] out_ub;
  logic [27:0] out_y;
  logic [1:0]  out_tag;

  always #5 clk = !clk;

  sc_smet u_smet (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_y      (in_y),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_bm    (out_bm),
    .out_ub    (out_ub),
    .out_y     (out_y),
    .out_tag   (out_tag)
  );

  logic [27:0] due_y [$];
  logic [1:0]  due_tag [$];
  int          due_cycle [$];

  int cycle;
  int failures;
  int checked;
  int pair_ties;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic monitor();
    if (out_valid) begin
      if (due_cycle.size() == 0) begin
        fail("output without input");
      end else begin
        int metric [8];
        logic [4:0] uncoded [8];
        logic [27:0] word;
        word = due_y.pop_front();
        if (due_cycle[0] != cycle) begin
          fail($sformatf("output due at cycle %0d", due_cycle[0]));
        end
        subset_metrics(word, metric, uncoded);
        for (int z = 0; z < 8; z++) begin
          if (out_bm[8*z +: 8] !== 8'(metric[z]) || out_ub[5*z +: 5] !== uncoded[z]) begin
            fail($sformatf("y %h subset %0d: metric %0d bits %b, reference %0d bits %b", word, z, out_bm[8*z +: 8], out_ub[5*z +: 5], metric[z], uncoded[z]));
          end
        end
        if (out_y !== word || out_tag !== due_tag[0]) begin
          fail("side-band");
        end
        void'(due_tag.pop_front());
        void'(due_cycle.pop_front());
        checked++;
      end
    end else if (due_cycle.size() != 0 && due_cycle[0] <= cycle) begin
      fail("output missing");
      void'(due_y.pop_front());
      void'(due_tag.pop_front());
      void'(due_cycle.pop_front());
    end
  endtask

  task automatic tick();
    @(negedge clk);
    cycle++;
    monitor();
  endtask

  task automatic send(input logic [27:0] word, input int gap);
    in_valid = 1'b1;
    in_y = word;
    in_tag = 2'($urandom);
    due_y.push_back(word);
    due_tag.push_back(in_tag);
    due_cycle.push_back(cycle + LATENCY);
    tick();
    in_valid = 1'b0;
    in_y = 28'($urandom);
    repeat (gap) tick();
  endtask

  // a word whose two pairs tie for some subset
  function automatic bit has_pair_tie(input logic [27:0] word);
    for (int z = 0; z < 8; z++) begin
      int sums [2];
      for (int p = 0; p < 2; p++) begin
        int level [4];
        label_levels({3'(z), 1'(p), 4'b0000}, level);
        sums[p] = 0;
        for (int d = 0; d < 4; d++) begin
          sums[p] += level_metric(sample_of(word, d), nearest_level(sample_of(word, d), level[d]));
        end
      end
      if (sums[0] == sums[1]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    failures = 0;
    cycle = 0;
    checked = 0;
    pair_ties = 0;
    repeat (3) tick();
    rst_n = 1'b1;
    tick();

    // every sample value in every dimension, the others random
    for (int value = -64; value < 64; value++) begin
      for (int d = 0; d < 4; d++) begin
        logic [27:0] word;
        word = 28'($urandom);
        word[7*d +: 7] = 7'(value);
        send(word, 0);
      end
    end

    // the same value in all four dimensions: pairs often tie
    for (int value = -64; value < 64; value++) begin
      send({4{7'(value)}}, int'($urandom_range(2)));
    end

    // random words, random gaps
    for (int i = 0; i < 4000; i++) begin
      logic [27:0] word;
      word = 28'($urandom);
      pair_ties += has_pair_tie(word);
      send(word, int'($urandom_range(3)));
    end

    repeat (LATENCY + 2) tick();
    if (due_cycle.size() != 0) begin
      fail("outputs never delivered");
    end

    $display("metric words checked %0d, random words with a pair tie %0d", checked, pair_ties);
    if (failures == 0) begin
      $display("PASS tb_sc_smet");
    end else begin
      $display("FAIL tb_sc_smet: %0d failures", failures);
    end
    $finish;
  end

endmodule
