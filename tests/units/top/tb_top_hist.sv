module tb_top_hist;

  localparam int DSP_HALF_PS = 625;
  localparam int SYMBOLS = 12000;
  // the partition stops popping at once when its enable falls; the fifo empties within this many clk_half cycles
  localparam int FLUSH_CYCLES = 3;

  logic clk_dsp = 1'b0;
  logic rst_n = 1'b0;
  logic clk_half;
  logic clk_qtr;
  logic half_last;
  logic qtr_last;
  logic rst_top_n;
  logic [7:0] part_rst_n;
  logic [7:0] part_div_clr;

  logic [383:0] rx_data = '0;
  logic rx_valid = 1'b0;
  logic rx_frame = 1'b0;
  logic [7:0] reg_enable = '0;
  logic [7:0][47:0] smp_data;
  logic [7:0] smp_valid;
  logic [7:0] smp_frame;
  logic [7:0] smp_odd;
  logic [7:0] cfg_enable;
  logic [7:0] cfg_freeze;
  logic [7:0][2:0] cfg_step;

  logic [7:0] hist_pop = '0;
  logic [7:0][95:0] hist_data;
  logic [7:0] hist_valid;
  logic [7:0] write_enable;
  logic [7:0][5:0] write_address;
  logic [7:0][95:0] write_data;
  logic [7:0] read_enable;
  logic [7:0][5:0] read_address;
  logic [7:0][95:0] read_data;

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

  top_in u_in (
    .clk_dsp    (clk_dsp),
    .rst_n      (rst_top_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_frame   (rx_frame),
    .reg_enable (reg_enable),
    .reg_freeze (8'h00),
    .reg_step   (24'h000000),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_frame  (smp_frame),
    .smp_odd    (smp_odd),
    .cfg_enable (cfg_enable),
    .cfg_freeze (cfg_freeze),
    .cfg_step   (cfg_step)
  );

  top_hist u_hist (
    .clk_dsp           (clk_dsp),
    .clk_half          (clk_half),
    .rst_n             (rst_top_n),
    .half_last         (half_last),
    .smp_data          (smp_data),
    .smp_valid         (smp_valid),
    .smp_odd           (smp_odd),
    .lane_enable       (cfg_enable),
    .hist_pop          (hist_pop),
    .hist_data         (hist_data),
    .hist_valid        (hist_valid),
    .ram_write_enable  (write_enable),
    .ram_write_address (write_address),
    .ram_write_data    (write_data),
    .ram_read_enable   (read_enable),
    .ram_read_address  (read_address),
    .ram_read_data     (read_data)
  );

  for (genvar i = 0; i < 8; i++) begin : g_ram
    tceq_hist_ram u_x (
      .write_clk     (clk_half),
      .write_enable  (write_enable[i]),
      .write_address (write_address[i]),
      .write_data    (write_data[i][47:0]),
      .read_clk      (clk_half),
      .read_enable   (read_enable[i]),
      .read_address  (read_address[i]),
      .read_data     (read_data[i][47:0])
    );
    tceq_hist_ram u_y (
      .write_clk     (clk_half),
      .write_enable  (write_enable[i]),
      .write_address (write_address[i]),
      .write_data    (write_data[i][95:48]),
      .read_clk      (clk_half),
      .read_enable   (read_enable[i]),
      .read_address  (read_address[i]),
      .read_data     (read_data[i][95:48])
    );
  end

  int failures = 0;
  bit started = 1'b0;
  int most_held = 0;
  int popped = 0;
  int marked = 0;
  int cycle = 0;

  task automatic fail(input string what);
    failures++;
    if (failures < 20) $display("FAIL at %0t: %s", $realtime, what);
  endtask

  // reference of the input registers: pairs from rx_frame, enable at pair boundaries
  logic [383:0] ref_data [$];
  logic ref_valid [$];
  logic ref_frame [$];
  logic ref_odd [$];
  logic [7:0] ref_enable [$];
  bit ref_second = 1'b0;
  logic [7:0] ref_lane_enable = '0;

  // history reference: the window of every marked symbol, per lane
  logic [47:0] first_of_pair [8];
  logic [95:0] expected [8][$];
  bit popping [8];

  function automatic logic [95:0] window(input logic [47:0] first, input logic [47:0] second);
    return {first[35:24], first[47:36], second[35:24], second[47:36],
            first[11:0], first[23:12], second[11:0], second[23:12]};
  endfunction

  // stimulus: symbols with gaps and frame starts, enables that change at random
  int gap_percent = 30;
  // assertions hold from the end of the first reset; before it the registers hold their start values
  initial begin
    $assertoff;
    repeat (4) @(posedge clk_dsp);
    #100 rst_n = 1'b1;
    wait (rst_top_n === 1'b1);
    $asserton;
    started = 1'b1;
    for (int n = 0; n < SYMBOLS; n++) begin
      @(posedge clk_dsp);
      #100;
      if (n % 2000 == 0) gap_percent = (n / 2000) % 3 == 1 ? 0 : 40;
      if (n % 1500 == 700) reg_enable = 8'($urandom);
      if (n == 300) reg_enable = 8'hFF;
      if ($urandom_range(99) < gap_percent) begin
        rx_valid = 1'b0;
        rx_frame = 1'b0;
        rx_data = {12{$urandom}};
      end else begin
        rx_valid = 1'b1;
        rx_frame = $urandom_range(99) < 3;
        for (int w = 0; w < 12; w++) rx_data[32*w +: 32] = $urandom;
      end
    end
    @(posedge clk_dsp);
    #100 rx_valid = 1'b0;
    repeat (400) @(posedge clk_dsp);
    for (int i = 0; i < 8; i++) begin
      if (cfg_enable[i] && expected[i].size() != 0) fail($sformatf("lane %0d kept %0d entries", i, expected[i].size()));
    end
    $display("tb_top_hist: %0d marked symbols, %0d entries popped, at most %0d waiting", marked, popped, most_held);
    if (failures == 0 && popped > 1000) $display("PASS tb_top_hist");
    else $error("tb_top_hist: %0d failures", failures);
    $finish;
  end

  // the partition ports two cycles after the rx ports
  always @(posedge clk_dsp) begin
    cycle++;
    if (rst_top_n) begin
      if (!ref_second) ref_lane_enable = reg_enable;
      ref_data.push_back(rx_data);
      ref_valid.push_back(rx_valid);
      ref_frame.push_back(rx_frame);
      ref_odd.push_back(rx_valid & ~rx_frame & ref_second);
      ref_enable.push_back(ref_lane_enable);
      if (rx_valid) ref_second = ~(~rx_frame & ref_second);
    end
  end

  // an entry pushed at one edge is on the partition ports after the next
  logic [383:0] due_data;
  logic due_valid;
  logic due_frame;
  logic due_odd;
  logic [7:0] due_enable;
  always @(posedge clk_dsp) begin
    #1;
    if (ref_data.size() > 1) begin
      due_data = ref_data.pop_front();
      due_valid = ref_valid.pop_front();
      due_frame = ref_frame.pop_front();
      due_odd = ref_odd.pop_front();
      due_enable = ref_enable.pop_front();
      for (int i = 0; i < 8; i++) begin
        if (smp_valid[i] !== (due_valid & due_enable[i])) fail($sformatf("lane %0d smp_valid", i));
        if (smp_valid[i] && smp_data[i] !== due_data[48*i +: 48]) fail($sformatf("lane %0d smp_data", i));
        if (smp_valid[i] && smp_frame[i] !== due_frame) fail($sformatf("lane %0d smp_frame", i));
        if (smp_valid[i] && smp_odd[i] !== due_odd) fail($sformatf("lane %0d smp_odd", i));
      end
    end
  end

  // cfg_enable leads the first symbol and trails the last one
  always @(posedge clk_dsp) begin
    #1;
    for (int i = 0; i < 8; i++) begin
      if (started && smp_valid[i] && !cfg_enable[i]) fail($sformatf("lane %0d symbol without cfg_enable", i));
    end
  end

  // history reference from the partition ports
  always @(posedge clk_dsp) begin
    #2;
    for (int i = 0; i < 8; i++) begin
      if (!cfg_enable[i]) begin
        expected[i].delete();
      end else if (smp_valid[i]) begin
        if (!smp_odd[i]) first_of_pair[i] = smp_data[i];
        else begin
          expected[i].push_back(window(first_of_pair[i], smp_data[i]));
          marked++;
        end
      end
    end
  end

  // the partition: pops at random while enabled, at full rate in the bursts without gaps
  always @(posedge clk_half) begin
    #3;
    for (int i = 0; i < 8; i++) begin
      hist_pop[i] = cfg_enable[i] && hist_valid[i] && (gap_percent == 0 || $urandom_range(99) < 70);
      if (hist_pop[i]) begin
        if (expected[i].size() == 0) fail($sformatf("lane %0d entry that was never written", i));
        else if (hist_data[i] !== expected[i].pop_front()) fail($sformatf("lane %0d entry out of order or wrong", i));
        popped++;
      end
      if (expected[i].size() > most_held) most_held = expected[i].size();
    end
  end

  // a disabled lane holds no entry
  int disabled_for [8];
  always @(posedge clk_half) begin
    for (int i = 0; i < 8; i++) begin
      disabled_for[i] = cfg_enable[i] ? 0 : disabled_for[i] + 1;
      if (started && disabled_for[i] > FLUSH_CYCLES && hist_valid[i]) fail($sformatf("lane %0d not flushed", i));
    end
  end

endmodule
