module tb_top_tapstore;

  import tceq_pkg::*;

  localparam int DSP_HALF_PS = 625;

  logic clk_dsp = 1'b0;
  logic rst_n = 1'b0;
  logic clk_half;
  logic clk_qtr;
  logic half_last;
  logic qtr_last;
  logic rst_top_n;
  logic [7:0] part_rst_n;
  logic [7:0] part_div_clr;

  logic cmd_request = 1'b0;
  logic cmd_save = 1'b0;
  logic cmd_restore = 1'b0;
  logic [2:0] cmd_lane = '0;
  logic [5:0] cmd_leaf = '0;
  logic [7:0][BEAT_BITS-1:0] tap_out_data = '0;
  logic [7:0] tap_out_valid = '0;
  logic [7:0] sts_busy = '0;
  logic [BEAT_BITS-1:0] tap_in_data;
  logic [7:0] tap_in_valid;
  logic [7:0] tap_cmd_save;
  logic [7:0] tap_cmd_restore;
  logic store_busy;
  logic store_error;
  logic store_sequence;
  logic [63:0] leaf_valid;
  logic ram_enable;
  logic ram_write_enable;
  logic [5:0] ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;

  always #(DSP_HALF_PS) clk_dsp = ~clk_dsp;

  top_clk u_clk (
    .clk_dsp      (clk_dsp),
    .rst_n        (rst_n),
    .div_align    (1'b0),
    .scan_mode    (1'b0),
    .clk_half     (clk_half),
    .clk_qtr      (clk_qtr),
    .half_last    (half_last),
    .qtr_last     (qtr_last),
    .rst_top_n    (rst_top_n),
    .part_rst_n   (part_rst_n),
    .part_div_clr (part_div_clr)
  );

  top_tapstore u_tapctl (
    .clk_half         (clk_half),
    .rst_n            (rst_top_n),
    .cmd_request      (cmd_request),
    .cmd_save         (cmd_save),
    .cmd_restore      (cmd_restore),
    .cmd_lane         (cmd_lane),
    .cmd_leaf         (cmd_leaf),
    .tap_out_data     (tap_out_data),
    .tap_out_valid    (tap_out_valid),
    .sts_busy         (sts_busy),
    .tap_in_data      (tap_in_data),
    .tap_in_valid     (tap_in_valid),
    .tap_cmd_save     (tap_cmd_save),
    .tap_cmd_restore  (tap_cmd_restore),
    .store_busy       (store_busy),
    .store_error      (store_error),
    .store_sequence   (store_sequence),
    .leaf_valid       (leaf_valid),
    .store_word       (),
    .ram_enable       (ram_enable),
    .ram_write_enable (ram_write_enable),
    .ram_address      (ram_address),
    .ram_write_data   (ram_write_data),
    .ram_read_data    (ram_read_data)
  );

  tceq_tap_ram u_tapstore (
    .clk          (clk_half),
    .enable       (ram_enable),
    .write_enable (ram_write_enable),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  int failures = 0;
  bit started = 1'b0;
  int writes = 0;
  int reads = 0;

  task automatic fail(input string what);
    failures++;
    $display("FAIL at %0t: %s", $realtime, what);
  endtask

  // the taps a partition holds: beat k of lane i in its current version
  logic [BEAT_BITS-1:0] taps [8][TAPS];
  logic [BEAT_BITS-1:0] received [8][$];
  logic [BEAT_BITS-1:0] restore_expected [TAPS];
  int restore_lane = -1;
  int busy_cycles [8];
  // sts_busy rises at the edge that samples tap_cmd_restore or, at the latest, at the next one
  bit rise_late [8];
  int save_delay = 1;

  // partition stand-in on clk_half: sends its taps after tap_cmd_save, takes beats and a restore
  always @(posedge clk_half) begin
    logic [7:0] in_valid;
    logic [BEAT_BITS-1:0] in_data;
    logic [7:0] restore_seen;
    in_valid = tap_in_valid;
    in_data = tap_in_data;
    restore_seen = tap_cmd_restore;
    #10;
    if (!started) begin
      in_valid = '0;
      restore_seen = '0;
    end
    if ($countones(in_valid) > 1) fail("beats to two lanes");
    for (int i = 0; i < 8; i++) begin
      if (in_valid[i]) received[i].push_back(in_data);
      if (restore_seen[i]) begin
        if (i != restore_lane) fail($sformatf("restore to lane %0d", i));
        if (received[i].size() != TAPS) fail($sformatf("lane %0d received %0d beats", i, received[i].size()));
        for (int k = 0; k < TAPS && k < received[i].size(); k++) begin
          if (received[i][k] !== restore_expected[k]) fail($sformatf("lane %0d beat %0d restored wrong", i, k));
        end
        received[i].delete();
        busy_cycles[i] = $urandom_range(6);
        rise_late[i] = $urandom_range(1);
      end else begin
        rise_late[i] = 1'b0;
      end
      if (!rise_late[i]) begin
        sts_busy[i] = busy_cycles[i] > 0;
        if (busy_cycles[i] > 0) busy_cycles[i]--;
      end
    end
  end

  // save beats in consecutive cycles, save_delay cycles after tap_cmd_save
  int save_beat [8] = '{default: -1};
  int save_hold [8];
  always @(posedge clk_half) begin
    logic [7:0] save_seen;
    save_seen = started ? tap_cmd_save : '0;
    #10;
    for (int i = 0; i < 8; i++) begin
      tap_out_valid[i] = 1'b0;
      tap_out_data[i] = {BEAT_BITS{1'bx}};
      if (save_beat[i] >= 0) begin
        if (save_hold[i] > 0) save_hold[i]--;
        if (save_hold[i] == 0) begin
          tap_out_valid[i] = 1'b1;
          tap_out_data[i] = taps[i][save_beat[i]];
          save_beat[i]++;
          if (save_beat[i] == TAPS) save_beat[i] = -1;
        end
      end
      if (save_seen[i]) begin
        save_beat[i] = 0;
        save_hold[i] = save_delay;
      end
    end
  end

  // memory accesses: one write per save, one read per restore
  always @(posedge clk_half) begin
    if (ram_enable === 1'b1 && ram_write_enable === 1'b1) writes++;
    if (ram_enable === 1'b1 && ram_write_enable === 1'b0) reads++;
  end

  // a command for one clk_half cycle, as the register slave sends it
  task automatic command(input bit save, input int lane, input int leaf);
    logic previous_sequence;
    @(posedge clk_half);
    #20;
    previous_sequence = store_sequence;
    cmd_request = 1'b1;
    cmd_save = save;
    cmd_restore = !save;
    cmd_lane = 3'(lane);
    cmd_leaf = 6'(leaf);
    @(posedge clk_half);
    #20;
    cmd_request = 1'b0;
    cmd_save = 1'bx;
    cmd_restore = 1'bx;
    if (store_sequence === previous_sequence) fail("command not counted");
  endtask

  task automatic save(input int lane, input int leaf);
    int writes_before;
    writes_before = writes;
    for (int k = 0; k < TAPS; k++) taps[lane][k] = {$urandom, $urandom};
    command(1'b1, lane, leaf);
    if (!store_busy) fail("save not busy");
    while (store_busy) @(posedge clk_half);
    if (writes != writes_before + 1) fail($sformatf("save made %0d writes", writes - writes_before));
    if (!leaf_valid[leaf]) fail($sformatf("leaf %0d not marked valid", leaf));
    if (store_error) fail("save with error");
  endtask

  task automatic restore(input int lane, input int leaf, input int source_lane,
                         input logic [BEAT_BITS-1:0] source [TAPS]);
    int reads_before;
    reads_before = reads;
    restore_lane = lane;
    for (int k = 0; k < TAPS; k++) restore_expected[k] = source[k];
    command(1'b0, lane, leaf);
    if (!store_busy) fail("restore not busy");
    while (store_busy) @(posedge clk_half);
    #10;
    if (sts_busy[lane]) fail("restore ended while the partition is still loading");
    if (reads != reads_before + 1) fail($sformatf("restore made %0d reads", reads - reads_before));
    if (store_error) fail("restore with error");
    restore_lane = -1;
  endtask

  logic [BEAT_BITS-1:0] set_a [TAPS];
  logic [BEAT_BITS-1:0] set_b [TAPS];
  logic [BEAT_BITS-1:0] set_c [TAPS];

  initial begin
    $assertoff;
    repeat (4) @(posedge clk_dsp);
    #100 rst_n = 1'b1;
    wait (rst_top_n === 1'b1);
    repeat (4) @(posedge clk_half);
    $asserton;
    started = 1'b1;
    if (leaf_valid !== '0 || store_busy !== 1'b0 || store_error !== 1'b0) fail("status after reset");

    // save two leaves from two lanes
    save(2, 5);
    set_a = taps[2];
    save_delay = 3;
    save(6, 40);
    set_b = taps[6];
    if (leaf_valid !== (64'd1 << 5 | 64'd1 << 40)) fail("leaf valid bits");

    // restore each into other lanes, the later leaf first
    restore(1, 40, 6, set_b);
    restore(7, 5, 2, set_a);

    // a restore of an empty leaf sends nothing and sets the error
    restore_lane = 3;
    command(1'b0, 3, 9);
    repeat (8) @(posedge clk_half);
    if (!store_error) fail("empty leaf without error");
    if (store_busy) fail("empty leaf left busy");
    if (received[3].size() != 0) fail("empty leaf sent beats");

    // the next command clears it; a save over a leaf replaces its taps
    save_delay = 1;
    save(4, 5);
    set_c = taps[4];
    if (store_error) fail("error not cleared by the next command");
    restore(0, 5, 4, set_c);
    restore(5, 40, 6, set_b);

    // four more leaves, each restored into another lane
    for (int leaf = 60; leaf < 64; leaf++) save(leaf % 8, leaf);
    for (int leaf = 60; leaf < 64; leaf++) begin
      logic [BEAT_BITS-1:0] held [TAPS];
      held = taps[leaf % 8];
      restore((leaf + 3) % 8, leaf, leaf % 8, held);
    end

    repeat (10) @(posedge clk_half);
    $display("tb_top_tapstore: %0d writes, %0d reads", writes, reads);
    if (failures == 0) $display("PASS tb_top_tapstore");
    else $error("tb_top_tapstore: %0d failures", failures);
    $finish;
  end

endmodule
