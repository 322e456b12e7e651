module tb_trellis_vectors;

  localparam int MAX_SYMBOLS = 4096;
  localparam int SIDE_BITS = 30;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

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
    .scan_en     (1'b0),
    .restart     (1'b0),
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

  // {y, tentative decision, final decision, error} of each symbol
  logic [55:0] vectors [MAX_SYMBOLS];
  int symbols;
  int tents;
  int finals;
  int errors;
  int failures;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $error("%s", message);
    end
  endtask

  // outputs of the last edge
  always @(negedge clk) begin
    if (rst_n && tent_valid) begin
      if (tent_sv !== vectors[tents][27:20] || tent_side[27:0] !== vectors[tents][55:28]) begin
        fail($sformatf("tentative decision %0d is %h, vector %h", tents, tent_sv, vectors[tents][27:20]));
      end
      tents++;
    end
    if (rst_n && final_valid) begin
      if (final_dec !== vectors[finals][18:12]) begin
        fail($sformatf("final decision %0d is %h, vector %h", finals, final_dec, vectors[finals][18:12]));
      end
      finals++;
    end
    if (rst_n && err_valid) begin
      if (err_data !== vectors[2 * errors + 1][11:0]) begin
        fail($sformatf("error of symbol %0d is %h, vector %h", 2 * errors + 1, err_data, vectors[2 * errors + 1][11:0]));
      end
      errors++;
    end
  end

  initial begin
    string path;
    failures = 0;
    tents = 0;
    finals = 0;
    errors = 0;
    // a final decision has 7 bits, so a final byte of ff marks a line that was not read
    for (int n = 0; n < MAX_SYMBOLS; n++) begin
      vectors[n] = '1;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    $readmemh(path, vectors);
    symbols = 0;
    while (symbols < MAX_SYMBOLS && vectors[symbols][19:12] != 8'hff) begin
      symbols++;
    end
    if (symbols < 16) begin
      $fatal(1, "%s holds %0d symbols", path, symbols);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int n = 0; n < symbols; n++) begin
      smet_in_valid = 1'b1;
      smet_in_y = vectors[n][55:28];
      smet_in_tag = {1'(n >> 1), 1'(n)};
      @(negedge clk);
      smet_in_valid = 1'b0;
      repeat ($urandom_range(7)) @(negedge clk);
    end
    repeat (8) @(negedge clk);

    if (tents != symbols - 3 || finals != symbols - 15 || errors != (symbols - 3) / 2) begin
      fail($sformatf("%0d tentative, %0d final decisions and %0d errors for %0d symbols", tents, finals, errors, symbols));
    end
    $display("vectors %0d: tentative decisions %0d, final decisions %0d, errors %0d", symbols, tents, finals, errors);
    if (failures == 0) begin
      $display("PASS tb_trellis_vectors");
    end else begin
      $display("FAIL tb_trellis_vectors: %0d failures", failures);
    end
    $finish;
  end

endmodule
