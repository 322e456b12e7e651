module tb_tceq_sc;
  import tceq_pkg::*;

  localparam int HALF_PERIOD = 625;
  localparam int DRIVE_DELAY = 100;
  localparam int LEVEL_STEP = 2 * LEVEL_UNIT;

  logic clk_dsp = 1'b0;
  logic rst_sync_n;
  logic div_clr;
  logic [SYMBOL_BITS-1:0] smp_data;
  logic smp_valid;
  logic smp_frame;
  logic smp_odd;
  logic [HIST_BITS-1:0] hist_data;
  logic hist_valid;
  logic hist_pop;
  logic [BEAT_BITS-1:0] tap_in_data;
  logic tap_in_valid;
  logic tap_cmd_save;
  logic tap_cmd_restore;
  logic [BEAT_BITS-1:0] tap_out_data;
  logic tap_out_valid;
  logic cfg_enable;
  logic cfg_freeze;
  logic [2:0] cfg_step;
  logic [DEC_BITS-1:0] dec_data;
  logic dec_valid;
  logic sts_busy;
  logic [3:0] scan_out;

  // the top's own clk_half, cleared through one register like the partition's
  logic top_clear;
  logic top_count;
  logic top_clk_half;

  int passed = 0;
  int failed = 0;

  logic [2:0] encoder_state = 3'd0;
  logic [SYMBOL_BITS-1:0] last_samples = '0;
  logic odd_next = 1'b0;
  logic [DEC_BITS-1:0] sent [$];
  logic [DEC_BITS-1:0] decided [$];
  logic [HIST_BITS-1:0] history [$];
  logic [BEAT_BITS-1:0] saved [$];
  int gain = 4;
  int cycle = 0;
  int load_cycle = -1;
  int first_write_after_load = -1;
  int pops = 0;
  int tap_writes = 0;
  int marked_sent = 0;

  always #(HALF_PERIOD) clk_dsp = !clk_dsp;

  always_ff @(posedge clk_dsp) begin
    top_clear <= div_clr;
    top_count <= top_clear ? 1'b0 : !top_count;
  end

  ICGx2_ASAP7_75t_L u_top_divider (
    .CLK  (clk_dsp),
    .ENA  (top_count),
    .SE   (1'b0),
    .GCLK (top_clk_half)
  );

  tceq_sc dut (
    .clk_dsp         (clk_dsp),
    .rst_sync_n      (rst_sync_n),
    .div_clr         (div_clr),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_frame       (smp_frame),
    .smp_odd         (smp_odd),
    .hist_data       (hist_data),
    .hist_valid      (hist_valid),
    .hist_pop        (hist_pop),
    .tap_in_data     (tap_in_data),
    .tap_in_valid    (tap_in_valid),
    .tap_cmd_save    (tap_cmd_save),
    .tap_cmd_restore (tap_cmd_restore),
    .tap_out_data    (tap_out_data),
    .tap_out_valid   (tap_out_valid),
    .cfg_enable      (cfg_enable),
    .cfg_freeze      (cfg_freeze),
    .cfg_step        (cfg_step),
    .dec_data        (dec_data),
    .dec_valid       (dec_valid),
    .sts_busy        (sts_busy),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  // history fifo of the top: the pop takes effect at the next top clk_half edge; none in reset
  always @(posedge top_clk_half) begin
    logic popped;
    popped = (hist_pop === 1'b1) && (rst_sync_n === 1'b1);
    #(DRIVE_DELAY);
    if (popped) begin
      pops++;
      if (history.size() == 0) begin
        $error("pop of an empty history");
      end else begin
        void'(history.pop_front());
      end
    end
    show_history();
  end

  always @(posedge clk_dsp) begin
    if (rst_sync_n === 1'b1 && dec_valid === 1'b1) begin
      decided.push_back(dec_data);
    end
    cycle++;
    if (dut.restore_load === 1'b1) begin
      load_cycle = cycle;
      first_write_after_load = -1;
    end
    if (dut.tap_write === 1'b1) begin
      tap_writes++;
      if (load_cycle >= 0 && first_write_after_load < 0) begin
        first_write_after_load = cycle;
      end
    end
  end

  always @(posedge top_clk_half) begin
    if (tap_out_valid === 1'b1) begin
      saved.push_back(tap_out_data);
    end
  end

  function automatic void show_history();
    hist_valid = (history.size() != 0);
    hist_data = hist_valid ? history[0] : '0;
  endfunction

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("check failed: %s", name);
    end
  endfunction

  // received value of a level index, ideal at gain 4 (quarters)
  function automatic logic [SAMPLE_BITS-1:0] level(input logic [1:0] index);
    return SAMPLE_BITS'((LEVEL_STEP * int'(index) - 3 * LEVEL_UNIT) * gain / 4);
  endfunction

  function automatic int main_tap(input logic [BEAT_BITS-1:0] beat, input int filter);
    return int'(signed'(beat[2 * TAP_BITS * filter +: TAP_BITS]));
  endfunction

  // 4d code of the specification: one symbol's on-time sample pair {Y, X}, each {Q, I}
  function automatic logic [2*2*SAMPLE_BITS-1:0] encode(input logic [DEC_BITS-1:0] d);
    logic u1;
    logic u0;
    logic [2:0] z;
    logic [1:0] cx;
    logic [1:0] cy;
    u1 = d[6];
    u0 = d[5];
    z = {u1, u0, encoder_state[0]};
    cx = {1'b0, z[2]};
    cy = {z[1], z[0] ^ z[1] ^ z[2]};
    if (d[4]) begin
      cx = cx ^ 2'd3;
      cy = cy ^ 2'd3;
    end
    encoder_state = {encoder_state[0], encoder_state[2] ^ u0, encoder_state[1] ^ u1};
    return {level({d[0], cy[0]}), level({d[1], cy[1]}), level({d[2], cx[0]}), level({d[3], cx[1]})};
  endfunction

  task automatic dsp_cycles(input int count);
    repeat (count) begin
      @(posedge clk_dsp);
      #(DRIVE_DELAY);
    end
  endtask

  task automatic half_cycles(input int count);
    repeat (count) begin
      @(posedge top_clk_half);
      #(DRIVE_DELAY);
    end
  endtask

  // one valid symbol with random bits; the sample between symbols is a random ideal point
  task automatic send_symbol(input bit frame);
    logic [DEC_BITS-1:0] d;
    logic [23:0] on_time;
    logic [23:0] between;
    logic [SYMBOL_BITS-1:0] samples;
    d = DEC_BITS'($urandom);
    on_time = encode(d);
    between = {level(2'($urandom)), level(2'($urandom)), level(2'($urandom)), level(2'($urandom))};
    samples = {between[23:12], on_time[23:12], between[11:0], on_time[11:0]};
    @(posedge clk_dsp);
    #(DRIVE_DELAY);
    smp_valid = 1'b1;
    smp_frame = frame;
    smp_odd = odd_next;
    smp_data = samples;
    if (odd_next) begin
      // window w[0..3] = s[2n+1], s[2n], s[2n-1], s[2n-2], w[0] in the low bits
      history.push_back({last_samples[35:24], last_samples[47:36], samples[35:24], samples[47:36],
                         last_samples[11:0], last_samples[23:12], samples[11:0], samples[23:12]});
      marked_sent++;
      show_history();
    end
    sent.push_back(d);
    last_samples = samples;
    odd_next = !odd_next;
  endtask

  task automatic idle(input int count);
    @(posedge clk_dsp);
    #(DRIVE_DELAY);
    smp_valid = 1'b0;
    smp_frame = 1'b0;
    smp_odd = 1'b0;
    if (count > 1) begin
      dsp_cycles(count - 1);
    end
  endtask

  // a stream of whole pairs, a frame start every frame_pairs pairs
  task automatic send_stream(input int pairs, input int frame_pairs);
    for (int pair = 0; pair < pairs; pair++) begin
      send_symbol(pair % frame_pairs == 0);
      send_symbol(1'b0);
    end
    idle(1);
  endtask

  task automatic restore(input logic [BEAT_BITS-1:0] beats [TAPS]);
    for (int k = 0; k < TAPS; k++) begin
      @(posedge top_clk_half);
      #(DRIVE_DELAY);
      tap_in_valid = 1'b1;
      tap_in_data = beats[k];
    end
    @(posedge top_clk_half);
    #(DRIVE_DELAY);
    tap_in_valid = 1'b0;
    tap_cmd_restore = 1'b1;
    @(posedge top_clk_half);
    #(DRIVE_DELAY);
    tap_cmd_restore = 1'b0;
  endtask

  task automatic save_and_compare(input logic [BEAT_BITS-1:0] expected [TAPS], input string name);
    saved.delete();
    @(posedge top_clk_half);
    #(DRIVE_DELAY);
    tap_cmd_save = 1'b1;
    @(posedge top_clk_half);
    #(DRIVE_DELAY);
    tap_cmd_save = 1'b0;
    half_cycles(TAPS + 2);
    check(saved.size() == TAPS, {name, ": beat count"});
    for (int k = 0; k < TAPS && k < saved.size(); k++) begin
      check(saved[k] == expected[k], $sformatf("%s: beat %0d", name, k));
    end
  endtask

  task automatic wait_not_busy(input int limit);
    int cycles;
    cycles = 0;
    while (sts_busy !== 1'b0 && cycles < limit) begin
      dsp_cycles(1);
      cycles++;
    end
  endtask

  function automatic void random_beats(output logic [BEAT_BITS-1:0] beats [TAPS]);
    for (int k = 0; k < TAPS; k++) begin
      beats[k] = BEAT_BITS'({$urandom, $urandom});
    end
  endfunction

  initial begin
    logic [BEAT_BITS-1:0] reset_beats [TAPS];
    logic [BEAT_BITS-1:0] pattern [TAPS];
    int first;
    int pops_before;
    int decisions_before;

    // the design's assertions wait for the reset: a random start state breaks them at the first
    // edges, before the reset reaches the registers (as in the top's bench)
    $assertoff;
    rst_sync_n = 1'b0;
    div_clr = 1'b0;
    smp_data = '0;
    smp_valid = 1'b0;
    smp_frame = 1'b0;
    smp_odd = 1'b0;
    tap_in_data = '0;
    tap_in_valid = 1'b0;
    tap_cmd_save = 1'b0;
    tap_cmd_restore = 1'b0;
    cfg_enable = 1'b0;
    cfg_freeze = 1'b0;
    cfg_step = 3'd3;
    show_history();

    // reset: div_clr 8 cycles after release, reset held 16 cycles
    dsp_cycles(4);
    $asserton;
    dsp_cycles(4);
    div_clr = 1'b1;
    dsp_cycles(1);
    div_clr = 1'b0;
    dsp_cycles(8);
    rst_sync_n = 1'b1;
    dsp_cycles(8);

    check(!$isunknown({hist_pop, tap_out_valid, tap_out_data, dec_valid, dec_data, sts_busy, scan_out}),
          "outputs defined after reset");

    // taps after reset
    for (int k = 0; k < TAPS; k++) begin
      reset_beats[k] = (k == 1) ? {7'd0, 7'd32, 14'd0, 14'd0, 7'd0, 7'd32} : '0;
    end
    save_and_compare(reset_beats, "save after reset");

    // clean ideal samples through identity taps while the lms adapts, with gaps of both phases
    cfg_enable = 1'b1;
    odd_next = 1'b0;
    send_stream(40, 16);
    idle(41);
    send_stream(30, 16);
    idle(40);
    send_stream(60, 16);
    idle(60);

    // the first symbol after the enable gives no output, the last 15 stay in the survivors,
    // and the last three marked-symbol windows wait for their tentative decisions
    first = 1;
    check(decided.size() == sent.size() - first - (FINAL_DEPTH - 1), "decision count");
    for (int i = 0; i < decided.size(); i++) begin
      check(decided[i] == sent[first + i], $sformatf("decision %0d", i));
    end
    check(history.size() == 2, "one pop per decided marked symbol");
    check(tap_writes > 0, "taps written back");
    save_and_compare(reset_beats, "identity taps kept under zero error");

    // disable right after a stream, as the top does: no pop taken later than the second clk_half
    // edge after it, no decision after it, and a second enable decodes again from its first symbol
    // (both phases of clk_half; the write_into_open_gate assertion checks the last write-backs)
    for (int phase = 0; phase < 2; phase++) begin
      cfg_enable = 1'b1;
      odd_next = 1'b0;
      idle(phase + 1);
      send_stream(20, 16);
      cfg_enable = 1'b0;
      dsp_cycles(4);
      history.delete();
      show_history();
      pops_before = pops;
      decisions_before = decided.size();
      dsp_cycles(40);
      check(pops == pops_before, "no pop after the disable");
      check(decided.size() == decisions_before, "no decision after the disable");
    end
    sent.delete();
    decided.delete();
    cfg_enable = 1'b1;
    odd_next = 1'b0;
    send_stream(30, 16);
    idle(40);
    check(decided.size() == sent.size() - first - (FINAL_DEPTH - 1), "decision count after the second enable");
    for (int i = 0; i < decided.size(); i++) begin
      check(decided[i] == sent[first + i], $sformatf("decision %0d after the second enable", i));
    end
    check(history.size() == 2, "one pop per decided marked symbol after the second enable");

    // disable, restore while disabled
    cfg_enable = 1'b0;
    dsp_cycles(4);
    history.delete();
    show_history();
    random_beats(pattern);
    restore(pattern);
    wait_not_busy(16);
    check(sts_busy === 1'b0, "restore while disabled loads at once");
    save_and_compare(pattern, "restore while disabled");

    // restore while enabled and frozen: loads at the next frame start
    random_beats(pattern);
    cfg_freeze = 1'b1;
    cfg_enable = 1'b1;
    odd_next = 1'b0;
    send_symbol(1'b1);
    send_symbol(1'b0);
    fork
      restore(pattern);
      for (int pair = 0; pair < 12; pair++) begin
        send_symbol(1'b0);
        send_symbol(1'b0);
      end
    join
    check(sts_busy === 1'b1, "restore while enabled waits for the frame");
    send_symbol(1'b1);
    send_symbol(1'b0);
    idle(1);
    wait_not_busy(8);
    check(sts_busy === 1'b0, "restore while enabled loads at the frame");
    idle(40);
    save_and_compare(pattern, "restore while enabled");

    // accumulators follow the restore: small updates round back to the restored taps
    cfg_enable = 1'b0;
    dsp_cycles(4);
    history.delete();
    show_history();
    random_beats(pattern);
    restore(pattern);
    wait_not_busy(16);
    cfg_freeze = 1'b0;
    cfg_step = 3'd0;
    cfg_enable = 1'b1;
    odd_next = 1'b0;
    tap_writes = 0;
    send_stream(30, 30);
    idle(40);
    check(tap_writes > 0, "taps written back after the restore");
    save_and_compare(pattern, "accumulators loaded by the restore");

    // a gain of 5/4 on the samples: the updates pull the main taps below unity
    cfg_enable = 1'b0;
    dsp_cycles(4);
    history.delete();
    show_history();
    restore(reset_beats);
    wait_not_busy(16);
    gain = 5;
    cfg_step = 3'd7;
    cfg_enable = 1'b1;
    odd_next = 1'b0;
    sent.delete();
    decided.delete();
    send_stream(120, 32);
    idle(40);
    for (int i = 0; i < decided.size(); i++) begin
      check(decided[i] == sent[first + i], $sformatf("decision %0d at gain 5/4", i));
    end
    saved.delete();
    @(posedge top_clk_half);
    #(DRIVE_DELAY);
    tap_cmd_save = 1'b1;
    @(posedge top_clk_half);
    #(DRIVE_DELAY);
    tap_cmd_save = 1'b0;
    half_cycles(TAPS + 2);
    check(main_tap(saved[1], 0) inside {[24:29]}, $sformatf("hXX[1] adapted to %0d", main_tap(saved[1], 0)));
    check(main_tap(saved[1], 3) inside {[24:29]}, $sformatf("hYY[1] adapted to %0d", main_tap(saved[1], 3)));

    // restore while adapting: the load wins, then no write-back for RESTORE_HOLD core cycles
    random_beats(pattern);
    for (int k = 0; k < TAPS; k++) begin
      pattern[k][TAP_BITS-1:0] = 7'd26;
      pattern[k][BEAT_BITS-TAP_BITS-1 -: TAP_BITS] = 7'd26;
    end
    fork
      send_stream(64, 32);
      begin
        dsp_cycles(30);
        restore(pattern);
        while (sts_busy !== 1'b0) begin
          dsp_cycles(1);
        end
        save_and_compare(pattern, "restore while adapting");
      end
    join
    idle(40);
    check(first_write_after_load - load_cycle > RESTORE_HOLD,
          $sformatf("no write-back for %0d cycles after the load", first_write_after_load - load_cycle - 1));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "partition unit test failed");
    end
    $display("PASS tb_tceq_sc");
    $finish;
  end

endmodule
