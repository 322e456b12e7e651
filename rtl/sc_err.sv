module sc_err
  import tceq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tent_valid,
  input  logic [7:0]  tent_sv,
  input  logic [27:0] tent_y,
  input  logic [1:0]  tent_tag,
  output logic        err_valid,
  output logic [11:0] err_data,
  output logic        err_half
);

  localparam int DIMENSIONS = 4;

  logic [2:0] subset;
  logic [1:0] pair_x;
  logic [1:0] pair_y;
  logic [1:0] level_index [DIMENSIONS];
  logic [2:0] reduced_next [DIMENSIONS];

  logic       marked;
  logic       marked_half;
  logic [2:0] reduced [DIMENSIONS];

  // level indices of the decided point
  assign subset = tent_sv[7:5];
  assign pair_x = {1'b0, subset[2]} ^ {2{tent_sv[4]}};
  assign pair_y = {subset[1], ^subset} ^ {2{tent_sv[4]}};

  assign level_index[0] = {tent_sv[3], pair_x[1]};
  assign level_index[1] = {tent_sv[2], pair_x[0]};
  assign level_index[2] = {tent_sv[1], pair_y[1]};
  assign level_index[3] = {tent_sv[0], pair_y[0]};

  // error e = y - 8 * (2a - 3), reduced to its sign and min(|e| >> 2, 3)
  always_comb begin
    for (int d = 0; d < DIMENSIONS; d++) begin
      logic [7:0] y;
      logic [7:0] ideal;
      logic [7:0] error;
      logic [7:0] magnitude;
      logic [1:0] clipped;
      y = {tent_y[7*d + 6], tent_y[7*d +: 7]};
      ideal = 8'(2 * LEVEL_UNIT * level_index[d]) - 8'(3 * LEVEL_UNIT);
      error = y - ideal;
      magnitude = error[7] ? -error : error;
      clipped = (magnitude[7:2] > 6'd3) ? 2'd3 : magnitude[3:2];
      reduced_next[d] = error[7] ? -{1'b0, clipped} : {1'b0, clipped};
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked <= 1'b0;
    end else begin
      marked <= tent_valid && tent_tag[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DIMENSIONS; d++) begin
      reduced[d] <= reduced_next[d];
    end
    marked_half <= tent_tag[1];
  end

  // stage 2, held until the next marked symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= marked;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_data <= '0;
      err_half <= 1'b0;
    end else if (marked) begin
      err_data <= {reduced[3], reduced[2], reduced[1], reduced[0]};
      err_half <= marked_half;
    end
  end

endmodule
