// Register checks around the sign-off benches: the benches of designs/tceq_sc.json and
// designs/tceq_top.json observe ports only (sign-off's design check refuses a bench that reaches
// inside the design), so these wrappers instantiate them unchanged and check two registers from
// outside. Properties and their reasons: the specification, Bench, Register checks.
//
// sc_registers_tb wraps tceq_sc_tb; top_registers_tb wraps tceq_top_tb and checks all eight
// partitions. Both sample at the falling clk_dsp edge, where every checked signal is a register
// output or a function of register outputs alone.

// survivor_clear: in the cycle after a cycle with clear_once 1, every survivor entry is 0
module survivor_clear_check
  import tceq_pkg::*;
#(
  parameter string NAME = ""
) (
  input logic                                clk,
  input logic                                clear_once,
  input logic [STATES*FINAL_DEPTH*SV_BITS-1:0] survivors
);

  bit clear_before = 1'b0;
  int clears = 0;
  int clears_on_entries = 0;
  int misses = 0;

  always @(negedge clk) begin
    if (clear_before) begin
      clears++;
      if (survivors !== '0) begin
        misses++;
        for (int s = 0; s < STATES; s++)
          for (int k = 0; k < FINAL_DEPTH; k++)
            if (survivors[SV_BITS*(FINAL_DEPTH*s + k) +: SV_BITS] !== '0)
              $error("survivor_clear %s: state %0d entry %0d is %02h in the cycle after a clear (%0t)", NAME, s, k,
                     survivors[SV_BITS*(FINAL_DEPTH*s + k) +: SV_BITS], $time);
      end
    end
    // a clear that meets entries other than 0: only such a clear can show a fault of the clear
    if (clear_once && survivors !== '0) clears_on_entries++;
    clear_before = clear_once === 1'b1;
  end

  final $display("REGISTER CHECK survivor_clear %s: %0d clears, %0d of them on entries other than 0, %0d misses", NAME,
                 clears, clears_on_entries, misses);

endmodule

// primed_reset: in the cycle after a cycle with rst_n 0, primed is 0 (the FIR's control gate is
// open while rst_n is 0)
module primed_reset_check #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic primed
);

  bit reset_before = 1'b0;
  int resets = 0;
  int resets_on_primed = 0;
  int misses = 0;

  always @(negedge clk) begin
    if (reset_before) begin
      resets++;
      if (primed !== 1'b0) begin
        misses++;
        $error("primed_reset %s: primed is %b in the cycle after a cycle with rst_n 0 (%0t)", NAME, primed, $time);
      end
    end
    // the first edge of a reset with enable and primed 1: only such an edge can show a lost reset term
    if (rst_n === 1'b0 && enable === 1'b1 && primed === 1'b1) resets_on_primed++;
    reset_before = rst_n === 1'b0;
  end

  final $display("REGISTER CHECK primed_reset %s: %0d cycles after a reset cycle, %0d first edges with primed 1, %0d misses",
                 NAME, resets, resets_on_primed, misses);

endmodule

// the checks of one partition instance, by its hierarchical name
`define TCEQ_REGISTER_CHECKS(LABEL, PART) \
  logic [STATES*FINAL_DEPTH*SV_BITS-1:0] survivors_``LABEL; \
  for (genvar s = 0; s < STATES; s++) begin : g_``LABEL``_state \
    for (genvar k = 0; k < FINAL_DEPTH; k++) begin : g_entry \
      assign survivors_``LABEL[SV_BITS*(FINAL_DEPTH*s + k) +: SV_BITS] = PART.u_vit.survivor[s][k]; \
    end \
  end \
  survivor_clear_check #(.NAME(`"LABEL`")) u_``LABEL``_survivor_clear ( \
    .clk        (PART.clk_dsp), \
    .clear_once (PART.u_vit.clear_once), \
    .survivors  (survivors_``LABEL) \
  ); \
  primed_reset_check #(.NAME(`"LABEL`")) u_``LABEL``_primed_reset ( \
    .clk    (PART.clk_dsp), \
    .rst_n  (PART.u_fir.rst_n), \
    .enable (PART.u_fir.enable), \
    .primed (PART.u_fir.primed) \
  );

module sc_registers_tb;
  import tceq_pkg::*;

  tceq_sc_tb u_bench ();

  `TCEQ_REGISTER_CHECKS(partition, u_bench.dut)

endmodule

module top_registers_tb;
  import tceq_pkg::*;

  tceq_top_tb u_bench ();

  `TCEQ_REGISTER_CHECKS(u_sc0, u_bench.dut.u_sc0)
  `TCEQ_REGISTER_CHECKS(u_sc1, u_bench.dut.u_sc1)
  `TCEQ_REGISTER_CHECKS(u_sc2, u_bench.dut.u_sc2)
  `TCEQ_REGISTER_CHECKS(u_sc3, u_bench.dut.u_sc3)
  `TCEQ_REGISTER_CHECKS(u_sc4, u_bench.dut.u_sc4)
  `TCEQ_REGISTER_CHECKS(u_sc5, u_bench.dut.u_sc5)
  `TCEQ_REGISTER_CHECKS(u_sc6, u_bench.dut.u_sc6)
  `TCEQ_REGISTER_CHECKS(u_sc7, u_bench.dut.u_sc7)

endmodule
