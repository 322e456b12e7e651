module top_hist (
  input  logic             clk_dsp,
  input  logic             clk_half,
  input  logic             rst_n,
  input  logic             half_last,
  input  logic [7:0][47:0] smp_data,
  input  logic [7:0]       smp_valid,
  input  logic [7:0]       smp_odd,
  input  logic [7:0]       lane_enable,
  input  logic [7:0]       hist_pop,
  output logic [7:0][95:0] hist_data,
  output logic [7:0]       hist_valid,
  output logic [7:0]       ram_write_enable,
  output logic [7:0][5:0]  ram_write_address,
  output logic [7:0][95:0] ram_write_data,
  output logic [7:0]       ram_read_enable,
  output logic [7:0][5:0]  ram_read_address,
  input  logic [7:0][95:0] ram_read_data
);

  localparam int DEPTH = 64;

  logic [7:0][47:0] first_hold;
  logic [7:0][47:0] second_hold;
  logic [7:0][47:0] second;
  logic [7:0]       second_now;
  logic [7:0]       write_late;
  logic [7:0]       write;
  logic [7:0]       lane_active;
  logic             rst_half_n;
  logic [7:0][6:0]  write_pointer;
  logic [7:0][6:0]  read_pointer;
  logic [7:0][6:0]  read_next;
  logic [7:0]       read_valid;
  logic [7:0]       pop;
  logic [7:0]       head_load;

  // pair collection on clk_dsp: the first symbol waits, the second is written at the next clk_half edge
  assign second_now = smp_valid & smp_odd;

  always_ff @(posedge clk_dsp) begin
    for (int i = 0; i < 8; i++) begin
      if (smp_valid[i] & ~smp_odd[i]) first_hold[i] <= smp_data[i];
      second_hold[i] <= smp_data[i];
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      write_late <= '0;
      lane_active <= '0;
    end else begin
      write_late <= second_now & lane_enable & ~{8{half_last}};
      if (half_last) lane_active <= lane_enable;
    end
  end

  // a marked symbol one cycle before a clk_half edge is written from the port register, else from its copy
  assign write = (second_now & lane_enable & {8{half_last}}) | write_late;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      second[i] = write_late[i] ? second_hold[i] : smp_data[i];
      ram_write_enable[i] = write[i];
      ram_write_address[i] = write_pointer[i][5:0];
      ram_write_data[i][11:0] = second[i][23:12];
      ram_write_data[i][23:12] = second[i][11:0];
      ram_write_data[i][35:24] = first_hold[i][23:12];
      ram_write_data[i][47:36] = first_hold[i][11:0];
      ram_write_data[i][59:48] = second[i][47:36];
      ram_write_data[i][71:60] = second[i][35:24];
      ram_write_data[i][83:72] = first_hold[i][47:36];
      ram_write_data[i][95:84] = first_hold[i][35:24];
    end
  end

  // fifo on clk_half: the head register and the macro's read register are the two prefetch entries
  always_ff @(posedge clk_half) begin
    rst_half_n <= rst_n;
  end

  // the macro reads every cycle while enabled, the entry after the head or the same one again
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pop[i] = hist_pop[i] & hist_valid[i];
      head_load[i] = read_valid[i] & (~hist_valid[i] | pop[i]);
      read_next[i] = head_load[i] ? read_pointer[i] + 7'd1 : read_pointer[i];
      ram_read_enable[i] = lane_active[i];
      ram_read_address[i] = read_next[i][5:0];
    end
  end

  always_ff @(posedge clk_half) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_half_n || !lane_active[i]) begin
        write_pointer[i] <= '0;
        read_pointer[i] <= '0;
        read_valid[i] <= 1'b0;
        hist_valid[i] <= 1'b0;
      end else begin
        if (write[i]) write_pointer[i] <= write_pointer[i] + 7'd1;
        read_pointer[i] <= read_next[i];

        // an entry written at this edge is read again at the next one
        read_valid[i] <= read_next[i] != write_pointer[i];
        if (head_load[i]) hist_valid[i] <= 1'b1;
        else if (pop[i]) hist_valid[i] <= 1'b0;
      end
      if (head_load[i]) hist_data[i] <= ram_read_data[i];
    end
  end

  // clk_dsp to clk_half: the write enable is set only for a clk_half edge
  for (genvar i = 0; i < 8; i++) begin : g_check
    assert property (@(posedge clk_dsp) disable iff (!rst_n) write[i] |-> half_last);
    assert property (@(posedge clk_dsp) disable iff (!rst_n) !half_last |=> $stable(lane_active[i]));
    assert property (@(posedge clk_half) disable iff (!rst_half_n || !lane_active[i])
                     write[i] |-> (write_pointer[i] - read_pointer[i]) != 7'(DEPTH));
    assert property (@(posedge clk_half) disable iff (!rst_half_n || !lane_active[i])
                     hist_pop[i] |-> hist_valid[i]);
  end

endmodule
