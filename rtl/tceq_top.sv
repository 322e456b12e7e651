module tceq_top
  import tceq_pkg::*;
(
  input  logic         clk_dsp,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         div_align,
  input  logic [383:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_frame,
  output logic [223:0] dec_data,
  output logic [7:0]   dec_valid,
  output logic         dec_phase,
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic                      clk_half;
  logic                      clk_qtr;
  logic                      half_last;
  logic                      qtr_last;
  logic                      rst_top_n;
  logic                      rst_early_n;
  logic [7:0]                part_rst_n;
  logic [7:0]                part_div_clr;

  logic [7:0][47:0]          smp_data;
  logic [7:0]                smp_valid;
  logic [7:0]                smp_frame;
  logic [7:0]                smp_odd;
  logic [7:0]                cfg_enable;
  logic [7:0]                cfg_freeze;
  logic [7:0][2:0]           cfg_step;

  logic [7:0][95:0]          hist_data;
  logic [7:0]                hist_valid;
  logic [7:0]                hist_pop;
  logic [7:0]                hist_write_enable;
  logic [7:0][5:0]           hist_write_address;
  logic [7:0][95:0]          hist_write_data;
  logic [7:0]                hist_read_enable;
  logic [7:0][5:0]           hist_read_address;
  logic [7:0][95:0]          hist_read_data;

  logic [BEAT_BITS-1:0]      tap_in_data;
  logic [7:0]                tap_in_valid;
  logic [7:0]                tap_cmd_save;
  logic [7:0]                tap_cmd_restore;
  logic [7:0][BEAT_BITS-1:0] tap_out_data;
  logic [7:0]                tap_out_valid;
  logic [7:0]                sts_busy;
  logic                      store_enable;
  logic                      store_write_enable;
  logic [5:0]                store_address;
  logic [255:0]              store_write_data;
  logic [255:0]              store_read_data;
  logic                      store_busy;
  logic                      store_error;
  logic                      store_sequence;
  logic [63:0]               leaf_valid;
  logic [TAPS*BEAT_BITS-1:0] store_word;

  logic [7:0][6:0]           part_dec_data;
  logic [7:0]                part_dec_valid;

  logic                      transfer_req;
  logic                      transfer_ack;
  logic                      dsp_in_reset;
  logic [7:0]                image_enable;
  logic [7:0]                image_freeze;
  logic [23:0]               image_step;
  logic [7:0][5:0]           image_leaf;
  logic                      command_flag;
  logic                      command_save;
  logic                      command_restore;
  logic [2:0]                command_lane;
  logic                      status_req;
  logic                      status_ack;
  logic                      snapshot_busy;
  logic                      snapshot_error;
  logic                      snapshot_sequence;
  logic [63:0]               snapshot_leaf_valid;
  logic [TAPS*BEAT_BITS-1:0] snapshot_word;
  logic [7:0]                reg_enable;
  logic [7:0]                reg_freeze;
  logic [23:0]               reg_step;
  logic                      cmd_request;
  logic                      cmd_save;
  logic                      cmd_restore;
  logic [2:0]                cmd_lane;
  logic [5:0]                cmd_leaf;

  // the top's own chains are inserted after synthesis
  assign scan_out[35:32] = '0;

  top_clk u_clk (
    .clk_dsp      (clk_dsp),
    .rst_n        (rst_n),
    .div_align    (div_align),
    .scan_mode    (scan_mode),
    .clk_half     (clk_half),
    .clk_qtr      (clk_qtr),
    .half_last    (half_last),
    .qtr_last     (qtr_last),
    .rst_top_n    (rst_top_n),
    .rst_early_n  (rst_early_n),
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
    .reg_freeze (reg_freeze),
    .reg_step   (reg_step),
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
    .ram_write_enable  (hist_write_enable),
    .ram_write_address (hist_write_address),
    .ram_write_data    (hist_write_data),
    .ram_read_enable   (hist_read_enable),
    .ram_read_address  (hist_read_address),
    .ram_read_data     (hist_read_data)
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
    .ram_enable       (store_enable),
    .ram_write_enable (store_write_enable),
    .ram_address      (store_address),
    .ram_write_data   (store_write_data),
    .ram_read_data    (store_read_data)
  );

  tceq_tap_ram u_tapstore (
    .clk          (clk_half),
    .enable       (store_enable),
    .write_enable (store_write_enable),
    .address      (store_address),
    .write_data   (store_write_data),
    .read_data    (store_read_data)
  );

  top_gear u_gear (
    .clk_dsp        (clk_dsp),
    .clk_qtr        (clk_qtr),
    .rst_n          (rst_top_n),
    .rst_early_n    (rst_early_n),
    .qtr_last       (qtr_last),
    .lane_enable    (cfg_enable),
    .part_dec_data  (part_dec_data),
    .part_dec_valid (part_dec_valid),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_phase      (dec_phase)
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
    .ahb_ready           (ahb_ready),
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

  // history macros, one pair per subcarrier
  tceq_hist_ram u_hist_x0 (
    .write_clk     (clk_half),
    .write_enable  (hist_write_enable[0]),
    .write_address (hist_write_address[0]),
    .write_data    (hist_write_data[0][47:0]),
    .read_clk      (clk_half),
    .read_enable   (hist_read_enable[0]),
    .read_address  (hist_read_address[0]),
    .read_data     (hist_read_data[0][47:0])
  );

  tceq_hist_ram u_hist_y0 (
    .write_clk     (clk_half),
    .write_enable  (hist_write_enable[0]),
    .write_address (hist_write_address[0]),
    .write_data    (hist_write_data[0][95:48]),
    .read_clk      (clk_half),
    .read_enable   (hist_read_enable[0]),
    .read_address  (hist_read_address[0]),
    .read_data     (hist_read_data[0][95:48])
  );

  tceq_hist_ram u_hist_x1 (
    .write_clk     (clk_half),
    .write_enable  (hist_write_enable[1]),
    .write_address (hist_write_address[1]),
    .write_data    (hist_write_data[1][47:0]),
    .read_clk      (clk_half),
    .read_enable   (hist_read_enable[1]),
    .read_address  (hist_read_address[1]),
    .read_data     (hist_read_data[1][47:0])
  );

  tceq_hist_ram u_hist_y1 (
    .write_clk     (clk_half),
    .write_enable  (hist_write_enable[1]),
    .write_address (hist_write_address[1]),
    .write_data    (hist_write_data[1][95:48]),
    .read_clk      (clk_half),
    .read_enable   (hist_read_enable[1]),
    .read_address  (hist_read_address[1]),
    .read_data     (hist_read_data[1][95:48])
  );

  tceq_hist_ram u_hist_x2 (
    .write_clk     (clk_half),
    .write_enable  (hist_write_enable[2]),
    .write_address (hist_write_address[2]),
    .write_data    (hist_write_data[2][47:0]),
    .read_clk      (clk_half),
    .read_enable   (hist_read_enable[2]),
    .read_address  (hist_read_address[2]),
    .read_data     (hist_read_data[2][47:0])
  );

  tceq_hist_ram u_hist_y2 (
    .write_clk     (clk_half),
    .write_enable  (hist_write_enable[2]),
    .write_address (hist_write_address[2]),
    .write_data    (hist_write_data[2][95:48]),
    .read_clk      (clk_half),
    .read_enable   (hist_read_enable[2]),
    .read_address  (hist_read_address[2]),
    .read_data     (hist_read_data[2][95:48])
  );

  tceq_hist_ram u_hist_x3 (
    .write_clk     (clk_half),
    .write_enable  (hist_write_enable[3]),
    .write_address (hist_write_address[3]),
    .write_data    (hist_write_data[3][47:0]),
    .read_clk      (clk_half),
    .read_enable   (hist_read_enable[3]),
    .read_address  (hist_read_address[3]),
    .read_data     (hist_read_data[3][47:0])
  );

  tceq_hist_ram u_hist_y3 (
    .write_clk     (clk_half),
    .write_enable  (hist_write_enable[3]),
    .write_address (hist_write_address[3]),
    .write_data    (hist_write_data[3][95:48]),
    .read_clk      (clk_half),
    .read_enable   (hist_read_enable[3]),
    .read_address  (hist_read_address[3]),
    .read_data     (hist_read_data[3][95:48])
  );

  tceq_hist_ram u_hist_x4 (
    .write_clk     (clk_half),
    .write_enable  (hist_write_enable[4]),
    .write_address (hist_write_address[4]),
    .write_data    (hist_write_data[4][47:0]),
    .read_clk      (clk_half),
    .read_enable   (hist_read_enable[4]),
    .read_address  (hist_read_address[4]),
    .read_data     (hist_read_data[4][47:0])
  );

  tceq_hist_ram u_hist_y4 (
    .write_clk     (clk_half),
    .write_enable  (hist_write_enable[4]),
    .write_address (hist_write_address[4]),
    .write_data    (hist_write_data[4][95:48]),
    .read_clk      (clk_half),
    .read_enable   (hist_read_enable[4]),
    .read_address  (hist_read_address[4]),
    .read_data     (hist_read_data[4][95:48])
  );

  tceq_hist_ram u_hist_x5 (
    .write_clk     (clk_half),
    .write_enable  (hist_write_enable[5]),
    .write_address (hist_write_address[5]),
    .write_data    (hist_write_data[5][47:0]),
    .read_clk      (clk_half),
    .read_enable   (hist_read_enable[5]),
    .read_address  (hist_read_address[5]),
    .read_data     (hist_read_data[5][47:0])
  );

  tceq_hist_ram u_hist_y5 (
    .write_clk     (clk_half),
    .write_enable  (hist_write_enable[5]),
    .write_address (hist_write_address[5]),
    .write_data    (hist_write_data[5][95:48]),
    .read_clk      (clk_half),
    .read_enable   (hist_read_enable[5]),
    .read_address  (hist_read_address[5]),
    .read_data     (hist_read_data[5][95:48])
  );

  tceq_hist_ram u_hist_x6 (
    .write_clk     (clk_half),
    .write_enable  (hist_write_enable[6]),
    .write_address (hist_write_address[6]),
    .write_data    (hist_write_data[6][47:0]),
    .read_clk      (clk_half),
    .read_enable   (hist_read_enable[6]),
    .read_address  (hist_read_address[6]),
    .read_data     (hist_read_data[6][47:0])
  );

  tceq_hist_ram u_hist_y6 (
    .write_clk     (clk_half),
    .write_enable  (hist_write_enable[6]),
    .write_address (hist_write_address[6]),
    .write_data    (hist_write_data[6][95:48]),
    .read_clk      (clk_half),
    .read_enable   (hist_read_enable[6]),
    .read_address  (hist_read_address[6]),
    .read_data     (hist_read_data[6][95:48])
  );

  tceq_hist_ram u_hist_x7 (
    .write_clk     (clk_half),
    .write_enable  (hist_write_enable[7]),
    .write_address (hist_write_address[7]),
    .write_data    (hist_write_data[7][47:0]),
    .read_clk      (clk_half),
    .read_enable   (hist_read_enable[7]),
    .read_address  (hist_read_address[7]),
    .read_data     (hist_read_data[7][47:0])
  );

  tceq_hist_ram u_hist_y7 (
    .write_clk     (clk_half),
    .write_enable  (hist_write_enable[7]),
    .write_address (hist_write_address[7]),
    .write_data    (hist_write_data[7][95:48]),
    .read_clk      (clk_half),
    .read_enable   (hist_read_enable[7]),
    .read_address  (hist_read_address[7]),
    .read_data     (hist_read_data[7][95:48])
  );
  // partitions
  tceq_sc u_sc0 (
    .clk_dsp         (clk_dsp),
    .rst_sync_n      (part_rst_n[0]),
    .div_clr         (part_div_clr[0]),
    .smp_data        (smp_data[0]),
    .smp_valid       (smp_valid[0]),
    .smp_frame       (smp_frame[0]),
    .smp_odd         (smp_odd[0]),
    .hist_data       (hist_data[0]),
    .hist_valid      (hist_valid[0]),
    .hist_pop        (hist_pop[0]),
    .tap_in_data     (tap_in_data),
    .tap_in_valid    (tap_in_valid[0]),
    .tap_cmd_save    (tap_cmd_save[0]),
    .tap_cmd_restore (tap_cmd_restore[0]),
    .tap_out_data    (tap_out_data[0]),
    .tap_out_valid   (tap_out_valid[0]),
    .cfg_enable      (cfg_enable[0]),
    .cfg_freeze      (cfg_freeze[0]),
    .cfg_step        (cfg_step[0]),
    .dec_data        (part_dec_data[0]),
    .dec_valid       (part_dec_valid[0]),
    .sts_busy        (sts_busy[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  tceq_sc u_sc1 (
    .clk_dsp         (clk_dsp),
    .rst_sync_n      (part_rst_n[1]),
    .div_clr         (part_div_clr[1]),
    .smp_data        (smp_data[1]),
    .smp_valid       (smp_valid[1]),
    .smp_frame       (smp_frame[1]),
    .smp_odd         (smp_odd[1]),
    .hist_data       (hist_data[1]),
    .hist_valid      (hist_valid[1]),
    .hist_pop        (hist_pop[1]),
    .tap_in_data     (tap_in_data),
    .tap_in_valid    (tap_in_valid[1]),
    .tap_cmd_save    (tap_cmd_save[1]),
    .tap_cmd_restore (tap_cmd_restore[1]),
    .tap_out_data    (tap_out_data[1]),
    .tap_out_valid   (tap_out_valid[1]),
    .cfg_enable      (cfg_enable[1]),
    .cfg_freeze      (cfg_freeze[1]),
    .cfg_step        (cfg_step[1]),
    .dec_data        (part_dec_data[1]),
    .dec_valid       (part_dec_valid[1]),
    .sts_busy        (sts_busy[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  tceq_sc u_sc2 (
    .clk_dsp         (clk_dsp),
    .rst_sync_n      (part_rst_n[2]),
    .div_clr         (part_div_clr[2]),
    .smp_data        (smp_data[2]),
    .smp_valid       (smp_valid[2]),
    .smp_frame       (smp_frame[2]),
    .smp_odd         (smp_odd[2]),
    .hist_data       (hist_data[2]),
    .hist_valid      (hist_valid[2]),
    .hist_pop        (hist_pop[2]),
    .tap_in_data     (tap_in_data),
    .tap_in_valid    (tap_in_valid[2]),
    .tap_cmd_save    (tap_cmd_save[2]),
    .tap_cmd_restore (tap_cmd_restore[2]),
    .tap_out_data    (tap_out_data[2]),
    .tap_out_valid   (tap_out_valid[2]),
    .cfg_enable      (cfg_enable[2]),
    .cfg_freeze      (cfg_freeze[2]),
    .cfg_step        (cfg_step[2]),
    .dec_data        (part_dec_data[2]),
    .dec_valid       (part_dec_valid[2]),
    .sts_busy        (sts_busy[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  tceq_sc u_sc3 (
    .clk_dsp         (clk_dsp),
    .rst_sync_n      (part_rst_n[3]),
    .div_clr         (part_div_clr[3]),
    .smp_data        (smp_data[3]),
    .smp_valid       (smp_valid[3]),
    .smp_frame       (smp_frame[3]),
    .smp_odd         (smp_odd[3]),
    .hist_data       (hist_data[3]),
    .hist_valid      (hist_valid[3]),
    .hist_pop        (hist_pop[3]),
    .tap_in_data     (tap_in_data),
    .tap_in_valid    (tap_in_valid[3]),
    .tap_cmd_save    (tap_cmd_save[3]),
    .tap_cmd_restore (tap_cmd_restore[3]),
    .tap_out_data    (tap_out_data[3]),
    .tap_out_valid   (tap_out_valid[3]),
    .cfg_enable      (cfg_enable[3]),
    .cfg_freeze      (cfg_freeze[3]),
    .cfg_step        (cfg_step[3]),
    .dec_data        (part_dec_data[3]),
    .dec_valid       (part_dec_valid[3]),
    .sts_busy        (sts_busy[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  tceq_sc u_sc4 (
    .clk_dsp         (clk_dsp),
    .rst_sync_n      (part_rst_n[4]),
    .div_clr         (part_div_clr[4]),
    .smp_data        (smp_data[4]),
    .smp_valid       (smp_valid[4]),
    .smp_frame       (smp_frame[4]),
    .smp_odd         (smp_odd[4]),
    .hist_data       (hist_data[4]),
    .hist_valid      (hist_valid[4]),
    .hist_pop        (hist_pop[4]),
    .tap_in_data     (tap_in_data),
    .tap_in_valid    (tap_in_valid[4]),
    .tap_cmd_save    (tap_cmd_save[4]),
    .tap_cmd_restore (tap_cmd_restore[4]),
    .tap_out_data    (tap_out_data[4]),
    .tap_out_valid   (tap_out_valid[4]),
    .cfg_enable      (cfg_enable[4]),
    .cfg_freeze      (cfg_freeze[4]),
    .cfg_step        (cfg_step[4]),
    .dec_data        (part_dec_data[4]),
    .dec_valid       (part_dec_valid[4]),
    .sts_busy        (sts_busy[4]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  tceq_sc u_sc5 (
    .clk_dsp         (clk_dsp),
    .rst_sync_n      (part_rst_n[5]),
    .div_clr         (part_div_clr[5]),
    .smp_data        (smp_data[5]),
    .smp_valid       (smp_valid[5]),
    .smp_frame       (smp_frame[5]),
    .smp_odd         (smp_odd[5]),
    .hist_data       (hist_data[5]),
    .hist_valid      (hist_valid[5]),
    .hist_pop        (hist_pop[5]),
    .tap_in_data     (tap_in_data),
    .tap_in_valid    (tap_in_valid[5]),
    .tap_cmd_save    (tap_cmd_save[5]),
    .tap_cmd_restore (tap_cmd_restore[5]),
    .tap_out_data    (tap_out_data[5]),
    .tap_out_valid   (tap_out_valid[5]),
    .cfg_enable      (cfg_enable[5]),
    .cfg_freeze      (cfg_freeze[5]),
    .cfg_step        (cfg_step[5]),
    .dec_data        (part_dec_data[5]),
    .dec_valid       (part_dec_valid[5]),
    .sts_busy        (sts_busy[5]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  tceq_sc u_sc6 (
    .clk_dsp         (clk_dsp),
    .rst_sync_n      (part_rst_n[6]),
    .div_clr         (part_div_clr[6]),
    .smp_data        (smp_data[6]),
    .smp_valid       (smp_valid[6]),
    .smp_frame       (smp_frame[6]),
    .smp_odd         (smp_odd[6]),
    .hist_data       (hist_data[6]),
    .hist_valid      (hist_valid[6]),
    .hist_pop        (hist_pop[6]),
    .tap_in_data     (tap_in_data),
    .tap_in_valid    (tap_in_valid[6]),
    .tap_cmd_save    (tap_cmd_save[6]),
    .tap_cmd_restore (tap_cmd_restore[6]),
    .tap_out_data    (tap_out_data[6]),
    .tap_out_valid   (tap_out_valid[6]),
    .cfg_enable      (cfg_enable[6]),
    .cfg_freeze      (cfg_freeze[6]),
    .cfg_step        (cfg_step[6]),
    .dec_data        (part_dec_data[6]),
    .dec_valid       (part_dec_valid[6]),
    .sts_busy        (sts_busy[6]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  tceq_sc u_sc7 (
    .clk_dsp         (clk_dsp),
    .rst_sync_n      (part_rst_n[7]),
    .div_clr         (part_div_clr[7]),
    .smp_data        (smp_data[7]),
    .smp_valid       (smp_valid[7]),
    .smp_frame       (smp_frame[7]),
    .smp_odd         (smp_odd[7]),
    .hist_data       (hist_data[7]),
    .hist_valid      (hist_valid[7]),
    .hist_pop        (hist_pop[7]),
    .tap_in_data     (tap_in_data),
    .tap_in_valid    (tap_in_valid[7]),
    .tap_cmd_save    (tap_cmd_save[7]),
    .tap_cmd_restore (tap_cmd_restore[7]),
    .tap_out_data    (tap_out_data[7]),
    .tap_out_valid   (tap_out_valid[7]),
    .cfg_enable      (cfg_enable[7]),
    .cfg_freeze      (cfg_freeze[7]),
    .cfg_step        (cfg_step[7]),
    .dec_data        (part_dec_data[7]),
    .dec_valid       (part_dec_valid[7]),
    .sts_busy        (sts_busy[7]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

endmodule
