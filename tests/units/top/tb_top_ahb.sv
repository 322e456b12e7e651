module tb_top_ahb;

  import tceq_pkg::*;

  localparam int DSP_HALF_PS = 625;
  // hclk is asynchronous: a period that walks across the clk_dsp phases
  localparam int HCLK_HALF_PS = 2017;
  localparam int DRIVE_PS = 600;
  localparam int LAG_LIMIT = 16;
  localparam logic [11:0] ENABLE = 12'h000;
  localparam logic [11:0] FREEZE = 12'h004;
  localparam logic [11:0] STEP = 12'h008;
  localparam logic [11:0] LEAF0 = 12'h010;
  localparam logic [11:0] TAPCMD = 12'h030;
  localparam logic [11:0] TAPSTS = 12'h034;
  localparam logic [11:0] LEAFVLD0 = 12'h038;
  localparam logic [11:0] LEAFVLD1 = 12'h03C;
  localparam logic [11:0] STATUS = 12'h040;
  localparam logic [11:0] ID = 12'h044;

  logic clk_dsp = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic clk_half;
  logic clk_qtr;
  logic half_last;
  logic qtr_last;
  logic rst_top_n;
  logic [7:0] part_rst_n;
  logic [7:0] part_div_clr;

  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;

  logic transfer_req;
  logic transfer_ack;
  logic dsp_in_reset;
  logic [7:0] image_enable;
  logic [7:0] image_freeze;
  logic [23:0] image_step;
  logic [7:0][5:0] image_leaf;
  logic command_flag;
  logic command_save;
  logic command_restore;
  logic [2:0] command_lane;
  logic status_req;
  logic status_ack;
  logic snapshot_busy;
  logic snapshot_error;
  logic snapshot_sequence;
  logic [63:0] snapshot_leaf_valid;
  logic [tceq_pkg::TAPS*tceq_pkg::BEAT_BITS-1:0] snapshot_word;
  logic [tceq_pkg::TAPS*tceq_pkg::BEAT_BITS-1:0] store_word;
  logic [7:0] reg_enable;
  logic [7:0] reg_freeze;
  logic [23:0] reg_step;
  logic cmd_request;
  logic cmd_save;
  logic cmd_restore;
  logic [2:0] cmd_lane;
  logic [5:0] cmd_leaf;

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
  always #(HCLK_HALF_PS) hclk = ~hclk;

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

  top_ahb u_ahb (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_sel             (ahb_sel),
    .ahb_addr            (ahb_addr),
    .ahb_trans           (ahb_trans),
    .ahb_write           (ahb_write),
    .ahb_size            (ahb_size),
    .ahb_wdata           (ahb_wdata),
    .ahb_ready           (ahb_readyout),
    .ahb_readyout        (ahb_readyout),
    .ahb_resp            (ahb_resp),
    .ahb_rdata           (ahb_rdata),
    .transfer_req        (transfer_req),
    .image_enable        (image_enable),
    .image_freeze        (image_freeze),
    .image_step          (image_step),
    .image_leaf          (image_leaf),
    .command_flag        (command_flag),
    .command_save        (command_save),
    .command_restore     (command_restore),
    .command_lane        (command_lane),
    .transfer_ack        (transfer_ack),
    .dsp_in_reset        (dsp_in_reset),
    .status_req          (status_req),
    .status_ack          (status_ack),
    .snapshot_busy       (snapshot_busy),
    .snapshot_error      (snapshot_error),
    .snapshot_sequence   (snapshot_sequence),
    .snapshot_leaf_valid (snapshot_leaf_valid),
    .snapshot_word       (snapshot_word)
  );

  top_regs u_regs (
    .clk_dsp             (clk_dsp),
    .rst_n               (rst_top_n),
    .half_last           (half_last),
    .transfer_req        (transfer_req),
    .image_enable        (image_enable),
    .image_freeze        (image_freeze),
    .image_step          (image_step),
    .image_leaf          (image_leaf),
    .command_flag        (command_flag),
    .command_save        (command_save),
    .command_restore     (command_restore),
    .command_lane        (command_lane),
    .transfer_ack        (transfer_ack),
    .dsp_in_reset        (dsp_in_reset),
    .status_req          (status_req),
    .status_ack          (status_ack),
    .snapshot_busy       (snapshot_busy),
    .snapshot_error      (snapshot_error),
    .snapshot_sequence   (snapshot_sequence),
    .snapshot_leaf_valid (snapshot_leaf_valid),
    .snapshot_word       (snapshot_word),
    .store_busy          (store_busy),
    .store_error         (store_error),
    .store_sequence      (store_sequence),
    .leaf_valid          (leaf_valid),
    .store_word          (store_word),
    .reg_enable          (reg_enable),
    .reg_freeze          (reg_freeze),
    .reg_step            (reg_step),
    .cmd_request         (cmd_request),
    .cmd_save            (cmd_save),
    .cmd_restore         (cmd_restore),
    .cmd_lane            (cmd_lane),
    .cmd_leaf            (cmd_leaf)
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
    .store_word       (store_word),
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
  int transfers = 0;
  int errors = 0;
  int most_waits = 0;
  int commands = 0;

  task automatic fail(input string what);
    failures++;
    $display("FAIL at %0t: %s", $realtime, what);
  endtask

  // partition stand-in: save beats one cycle after tap_cmd_save, a short load after tap_cmd_restore
  int save_beat [8] = '{default: -1};
  int load_cycles [8];
  always @(posedge clk_half) begin
    logic [7:0] save_seen;
    logic [7:0] restore_seen;
    save_seen = tap_cmd_save;
    restore_seen = tap_cmd_restore;
    #10;
    for (int i = 0; i < 8; i++) begin
      tap_out_valid[i] = 1'b0;
      if (save_beat[i] >= 0) begin
        tap_out_valid[i] = 1'b1;
        tap_out_data[i] = {8'(i), 8'(save_beat[i]), 40'hC0FFEE0000};
        save_beat[i]++;
        if (save_beat[i] == TAPS) save_beat[i] = -1;
      end
      if (save_seen[i]) save_beat[i] = 0;
      if (restore_seen[i]) load_cycles[i] = 40;
      sts_busy[i] = load_cycles[i] > 0;
      if (load_cycles[i] > 0) load_cycles[i]--;
    end
  end

  always @(posedge clk_half) begin
    if (cmd_request === 1'b1) commands++;
  end

  // the values in force on the clk_dsp side, in order
  logic [7:0] enable_seen [$];
  always @(posedge clk_dsp) begin
    #1;
    if (rst_top_n && (enable_seen.size() == 0 || reg_enable !== enable_seen[$])) enable_seen.push_back(reg_enable);
  end

  // bus sampling: what the master sees at each edge
  logic ready_seen;
  logic resp_seen;
  logic [31:0] rdata_seen;
  always @(posedge hclk) begin
    ready_seen <= ahb_readyout;
    resp_seen <= ahb_resp;
    rdata_seen <= ahb_rdata;
  end

  // one transfer: address phase, then the data phase until readyout, with the error rule
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output int waits);
    bit error_first;
    @(posedge hclk);
    #(DRIVE_PS);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = 3'd2;
    do begin
      @(posedge hclk);
      #1;
    end while (!ready_seen);
    #(DRIVE_PS);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = write ? data : 32'hxxxx_xxxx;
    waits = 0;
    error_first = 1'b0;
    forever begin
      @(posedge hclk);
      #1;
      if (ready_seen) break;
      waits++;
      if (resp_seen) error_first = 1'b1;
      else if (error_first) fail("ERROR withdrawn before its second cycle");
      if (waits > 400) begin
        fail($sformatf("data phase stalled at 0x%03h", address));
        break;
      end
    end
    if (resp_seen && !error_first) fail("ERROR without its first cycle");
    if (error_first && !resp_seen) fail("ERROR first cycle followed by OKAY");
    error = resp_seen;
    read_data = rdata_seen;
    transfers++;
    if (error) errors++;
    if (waits > most_waits) most_waits = waits;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    int waits;
    transfer(1'b1, address, data, unused, error, waits);
    if (error !== expect_error) fail($sformatf("write 0x%03h: response %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    int waits;
    transfer(1'b0, address, '0, data, error, waits);
    if (error !== expect_error) fail($sformatf("read 0x%03h: response %0d, expected %0d", address, error, expect_error));
    if (waits != 0 && !error) fail($sformatf("read 0x%03h waited %0d cycles", address, waits));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    read(address, data);
    if (data !== value) fail($sformatf("read 0x%03h = 0x%08h, expected 0x%08h", address, data, value));
  endtask

  // the hclk copies that the test wrote
  logic [31:0] written [logic [11:0]];

  task automatic write_all(input int seed);
    write(ENABLE, 32'(8'hA5 ^ 8'(seed)));
    written[ENABLE] = 32'(8'hA5 ^ 8'(seed));
    write(FREEZE, 32'(8'h3C + 8'(seed)));
    written[FREEZE] = 32'(8'h3C + 8'(seed));
    write(STEP, 32'h00FA_C688 ^ 32'(seed));
    written[STEP] = 32'h00FA_C688 ^ 32'(seed);
    for (int i = 0; i < 8; i++) begin
      write(LEAF0 + 12'(4 * i), 32'((7 * i + seed) % 64));
      written[LEAF0 + 12'(4 * i)] = 32'((7 * i + seed) % 64);
    end
  endtask

  // a write that may meet the clk_dsp reset: an ERROR changes nothing
  task automatic write_tolerant(input int k);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    int waits;
    address = k < 3 ? 12'(4 * k) : LEAF0 + 12'(4 * (k % 8));
    value = 32'($urandom) & (k < 2 ? 32'hFF : k == 2 ? 32'hFF_FFFF : 32'h3F);
    transfer(1'b1, address, value, unused, error, waits);
    if (!error) written[address] = value;
  endtask

  // hresetn rises; the slave takes transfers once its synchronizer has released
  task automatic release_bus();
    #(DRIVE_PS) hresetn = 1'b1;
    do @(posedge hclk); while (u_ahb.bus_rst_n !== 1'b1);
  endtask

  task automatic check_copies();
    expect_read(ENABLE, written[ENABLE] & 32'hFF);
    expect_read(FREEZE, written[FREEZE] & 32'hFF);
    expect_read(STEP, written[STEP] & 32'hFF_FFFF);
    for (int i = 0; i < 8; i++) expect_read(LEAF0 + 12'(4 * i), written[LEAF0 + 12'(4 * i)] & 32'h3F);
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      read(STATUS, data);
      polls++;
    end while (data[1:0] != 2'b00 && polls < 200);
    repeat (20) @(posedge hclk);
    if (data[1:0] != 2'b00) fail("STATUS never returned to 0");
  endtask

  task automatic check_in_force();
    if (reg_enable !== written[ENABLE][7:0]) fail("ENABLE not in force on the clk_dsp side");
    if (reg_freeze !== written[FREEZE][7:0]) fail("FREEZE not in force on the clk_dsp side");
    if (reg_step !== written[STEP][23:0]) fail("STEP not in force on the clk_dsp side");
  endtask

  task automatic wait_tap_idle(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read(TAPSTS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0]) fail("TAPSTS busy never fell");
  endtask

  // read-back lag of the tap store's busy in hclk cycles
  int lag_cycles = -1;
  int worst_lag = 0;
  always @(posedge hclk) begin
    if (lag_cycles >= 0) lag_cycles++;
    if (u_ahb.busy_local === 1'b0 && u_ahb.status_busy === 1'b0 && lag_cycles >= 0) begin
      if (lag_cycles > worst_lag) worst_lag = lag_cycles;
      lag_cycles = -1;
    end
  end
  always @(negedge store_busy) begin
    if (hresetn && rst_n) lag_cycles = 0;
  end

  logic [31:0] data;
  int commands_before;

  initial begin
    $assertoff;
    repeat (10) @(posedge hclk);
    #300 rst_n = 1'b1;
    #1000 hresetn = 1'b1;
    repeat (10) @(posedge hclk);
    $asserton;

    // both resets: reset values, then the resend of those values
    wait_idle();
    written[ENABLE] = 0;
    written[FREEZE] = 0;
    written[STEP] = 0;
    for (int i = 0; i < 8; i++) written[LEAF0 + 12'(4 * i)] = 0;
    check_copies();
    expect_read(ID, 32'h5443_4551);
    expect_read(TAPSTS, 32'h0);
    expect_read(LEAFVLD0, 32'h0);
    expect_read(LEAFVLD1, 32'h0);
    expect_read(TAPCMD, 32'h0);
    expect_read(12'h00C, 32'h0);
    expect_read(12'h064, 32'h0);
    expect_read(12'hFFC, 32'h0);

    // writes and read-back, the next write waits for the transfer
    write_all(1);
    check_copies();
    wait_idle();
    check_in_force();
    if (most_waits == 0) fail("back-to-back writes never waited");

    // writes take effect in order; a read right after a write returns the new value
    enable_seen.delete();
    enable_seen.push_back(reg_enable);
    for (int value = 1; value <= 6; value++) begin
      write(ENABLE, 32'(value));
      expect_read(ENABLE, 32'(value));
    end
    written[ENABLE] = 6;
    wait_idle();
    if (enable_seen.size() != 7) fail($sformatf("%0d ENABLE values in force, expected 7", enable_seen.size()));
    for (int k = 1; k < enable_seen.size(); k++) begin
      if (enable_seen[k] !== 8'(k)) fail("ENABLE values out of order");
    end

    // unmapped and read-only: OKAY, nothing written
    write(12'h00C, 32'hFFFF_FFFF);
    write(ID, 32'h0);
    write(STATUS, 32'h3);
    write(LEAFVLD0, 32'hFFFF_FFFF);
    expect_read(ID, 32'h5443_4551);
    expect_read(LEAFVLD0, 32'h0);
    check_copies();

    // tap store: busy without lag, a save marks its leaf, an empty leaf reports an error
    commands_before = commands;
    write(TAPCMD, 32'h0000_0031);
    expect_read(TAPSTS, 32'h1);
    wait_tap_idle(data);
    if (data !== 32'h0) fail("TAPSTS after a save");
    repeat (20) @(posedge hclk);
    expect_read(LEAFVLD0 + 12'(4 * (written[LEAF0 + 12'h00C] / 32)), 32'd1 << (written[LEAF0 + 12'h00C] % 32));
    write(LEAF0 + 12'h014, 32'd63);
    written[LEAF0 + 12'h014] = 63;
    write(TAPCMD, 32'h0000_0052);
    wait_tap_idle(data);
    if (data !== 32'h2) fail("restore of an empty leaf without TAPSTS[1]");
    write(TAPCMD, 32'h0000_0031);
    expect_read(TAPSTS, 32'h1);
    wait_tap_idle(data);

    // a command while busy and one with both bits are ignored
    write(TAPCMD, 32'h0000_0032);
    expect_read(TAPSTS, 32'h1);
    write(TAPCMD, 32'h0000_0021);
    wait_tap_idle(data);
    if (data !== 32'h0) fail("restore after save");
    write(TAPCMD, 32'h0000_0013);
    expect_read(TAPSTS, 32'h0);
    if (commands != commands_before + 4) fail($sformatf("%0d tap commands, expected 4", commands - commands_before));

    // rst_n alone in mid-traffic: ERROR while the clk_dsp side is in reset, then the resend
    fork
      begin
        repeat (9) @(posedge hclk);
        #(DRIVE_PS) rst_n = 1'b0;
      end
      for (int k = 0; k < 16; k++) write_tolerant(k);
    join
    do read(STATUS, data); while (!data[0]);
    write(ENABLE, 32'h77, 1'b1);
    write(TAPCMD, 32'h11, 1'b1);
    read(TAPSTS, data, 1'b1);
    read(LEAFVLD1, data, 1'b1);
    read(FREEZE, data, 1'b1);
    expect_read(ID, 32'h5443_4551);
    if (reg_enable !== 8'h00) fail("clk_dsp side not reset");
    #(DRIVE_PS) rst_n = 1'b1;
    do read(STATUS, data); while (data[0]);
    if (!data[1]) fail("STATUS[1] not set after the clk_dsp reset");
    write(FREEZE, 32'h5A);
    written[FREEZE] = 32'h5A;
    wait_idle();
    check_copies();
    check_in_force();
    expect_read(LEAFVLD0, 32'h0);
    expect_read(LEAFVLD1, 32'h0);

    // hresetn alone with a transfer in flight: the copies and the clk_dsp side keep their values
    fork
      begin
        @(posedge hclk);
        wait (transfer_req === 1'b1);
        #(DRIVE_PS) hresetn = 1'b0;
      end
      write(ENABLE, 32'h9C);
    join
    written[ENABLE] = 32'h9C;
    repeat (3) @(posedge hclk);
    // a transfer presented while hresetn is low breaks AHB-Lite (ahb_trans IDLE in reset): the slave
    // may hold ahb_readyout low for two edges at most, answers OKAY, and takes nothing (interface,
    // Resets); every other cycle of the reset is ready and OKAY
    for (int k = 0; k < 12; k++) begin
      @(posedge hclk);
      #1;
      if (ahb_resp !== 1'b0) fail("bus not OKAY during hresetn");
      if (ahb_readyout !== 1'b1 && !(k >= 5 && k <= 6)) fail("bus not ready during hresetn");
      if (k == 4) begin
        #(DRIVE_PS);
        ahb_sel = 1'b1;
        ahb_trans = 2'b10;
        ahb_write = 1'b1;
        ahb_addr = STEP;
      end
      if (k == 5) begin
        #(DRIVE_PS);
        ahb_sel = 1'b0;
        ahb_trans = 2'b00;
        ahb_wdata = 32'h1234;
      end
    end
    release_bus();
    write(ENABLE, 32'h9D);
    written[ENABLE] = 32'h9D;
    check_copies();
    wait_idle();
    check_in_force();

    // a clk_dsp reset inside hresetn: both in reset, the copies take their reset values
    #(DRIVE_PS) hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #(DRIVE_PS) rst_n = 1'b0;
    repeat (10) @(posedge hclk);
    #(DRIVE_PS) rst_n = 1'b1;
    release_bus();
    wait_idle();
    written[ENABLE] = 0;
    written[FREEZE] = 0;
    written[STEP] = 0;
    for (int i = 0; i < 8; i++) written[LEAF0 + 12'(4 * i)] = 0;
    check_copies();
    check_in_force();

    // status read-back lag
    write(LEAF0, 32'd17);
    write(TAPCMD, 32'h0000_0001);
    wait_tap_idle(data);
    if (worst_lag > LAG_LIMIT) fail($sformatf("TAPSTS lags by %0d hclk cycles", worst_lag));

    $display("tb_top_ahb: %0d transfers, %0d ERROR, most waits %0d, busy read-back lag %0d hclk cycles",
             transfers, errors, most_waits, worst_lag);
    if (failures == 0) $display("PASS tb_top_ahb");
    else $error("tb_top_ahb: %0d failures", failures);
    $finish;
  end

endmodule
