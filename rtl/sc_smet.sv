module sc_smet
  import tceq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [27:0] in_y,
  input  logic [1:0]  in_tag,
  output logic        out_valid,
  output logic [63:0] out_bm,
  output logic [39:0] out_ub,
  output logic [27:0] out_y,
  output logic [1:0]  out_tag
);

  localparam int DIMENSIONS = 4;
  localparam int SUBSETS_2D = 4;
  localparam int SUBSETS_4D = 8;

  // dimension order: 0 XI, 1 XQ, 2 YI, 3 YQ
  logic [5:0]  level_metric [DIMENSIONS][2];
  logic        level_point [DIMENSIONS][2];

  logic        stage_valid;
  logic [6:0]  metric_x [SUBSETS_2D];
  logic [6:0]  metric_y [SUBSETS_2D];
  logic        point [DIMENSIONS][2];
  logic [27:0] stage_y;
  logic [1:0]  stage_tag;
  logic [63:0] branch_metric;
  logic [39:0] uncoded;

  function automatic logic [5:0] square_metric(input logic signed [7:0] error);
    logic [7:0] magnitude;
    logic [2:0] quantized;
    magnitude = error[7] ? -error : error;
    quantized = (magnitude[7:2] > 6'd7) ? 3'd7 : magnitude[4:2];
    return 6'(quantized * quantized);
  endfunction

  // nearest level of each index parity
  always_comb begin
    for (int d = 0; d < DIMENSIONS; d++) begin
      logic signed [7:0] y;
      y = 8'(signed'(in_y[7*d +: 7]));

      level_point[d][0] = (y >= -8);
      level_metric[d][0] = square_metric(level_point[d][0] ? y - 8'sd8 : y + 8'sd24);

      level_point[d][1] = (y >= 8);
      level_metric[d][1] = square_metric(level_point[d][1] ? y - 8'sd24 : y + 8'sd8);
    end
  end

  // stage 1: 2d metrics
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < SUBSETS_2D; c++) begin
      metric_x[c] <= level_metric[0][c >> 1] + level_metric[1][c & 1];
      metric_y[c] <= level_metric[2][c >> 1] + level_metric[3][c & 1];
    end
    point <= level_point;
    stage_y <= in_y;
    stage_tag <= in_tag;
  end

  // 4d pair metrics, smaller pair
  always_comb begin
    for (int z = 0; z < SUBSETS_4D; z++) begin
      logic [1:0] cx;
      logic [1:0] cy;
      logic [7:0] pair0;
      logic [7:0] pair1;
      logic       pair;

      cx = {1'b0, z[2]};
      cy = {z[1], z[0] ^ z[1] ^ z[2]};
      pair0 = metric_x[cx] + metric_y[cy];
      pair1 = metric_x[cx ^ 2'd3] + metric_y[cy ^ 2'd3];
      pair = (pair1 < pair0);
      if (pair) begin
        cx = cx ^ 2'd3;
        cy = cy ^ 2'd3;
      end

      branch_metric[BM_BITS*z +: BM_BITS] = pair ? pair1 : pair0;
      uncoded[5*z +: 5] = {pair, point[0][cx[1]], point[1][cx[0]], point[2][cy[1]], point[3][cy[0]]};
    end
  end

  // stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_bm <= branch_metric;
    out_ub <= uncoded;
    out_y <= stage_y;
    out_tag <= stage_tag;
  end

endmodule
