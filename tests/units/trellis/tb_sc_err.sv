module tb_sc_err;

  `include "trellis_reference.svh"

  localparam int LATENCY = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        tent_valid = 1'b0;
  logic [7:0]  tent_sv = '0;
  logic [27:0] tent_y = '0;
  logic [1:0]  tent_tag = '0;
  logic        err_valid;
  logic [11:0] err_data;
  logic        err_half;

  always #5 clk = !clk;

  sc_err u_err (
    .clk        (clk),
    .rst_n      (rst_n),
    .tent_valid (tent_valid),
    .tent_sv    (tent_sv),
    .tent_y     (tent_y),
    .tent_tag   (tent_tag),
    .err_valid  (err_valid),
    .err_data   (err_data),
    .err_half   (err_half)
  );

  logic [11:0] due_error [$];
  logic        due_half [$];
  int          due_cycle [$];

  int cycle;
  int failures;
  int checked;
  logic [11:0] held_data;
  logic        held_half;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic monitor();
    if (err_valid) begin
      if (due_cycle.size() == 0) begin
        fail("error without a marked symbol");
      end else begin
        if (due_cycle[0] != cycle) begin
          fail($sformatf("error due at cycle %0d", due_cycle[0]));
        end
        if (err_data !== due_error[0] || err_half !== due_half[0]) begin
          fail($sformatf("error %h half %b, reference %h half %b", err_data, err_half, due_error[0], due_half[0]));
        end
        void'(due_error.pop_front());
        void'(due_half.pop_front());
        void'(due_cycle.pop_front());
        checked++;
      end
    end else if (rst_n) begin
      if (err_data !== held_data || err_half !== held_half) begin
        fail("error output changed without err_valid");
      end
      if (due_cycle.size() != 0 && due_cycle[0] <= cycle) begin
        fail("error missing");
        void'(due_error.pop_front());
        void'(due_half.pop_front());
        void'(due_cycle.pop_front());
      end
    end
    held_data = err_data;
    held_half = err_half;
  endtask

  task automatic tick();
    @(negedge clk);
    cycle++;
    monitor();
  endtask

  task automatic send(input logic [7:0] label, input logic [27:0] word, input logic [1:0] tag, input int gap);
    tent_valid = 1'b1;
    tent_sv = label;
    tent_y = word;
    tent_tag = tag;
    if (tag[0]) begin
      due_error.push_back(error_word(label, word));
      due_half.push_back(tag[1]);
      due_cycle.push_back(cycle + LATENCY);
    end
    tick();
    tent_valid = 1'b0;
    tent_sv = 8'($urandom);
    tent_y = 28'($urandom);
    tent_tag = 2'($urandom);
    repeat (gap) tick();
  endtask

  initial begin
    int symbol;
    failures = 0;
    cycle = 0;
    checked = 0;
    repeat (3) tick();
    rst_n = 1'b1;

    // every point with samples near it and far from it
    symbol = 0;
    for (int label = 0; label < 256; label++) begin
      for (int i = 0; i < 8; i++) begin
        int level [4];
        logic [27:0] word;
        label_levels(8'(label), level);
        for (int d = 0; d < 4; d++) begin
          int value;
          value = ideal_value(level[d]) + int'($urandom_range(32)) - 16;
          if (i >= 6) begin
            value = int'($urandom_range(127)) - 64;
          end
          word[7*d +: 7] = 7'(value);
        end
        send(8'(label), word, {1'(symbol >> 1), 1'(symbol)}, int'($urandom_range(3)));
        symbol++;
      end
    end

    // unmarked symbols give nothing
    for (int i = 0; i < 200; i++) begin
      send(8'($urandom), 28'($urandom), {1'($urandom), 1'b0}, int'($urandom_range(2)));
    end

    repeat (LATENCY + 2) tick();
    if (due_cycle.size() != 0) begin
      fail("errors never delivered");
    end

    $display("errors checked %0d", checked);
    if (failures == 0) begin
      $display("PASS tb_sc_err");
    end else begin
      $display("FAIL tb_sc_err: %0d failures", failures);
    end
    $finish;
  end

endmodule
