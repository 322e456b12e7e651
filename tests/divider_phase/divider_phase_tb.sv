// The bench reads the RTL's names by default. SC_NETLIST reads the partition's final netlist in the
// eight partitions, TOP_NETLIST the top's final netlist: the divided clocks at their gate cells' GCLK
// pins, and a counter state loaded through the counter flops' D pins at one clk_dsp edge.
module divider_phase_tb;

  localparam int PARTITIONS = 8;
  localparam int CLOCKS = PARTITIONS + 2;
  localparam int QTR = PARTITIONS + 1;
  localparam int COUNTER_BITS = PARTITIONS + 3;
  localparam realtime PERIOD_NS = 1.25;
  localparam realtime HCLK_PERIOD_NS = 4.0;
  localparam realtime TOLERANCE_NS = 0.001;

  // the divided clocks settle into one phase once the reset's div_clr has
  // passed: 2 synchronizer, 8 to the clear and 2 distribution cycles, with margin
  localparam int SETTLE_CYCLES = 24;

  logic clk_dsp = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic div_align = 1'b0;
  logic [223:0] dec_data;
  logic [7:0] dec_valid;
  logic dec_phase;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;
  logic [35:0] scan_out;

  tceq_top dut (
    .clk_dsp      (clk_dsp),
    .hclk         (hclk),
    .rst_n        (rst_n),
    .hresetn      (hresetn),
    .div_align    (div_align),
    .rx_data      ('0),
    .rx_valid     (1'b0),
    .rx_frame     (1'b0),
    .dec_data     (dec_data),
    .dec_valid    (dec_valid),
    .dec_phase    (dec_phase),
    .ahb_sel      (1'b0),
    .ahb_addr     ('0),
    .ahb_trans    (2'b00),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_wdata    ('0),
    .ahb_ready    (ahb_readyout),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk_dsp = ~clk_dsp;

  // the design's own assertions assume counters that nobody forces and a
  // reset that has reached every register, neither of which holds here
  initial $assertoff(0, dut);

  initial begin
    #(1.37);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // the ten divided clocks: nine clk_half, then clk_qtr
  logic [CLOCKS-1:0] divided;

`ifdef SC_NETLIST
  assign divided[0] = dut.u_sc0.\u_clk.u_divider_gate.u_cell .GCLK;
  assign divided[1] = dut.u_sc1.\u_clk.u_divider_gate.u_cell .GCLK;
  assign divided[2] = dut.u_sc2.\u_clk.u_divider_gate.u_cell .GCLK;
  assign divided[3] = dut.u_sc3.\u_clk.u_divider_gate.u_cell .GCLK;
  assign divided[4] = dut.u_sc4.\u_clk.u_divider_gate.u_cell .GCLK;
  assign divided[5] = dut.u_sc5.\u_clk.u_divider_gate.u_cell .GCLK;
  assign divided[6] = dut.u_sc6.\u_clk.u_divider_gate.u_cell .GCLK;
  assign divided[7] = dut.u_sc7.\u_clk.u_divider_gate.u_cell .GCLK;
`else
  assign divided[0] = dut.u_sc0.u_clk.clk_half;
  assign divided[1] = dut.u_sc1.u_clk.clk_half;
  assign divided[2] = dut.u_sc2.u_clk.clk_half;
  assign divided[3] = dut.u_sc3.u_clk.clk_half;
  assign divided[4] = dut.u_sc4.u_clk.clk_half;
  assign divided[5] = dut.u_sc5.u_clk.clk_half;
  assign divided[6] = dut.u_sc6.u_clk.clk_half;
  assign divided[7] = dut.u_sc7.u_clk.clk_half;
`endif
`ifdef TOP_NETLIST
  assign divided[8] = dut.\u_clk.u_half_gate.u_cell .GCLK;
  assign divided[QTR] = dut.\u_clk.u_qtr_gate.u_cell .GCLK;
`else
  assign divided[8] = dut.u_clk.clk_half;
  assign divided[QTR] = dut.u_clk.clk_qtr;
`endif

  // the counters as the simulator started them: top clk_half, top clk_qtr (two bits), the partitions;
  // a netlist's flops give QN
  logic [PARTITIONS+2:0] start_counters;
`ifdef TOP_NETLIST
  assign start_counters[2:0] = ~{dut.\u_clk.qtr_count[1]$_DFF_P_ .QN, dut.\u_clk.qtr_count[0]$_DFF_P_ .QN,
                                 dut.\u_clk.half_count$_DFF_P_ .QN};
`else
  assign start_counters[2:0] = {dut.u_clk.qtr_count, dut.u_clk.half_count};
`endif
`ifdef SC_NETLIST
  assign start_counters[PARTITIONS+2:3] = ~{dut.u_sc7.\u_clk.half_phase$_DFF_P_ .QN, dut.u_sc6.\u_clk.half_phase$_DFF_P_ .QN,
                                            dut.u_sc5.\u_clk.half_phase$_DFF_P_ .QN, dut.u_sc4.\u_clk.half_phase$_DFF_P_ .QN,
                                            dut.u_sc3.\u_clk.half_phase$_DFF_P_ .QN, dut.u_sc2.\u_clk.half_phase$_DFF_P_ .QN,
                                            dut.u_sc1.\u_clk.half_phase$_DFF_P_ .QN, dut.u_sc0.\u_clk.half_phase$_DFF_P_ .QN};
`else
  assign start_counters[PARTITIONS+2:3] = {dut.u_sc7.u_clk.half_phase, dut.u_sc6.u_clk.half_phase, dut.u_sc5.u_clk.half_phase,
                                           dut.u_sc4.u_clk.half_phase, dut.u_sc3.u_clk.half_phase, dut.u_sc2.u_clk.half_phase,
                                           dut.u_sc1.u_clk.half_phase, dut.u_sc0.u_clk.half_phase};
`endif

  initial begin
    #(PERIOD_NS / 8.0);
    $display("START counters %b (partitions 7 to 0, top clk_qtr, top clk_half)", start_counters);
  end

  string names [CLOCKS] = '{"u_sc0 clk_half", "u_sc1 clk_half", "u_sc2 clk_half", "u_sc3 clk_half",
                            "u_sc4 clk_half", "u_sc5 clk_half", "u_sc6 clk_half", "u_sc7 clk_half",
                            "top clk_half", "top clk_qtr"};

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // periods and high times; a forced counter state starts a new measurement
  realtime last_rise [CLOCKS];
  realtime min_period [CLOCKS];
  realtime min_high [CLOCKS];
  int rises [CLOCKS];
  logic [CLOCKS-1:0] last_level = '0;

  initial begin
    for (int i = 0; i < CLOCKS; i++) begin
      last_rise[i] = -1.0;
      min_period[i] = 1.0e9;
      min_high[i] = 1.0e9;
      rises[i] = 0;
    end
  end

  always @(divided) begin
    for (int i = 0; i < CLOCKS; i++) begin
      if (divided[i] === 1'b1 && last_level[i] === 1'b0) begin
        if (last_rise[i] >= 0.0 && $realtime - last_rise[i] < min_period[i]) min_period[i] = $realtime - last_rise[i];
        last_rise[i] = $realtime;
        rises[i]++;
      end
      if (divided[i] === 1'b0 && last_level[i] === 1'b1 && last_rise[i] >= 0.0) begin
        if ($realtime - last_rise[i] < min_high[i]) min_high[i] = $realtime - last_rise[i];
      end
    end
    last_level = divided;
  end

  // one phase: in every clk_dsp high phase the nine clk_half agree, and
  // clk_qtr is high only with them
  bit phase_check = 1'b0;
  int phase_samples = 0;

  always @(posedge clk_dsp) begin
    #(PERIOD_NS / 4.0);
    if (phase_check) begin
      phase_samples++;
      for (int i = 0; i < QTR; i++)
        if (divided[i] !== divided[8])
          fail($sformatf("%s is %b while top clk_half is %b at %0.3f ns", names[i], divided[i], divided[8], $realtime));
      if (divided[QTR] === 1'b1 && divided[8] !== 1'b1)
        fail($sformatf("top clk_qtr rises without clk_half at %0.3f ns", $realtime));
    end
  end

  // a counter state: top clk_half, top clk_qtr (two bits), then the eight partitions. The RTL's
  // registers take it at once. A netlist's flops take it from their D pins at the next clk_dsp edge;
  // in a run of both, the RTL's registers take it just after that edge, while their clock gates' latches
  // are closed, so that every counter starts from the state at the same edge.
  logic [COUNTER_BITS-1:0] forced = '0;

  task automatic force_top;
`ifdef TOP_NETLIST
    force dut.\u_clk.half_count$_DFF_P_ .D = forced[0];
    force dut.\u_clk.qtr_count[0]$_DFF_P_ .D = forced[1];
    force dut.\u_clk.qtr_count[1]$_DFF_P_ .D = forced[2];
`else
    force dut.u_clk.half_count = forced[0];
    force dut.u_clk.qtr_count = forced[2:1];
`endif
  endtask

  task automatic release_top;
`ifdef TOP_NETLIST
    release dut.\u_clk.half_count$_DFF_P_ .D;
    release dut.\u_clk.qtr_count[0]$_DFF_P_ .D;
    release dut.\u_clk.qtr_count[1]$_DFF_P_ .D;
`else
    release dut.u_clk.half_count;
    release dut.u_clk.qtr_count;
`endif
  endtask

  task automatic force_partitions;
`ifdef SC_NETLIST
    force dut.u_sc0.\u_clk.half_phase$_DFF_P_ .D = forced[3];
    force dut.u_sc1.\u_clk.half_phase$_DFF_P_ .D = forced[4];
    force dut.u_sc2.\u_clk.half_phase$_DFF_P_ .D = forced[5];
    force dut.u_sc3.\u_clk.half_phase$_DFF_P_ .D = forced[6];
    force dut.u_sc4.\u_clk.half_phase$_DFF_P_ .D = forced[7];
    force dut.u_sc5.\u_clk.half_phase$_DFF_P_ .D = forced[8];
    force dut.u_sc6.\u_clk.half_phase$_DFF_P_ .D = forced[9];
    force dut.u_sc7.\u_clk.half_phase$_DFF_P_ .D = forced[10];
`else
    force dut.u_sc0.u_clk.half_phase = forced[3];
    force dut.u_sc1.u_clk.half_phase = forced[4];
    force dut.u_sc2.u_clk.half_phase = forced[5];
    force dut.u_sc3.u_clk.half_phase = forced[6];
    force dut.u_sc4.u_clk.half_phase = forced[7];
    force dut.u_sc5.u_clk.half_phase = forced[8];
    force dut.u_sc6.u_clk.half_phase = forced[9];
    force dut.u_sc7.u_clk.half_phase = forced[10];
`endif
  endtask

  task automatic release_partitions;
`ifdef SC_NETLIST
    release dut.u_sc0.\u_clk.half_phase$_DFF_P_ .D;
    release dut.u_sc1.\u_clk.half_phase$_DFF_P_ .D;
    release dut.u_sc2.\u_clk.half_phase$_DFF_P_ .D;
    release dut.u_sc3.\u_clk.half_phase$_DFF_P_ .D;
    release dut.u_sc4.\u_clk.half_phase$_DFF_P_ .D;
    release dut.u_sc5.\u_clk.half_phase$_DFF_P_ .D;
    release dut.u_sc6.\u_clk.half_phase$_DFF_P_ .D;
    release dut.u_sc7.\u_clk.half_phase$_DFF_P_ .D;
`else
    release dut.u_sc0.u_clk.half_phase;
    release dut.u_sc1.u_clk.half_phase;
    release dut.u_sc2.u_clk.half_phase;
    release dut.u_sc3.u_clk.half_phase;
    release dut.u_sc4.u_clk.half_phase;
    release dut.u_sc5.u_clk.half_phase;
    release dut.u_sc6.u_clk.half_phase;
    release dut.u_sc7.u_clk.half_phase;
`endif
  endtask

  task automatic force_counters(input logic [COUNTER_BITS-1:0] state);
    @(negedge clk_dsp);
    phase_check = 1'b0;
    forced = state;
`ifdef SC_NETLIST
 `define DIVIDER_PHASE_NETLIST
`elsif TOP_NETLIST
 `define DIVIDER_PHASE_NETLIST
`endif
`ifdef DIVIDER_PHASE_NETLIST
 `ifdef TOP_NETLIST
    force_top();
 `endif
 `ifdef SC_NETLIST
    force_partitions();
 `endif
    @(posedge clk_dsp);
    #(PERIOD_NS / 8.0);
 `ifdef TOP_NETLIST
    release_top();
 `else
    force_top();
 `endif
 `ifdef SC_NETLIST
    release_partitions();
 `else
    force_partitions();
 `endif
    #(PERIOD_NS / 16.0);
 `ifndef TOP_NETLIST
    release_top();
 `endif
 `ifndef SC_NETLIST
    release_partitions();
 `endif
`else
    force_top();
    force_partitions();
    #(PERIOD_NS / 8.0);
    release_top();
    release_partitions();
`endif
    for (int i = 0; i < CLOCKS; i++) last_rise[i] = -1.0;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk_dsp);
  endtask

  // rst_n falls and rises between clock edges, at an offset that moves with the trial
  task automatic pulse_reset(input int low_cycles, input int offset);
    wait_cycles(1);
    #(0.05 + 0.15 * (offset % 4));
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    #(0.1 * (offset % 3));
    rst_n = 1'b1;
  endtask

  task automatic pulse_align(input int offset);
    wait_cycles(1 + offset % 4);
    div_align = 1'b1;
    wait_cycles(1);
    div_align = 1'b0;
  endtask

  task automatic trial(input logic [COUNTER_BITS-1:0] state, input int index);
    force_counters(state);
    wait_cycles(5);
    pulse_reset(4 + index % 9, index);
    wait_cycles(SETTLE_CYCLES);
    phase_check = 1'b1;
    pulse_align(index);
    wait_cycles(12);
    pulse_reset(3 + index % 5, index + 1);
    wait_cycles(SETTLE_CYCLES);
    pulse_align(index + 1);
    pulse_align(index + 2);
    wait_cycles(12);
  endtask

  initial begin
    int states;
    if (!$value$plusargs("states=%d", states)) states = 1 << COUNTER_BITS;

    // first the start state that the simulator gave, with no force
    hresetn = 1'b0;
    wait_cycles(7);
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_cycles(40);
    pulse_reset(6, 0);
    wait_cycles(SETTLE_CYCLES);
    phase_check = 1'b1;
    pulse_align(0);
    wait_cycles(12);

    // then every counter state, or the first of them in an order that
    // varies every bit: an odd multiplier visits all states modulo 2^11
    for (int k = 0; k < states; k++) trial(COUNTER_BITS'((k * 1237) % (1 << COUNTER_BITS)), k);

    for (int i = 0; i < CLOCKS; i++) begin
      $display("FIGURE %s period_ns %0.3f high_ns %0.3f rises %0d", names[i], min_period[i], min_high[i], rises[i]);
      if (min_period[i] < (i == QTR ? 4.0 : 2.0) * PERIOD_NS - TOLERANCE_NS)
        fail($sformatf("%s: period of %0.3f ns", names[i], min_period[i]));
      if (min_high[i] < PERIOD_NS / 2.0 - TOLERANCE_NS)
        fail($sformatf("%s: high time of %0.3f ns", names[i], min_high[i]));
      if (rises[i] == 0) fail($sformatf("%s never rose", names[i]));
    end
    $display("%0d counter states, %0d phase samples", states, phase_samples);
    if (phase_samples == 0) fail("the phase was never checked");
    if (errors == 0) $display("DIVIDER PHASE PASS");
    else $display("DIVIDER PHASE FAIL");
    $finish;
  end

  initial begin
    #(1.0e7);
    fail("watchdog");
    $finish;
  end

endmodule
