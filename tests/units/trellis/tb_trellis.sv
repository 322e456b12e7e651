module tb_trellis;

  `include "trellis_reference.svh"

  localparam int MAX_SYMBOLS = 4096;
  localparam int SIDE_BITS = 30;
  localparam int VIT_LATENCY = 3;
  localparam int ERR_LATENCY = 2;

  // noise kinds
  localparam int CLEAN = 0;
  localparam int NOISY = 1;
  localparam int WILD = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic restart = 1'b0;

  logic        smet_in_valid = 1'b0;
  logic [27:0] smet_in_y = '0;
  logic [1:0]  smet_in_tag = '0;
  logic        smet_out_valid;
  logic [63:0] smet_out_bm;
  logic [39:0] smet_out_ub;
  logic [27:0] smet_out_y;
  logic [1:0]  smet_out_tag;

  logic                 tent_valid;
  logic [7:0]           tent_sv;
  logic [SIDE_BITS-1:0] tent_side;
  logic                 final_valid;
  logic [6:0]           final_dec;

  logic        err_valid;
  logic [11:0] err_data;
  logic        err_half;

  always #5 clk = !clk;

  sc_smet u_smet (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (smet_in_valid),
    .in_y      (smet_in_y),
    .in_tag    (smet_in_tag),
    .out_valid (smet_out_valid),
    .out_bm    (smet_out_bm),
    .out_ub    (smet_out_ub),
    .out_y     (smet_out_y),
    .out_tag   (smet_out_tag)
  );

  sc_vit #(.SIDE_BITS(SIDE_BITS)) u_vit (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .restart     (restart),
    .in_valid    (smet_out_valid),
    .in_bm       (smet_out_bm),
    .in_ub       (smet_out_ub),
    .in_side     ({smet_out_tag, smet_out_y}),
    .tent_valid  (tent_valid),
    .tent_sv     (tent_sv),
    .tent_side   (tent_side),
    .final_valid (final_valid),
    .final_dec   (final_dec)
  );

  sc_err u_err (
    .clk        (clk),
    .rst_n      (rst_n),
    .tent_valid (tent_valid),
    .tent_sv    (tent_sv),
    .tent_y     (tent_side[27:0]),
    .tent_tag   (tent_side[29:28]),
    .err_valid  (err_valid),
    .err_data   (err_data),
    .err_half   (err_half)
  );

  // symbols of the current segment
  logic [6:0]  sent_data [MAX_SYMBOLS];
  logic [7:0]  sent_label [MAX_SYMBOLS];
  logic [27:0] sent_y [MAX_SYMBOLS];
  logic [7:0]  expected_tent [MAX_SYMBOLS];
  logic [6:0]  expected_final [MAX_SYMBOLS];
  int          step_cycle [MAX_SYMBOLS];
  int          sent;
  int          stepped;
  int          tents;
  int          finals;
  int          encoder_state;
  int          noise_kind;
  trellis_model model;

  // errors due from sc_err, with the cycle at which each is due
  logic [11:0] due_error [$];
  logic        due_half [$];
  int          due_cycle [$];

  int cycle;
  int failures;
  int checked_tents;
  int checked_finals;
  int checked_errors;
  int sent_errors_clean;
  int decoded_wrong;
  int max_spread;
  logic [11:0] held_data;
  logic        held_half;
  logic        held_known;

  // edges of two of the trellis clock gates
  int metric_edges = 0;
  int survivor_edges = 0;

  always @(posedge u_vit.g_state[0].metric_clk) begin
    metric_edges++;
  end

  always @(posedge u_vit.g_survivor[0].g_group[0].survivor_clk) begin
    survivor_edges++;
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int clamp7(input int value);
    if (value > 63) begin
      return 63;
    end
    if (value < -64) begin
      return -64;
    end
    return value;
  endfunction

  task automatic new_segment();
    sent = 0;
    stepped = 0;
    tents = 0;
    finals = 0;
    encoder_state = 0;
    model.restart();
  endtask

  // make the next symbol, run the reference on it
  task automatic make_symbol(output logic [27:0] word, output logic [1:0] tag);
    logic [6:0] data;
    logic [7:0] label;
    int level [4];
    data = 7'($urandom);
    label = encode(data, encoder_state);
    label_levels(label, level);
    for (int d = 0; d < 4; d++) begin
      int value;
      case (noise_kind)
        CLEAN: value = ideal_value(level[d]) + random_range(-3, 3);
        NOISY: value = clamp7(ideal_value(level[d]) + random_range(-14, 14));
        default: value = random_range(-64, 63);
      endcase
      word[7*d +: 7] = 7'(value);
    end
    tag = {1'(sent >> 1), 1'(sent)};
    sent_data[sent] = data;
    sent_label[sent] = label;
    sent_y[sent] = word;
    model.step(word);
    if (model.spread() > max_spread) begin
      max_spread = model.spread();
    end
    if (sent >= 3) begin
      expected_tent[sent - 3] = model.survivor[model.best_state()][3];
    end
    if (sent >= 15) begin
      logic [7:0] entry;
      entry = model.survivor[model.best_state()][15];
      expected_final[sent - 15] = {entry[7:6], entry[4:0]};
    end
    sent++;
  endtask

  // outputs of the cycle that just ended
  task automatic monitor();
    if (smet_out_valid) begin
      step_cycle[stepped] = cycle;
      stepped++;
    end

    if (tent_valid) begin
      int symbol;
      symbol = tents;
      if (symbol + 3 >= stepped) begin
        fail($sformatf("tentative decision %0d before its step", symbol));
      end else begin
        if (cycle != step_cycle[symbol + 3] + VIT_LATENCY) begin
          fail($sformatf("tentative decision %0d at cycle %0d, step at %0d", symbol, cycle, step_cycle[symbol + 3]));
        end
        if (tent_sv !== expected_tent[symbol]) begin
          fail($sformatf("tentative decision %0d is %h, reference %h", symbol, tent_sv, expected_tent[symbol]));
        end
        if (tent_side !== {1'(symbol >> 1), 1'(symbol), sent_y[symbol]}) begin
          fail($sformatf("side-band of %0d is %h", symbol, tent_side));
        end
        if (noise_kind == CLEAN && tent_sv !== sent_label[symbol]) begin
          fail($sformatf("tentative decision %0d is %h, sent %h", symbol, tent_sv, sent_label[symbol]));
        end
        if (tent_sv !== sent_label[symbol]) begin
          decoded_wrong++;
        end
        if (symbol[0]) begin
          due_error.push_back(error_word(tent_sv, sent_y[symbol]));
          due_half.push_back(1'(symbol >> 1));
          due_cycle.push_back(cycle + ERR_LATENCY);
        end
        checked_tents++;
      end
      tents++;
    end

    if (final_valid) begin
      int symbol;
      symbol = finals;
      if (symbol + 15 >= stepped) begin
        fail($sformatf("final decision %0d before its step", symbol));
      end else begin
        if (cycle != step_cycle[symbol + 15] + VIT_LATENCY) begin
          fail($sformatf("final decision %0d at cycle %0d, step at %0d", symbol, cycle, step_cycle[symbol + 15]));
        end
        if (final_dec !== expected_final[symbol]) begin
          fail($sformatf("final decision %0d is %h, reference %h", symbol, final_dec, expected_final[symbol]));
        end
        if (noise_kind == CLEAN && final_dec !== sent_data[symbol]) begin
          fail($sformatf("final decision %0d is %h, sent %h", symbol, final_dec, sent_data[symbol]));
        end
        checked_finals++;
      end
      finals++;
    end

    if (err_valid) begin
      if (due_cycle.size() == 0) begin
        fail("error without a marked tentative decision");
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
        checked_errors++;
      end
      held_data = err_data;
      held_half = err_half;
      held_known = 1'b1;
    end else begin
      if (held_known && (err_data !== held_data || err_half !== held_half)) begin
        fail("error output changed without err_valid");
      end
      if (due_cycle.size() != 0 && due_cycle[0] <= cycle) begin
        fail("error missing");
        void'(due_error.pop_front());
        void'(due_half.pop_front());
        void'(due_cycle.pop_front());
      end
    end
  endtask

  // one cycle: check what the last edge gave, then drive the next inputs
  task automatic tick();
    @(negedge clk);
    cycle++;
    monitor();
  endtask

  task automatic feed(input int count, input int min_gap, input int max_gap);
    for (int i = 0; i < count; i++) begin
      logic [27:0] word;
      logic [1:0] tag;
      make_symbol(word, tag);
      smet_in_valid = 1'b1;
      smet_in_y = word;
      smet_in_tag = tag;
      tick();
      smet_in_valid = 1'b0;
      smet_in_y = 28'($urandom);
      smet_in_tag = 2'($urandom);
      begin
        int gap;
        gap = random_range(min_gap, max_gap);
        if ($urandom_range(49) == 0) begin
          gap = random_range(20, 60);
        end
        repeat (gap) tick();
      end
    end
  endtask

  // counts of a segment that ends at this cycle: outputs three cycles after their step
  task automatic close_segment(input string name, input bit drained = 1'b1);
    int due_tents;
    int due_finals;
    due_tents = 0;
    due_finals = 0;
    for (int m = 0; m < stepped; m++) begin
      if (step_cycle[m] + VIT_LATENCY <= cycle) begin
        due_tents += (m >= 3) ? 1 : 0;
        due_finals += (m >= 15) ? 1 : 0;
      end
    end
    if (drained && stepped != sent) begin
      fail($sformatf("%s: %0d steps for %0d symbols", name, stepped, sent));
    end
    if (tents != due_tents || finals != due_finals) begin
      fail($sformatf("%s: %0d tentative and %0d final decisions, due %0d and %0d", name, tents, finals, due_tents, due_finals));
    end
  endtask

  // nothing of the closed segment may come out after the restart
  task automatic pulse_restart(input string name);
    close_segment(name);
    new_segment();
    restart = 1'b1;
    tick();
    restart = 1'b0;
  endtask

  task automatic drain();
    repeat (8) tick();
  endtask

  initial begin
    logic [7:0] label;
    int level [4];
    int state;

    model = new();
    failures = 0;
    cycle = 0;
    max_spread = 0;
    held_known = 1'b0;
    decoded_wrong = 0;

    // worked example of the specification
    state = 0;
    label = encode(7'b1011001, state);
    label_levels(label, level);
    if (label != 8'b100_11001 || state != 1 || ideal_value(level[0]) != 24 || ideal_value(level[1]) != -24 || ideal_value(level[2]) != -8 || ideal_value(level[3]) != 8) begin
      fail("worked example of the specification");
    end

    noise_kind = CLEAN;
    new_segment();
    repeat (4) tick();
    rst_n = 1'b1;
    repeat (2) tick();

    // back to back, no noise beyond the decision region
    feed(300, 0, 0);
    drain();
    pulse_restart("back to back");

    // gaps of 1 to 7 cycles
    feed(600, 1, 7);
    drain();
    pulse_restart("gaps");

    // gaps of 0 to 7 cycles
    feed(600, 0, 7);
    drain();
    pulse_restart("mixed gaps");

    // noise that makes wrong decisions, against the reference
    noise_kind = NOISY;
    feed(800, 0, 7);
    drain();
    pulse_restart("noisy");

    // samples anywhere in range: saturated metrics and many ties
    noise_kind = WILD;
    feed(800, 0, 3);
    drain();
    pulse_restart("wild");

    // restarts with steps still in flight
    for (int segment = 0; segment < 40; segment++) begin
      noise_kind = (segment % 3 == 0) ? NOISY : CLEAN;
      feed(random_range(0, 40), 0, 4);
      repeat (random_range(2, 9)) tick();
      pulse_restart($sformatf("segment %0d", segment));
    end

    // a gap clocks no trellis register; a restart held high clocks them once
    for (int segment = 0; segment < 4; segment++) begin
      int metric_before;
      int survivor_before;
      noise_kind = CLEAN;
      feed(random_range(20, 40), 0, 7);
      drain();
      metric_before = metric_edges;
      survivor_before = survivor_edges;
      repeat (random_range(1, 40)) tick();
      if (metric_edges != metric_before || survivor_edges != survivor_before) begin
        fail("trellis clocked in a gap");
      end
      close_segment($sformatf("held restart %0d", segment));
      new_segment();
      restart = 1'b1;
      repeat (random_range(1, 30)) tick();
      restart = 1'b0;
      tick();
      if (metric_edges != metric_before + 1 || survivor_edges != survivor_before + 1) begin
        fail($sformatf("held restart: %0d metric and %0d survivor clock edges", metric_edges - metric_before, survivor_edges - survivor_before));
      end
    end

    // reset in mid-stream
    noise_kind = NOISY;
    for (int segment = 0; segment < 6; segment++) begin
      feed(random_range(20, 60), 0, 3);
      close_segment($sformatf("reset %0d", segment), 1'b0);
      new_segment();
      due_error.delete();
      due_half.delete();
      due_cycle.delete();
      held_known = 1'b0;
      rst_n = 1'b0;
      repeat (random_range(1, 4)) tick();
      rst_n = 1'b1;
      if (err_data !== 12'h000 || err_half !== 1'b0) begin
        fail("error output after reset");
      end
      repeat (random_range(0, 3)) tick();
    end
    feed(200, 0, 7);
    drain();
    close_segment("after reset");

    if (due_cycle.size() != 0) begin
      fail("errors never delivered");
    end

    $display("tentative decisions checked %0d, final decisions %0d, errors %0d", checked_tents, checked_finals, checked_errors);
    $display("tentative decisions unlike the sent label (noisy and wild) %0d; largest path metric spread %0d", decoded_wrong, max_spread);
    if (failures == 0) begin
      $display("PASS tb_trellis");
    end else begin
      $display("FAIL tb_trellis: %0d failures", failures);
    end
    $finish;
  end

endmodule
