// Top level of the forwarding engine: west strip, four partitions, east lanes and the north band.
module bfr_top
  import bfr_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_reg,
  input  logic rst_reg_n,

  // INGRESS
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [DESC_BITS-1:0] in_desc,

  // EGRESS
  output logic [3:0]           out_valid,
  input  logic [3:0]           out_ready,
  output logic [LANE_BITS-1:0] out_copy0,
  output logic [LANE_BITS-1:0] out_copy1,
  output logic [LANE_BITS-1:0] out_copy2,
  output logic [LANE_BITS-1:0] out_copy3,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // SCAN
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int K = PART_SCAN_CHAINS;

  // RESETS
  logic core_rst_n;
  logic reg_rst_n;

  // INGRESS AND SEGMENTER
  logic [3:0]       head_valid;
  logic [3:0][8:0]  head_addr;
  logic [3:0][19:0] head_ptr;
  logic [3:0][1:0]  head_bank;
  logic             issue;
  logic [3:0]       issue_part;
  logic             ingress_idle;
  logic [31:0] drop_ttl;
  logic [31:0] drop_bsl;
  logic [31:0] drop_rsvd;
  logic [31:0] drop_empty;
  logic [31:0] desc_count;
  logic [8:0]  read_addr;
  logic [19:0] read_ptr;
  logic [3:0]  read_set;
  logic [3:0]  read_part;
  logic        store_busy;
  logic        credits_home;

  // SEGMENT AND COPY BUSES
  logic [3:0]                seg_valid;
  logic [SEG_BITS-1:0]       seg_data;
  logic [3:0]                seg_credit;
  logic [3:0]                cp_valid;
  logic [3:0][COPY_BITS-1:0] cp_data;
  logic [3:0]                cp_stall;

  // REGISTER PORT AND TABLES
  logic             port_request;
  logic             port_we;
  logic [15:0]      port_addr;
  logic [31:0]      port_wdata;
  logic             core_done;
  logic [31:0]      core_rdata;
  logic             store_req;
  logic             store_we;
  logic [8:0]       store_entry;
  logic [2:0]       store_word;
  logic [31:0]      store_wdata;
  logic             store_ack;
  logic [31:0]      store_rdata;
  logic [3:0]       adj_req;
  logic             adj_we;
  logic [7:0]       adj_addr;
  logic [31:0]      adj_wdata;
  logic [3:0]       adj_ack;
  logic [31:0]      adj_rdata;
  logic [3:0]       cfg_req;
  logic             cfg_we;
  logic [11:0]      cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       lane_table_req;
  logic             lane_table_we;
  logic [7:0]       lane_table_addr;
  logic [31:0]      lane_table_wdata;
  logic [3:0]       lane_table_ack;
  logic [3:0][31:0] lane_table_rdata;

  // BIST
  logic            bist_start;
  logic            bist_busy;
  logic            bist_done;
  logic [31:0]     bist_cycles;
  logic            engine_idle;
  logic            tables_idle;
  logic            bist_en;
  logic            bist_valid;
  logic            bist_we;
  logic [7:0]      bist_addr;
  logic            bist_data;
  logic            bist_clear;
  logic            bist_pass;
  logic            lane_bist_valid;
  logic            lane_bist_we;
  logic [7:0]      lane_bist_addr;
  logic            lane_bist_data;
  logic            lane_bist_clear;
  logic [1:0]      store_fail;
  logic [3:0]      lane_fail;
  logic [3:0]      lanes_fail;
  logic [3:0]      lane_idle;
  logic            lanes_idle;
  logic [3:0][7:0] part_fail;
  logic            ready_rst_n;

  // RESET SYNCHRONISERS
  bfr_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // A copy for in_ready alone, which is placed beside the port, so that in_ready falls with rst_core_n and no
  // descriptor is taken at the edge after the reset pin falls.
  bfr_reset_sync u_rst_ready (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (ready_rst_n)
  );

  bfr_reset_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // WEST STRIP
  bfr_ingress u_ingress (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .ready_rst_n (ready_rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_desc     (in_desc),
    .close       (bist_busy),
    .head_valid  (head_valid),
    .head_addr   (head_addr),
    .head_ptr    (head_ptr),
    .head_bank   (head_bank),
    .issue_part  (issue_part),
    .idle        (ingress_idle),
    .drop_ttl    (drop_ttl),
    .drop_bsl    (drop_bsl),
    .drop_rsvd   (drop_rsvd),
    .drop_empty  (drop_empty),
    .desc_count  (desc_count)
  );

  bfr_segmenter u_segmenter (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .head_valid   (head_valid),
    .head_addr    (head_addr),
    .head_ptr     (head_ptr),
    .head_bank    (head_bank),
    .issue        (issue),
    .issue_part   (issue_part),
    .store_busy   (store_busy),
    .read_addr    (read_addr),
    .read_ptr     (read_ptr),
    .read_set     (read_set),
    .read_part    (read_part),
    .seg_credit   (seg_credit),
    .credits_home (credits_home)
  );

  bfr_store u_store (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .read_valid  (issue),
    .read_addr   (read_addr),
    .read_ptr    (read_ptr),
    .read_set    (read_set),
    .read_part   (read_part),
    .busy        (store_busy),
    .seg_valid   (seg_valid),
    .seg_data    (seg_data),
    .table_req   (store_req),
    .table_we    (store_we),
    .table_entry (store_entry),
    .table_word  (store_word),
    .table_wdata (store_wdata),
    .table_ack   (store_ack),
    .table_rdata (store_rdata),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_pass   (bist_pass),
    .bist_fail   (store_fail)
  );

  assign engine_idle = ingress_idle & credits_home & lanes_idle & tables_idle;

  bfr_mbist u_mbist (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .engine_idle (engine_idle),
    .busy        (bist_busy),
    .done        (bist_done),
    .cycles      (bist_cycles),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_pass   (bist_pass)
  );

  bfr_reg_core u_reg_core (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .request       (port_request),
    .request_we    (port_we),
    .request_addr  (port_addr),
    .request_wdata (port_wdata),
    .done          (core_done),
    .rdata         (core_rdata),
    .drop_ttl      (drop_ttl),
    .drop_bsl      (drop_bsl),
    .drop_rsvd     (drop_rsvd),
    .drop_empty    (drop_empty),
    .desc_count    (desc_count),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_cycles   (bist_cycles),
    .store_fail    (store_fail),
    .lane_fail     (lanes_fail),
    .part_fail     (part_fail),
    .bist_start    (bist_start),
    .tables_idle   (tables_idle),
    .store_req     (store_req),
    .store_we      (store_we),
    .store_entry   (store_entry),
    .store_word    (store_word),
    .store_wdata   (store_wdata),
    .store_ack     (store_ack),
    .store_rdata   (store_rdata),
    .adj_req       (adj_req),
    .adj_we        (adj_we),
    .adj_addr      (adj_addr),
    .adj_wdata     (adj_wdata),
    .adj_ack       (adj_ack),
    .adj_rdata     (adj_rdata),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  // NORTH BAND
  bfr_reg_port u_reg_port (
    .clk_reg    (clk_reg),
    .rst_n      (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .request    (port_request),
    .we         (port_we),
    .addr       (port_addr),
    .wdata      (port_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata)
  );

  bfr_north_band u_band (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .bist_valid_in   (bist_valid),
    .bist_we_in      (bist_we),
    .bist_addr_in    (bist_addr),
    .bist_data_in    (bist_data),
    .bist_clear_in   (bist_clear),
    .table_req_in    (adj_req),
    .table_we_in     (adj_we),
    .table_addr_in   (adj_addr),
    .table_wdata_in  (adj_wdata),
    .table_ack_out   (adj_ack),
    .table_rdata_out (adj_rdata),
    .lanes_idle      (lanes_idle),
    .lanes_fail      (lanes_fail),
    .bist_valid      (lane_bist_valid),
    .bist_we         (lane_bist_we),
    .bist_addr       (lane_bist_addr),
    .bist_data       (lane_bist_data),
    .bist_clear      (lane_bist_clear),
    .table_req       (lane_table_req),
    .table_we        (lane_table_we),
    .table_addr      (lane_table_addr),
    .table_wdata     (lane_table_wdata),
    .table_ack       (lane_table_ack),
    .table_rdata     (lane_table_rdata),
    .lane_idle       (lane_idle),
    .lane_fail       (lane_fail)
  );

  // PARTITIONS
  bfr_part u_part0 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .seg_valid  (seg_valid[0]),
    .seg_data   (seg_data),
    .seg_credit (seg_credit[0]),
    .cp_valid   (cp_valid[0]),
    .cp_data    (cp_data[0]),
    .cp_stall   (cp_stall[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (part_fail[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0 * K +: K]),
    .scan_out   (scan_out[0 * K +: K])
  );

  bfr_part u_part1 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .seg_valid  (seg_valid[1]),
    .seg_data   (seg_data),
    .seg_credit (seg_credit[1]),
    .cp_valid   (cp_valid[1]),
    .cp_data    (cp_data[1]),
    .cp_stall   (cp_stall[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (part_fail[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1 * K +: K]),
    .scan_out   (scan_out[1 * K +: K])
  );

  bfr_part u_part2 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .seg_valid  (seg_valid[2]),
    .seg_data   (seg_data),
    .seg_credit (seg_credit[2]),
    .cp_valid   (cp_valid[2]),
    .cp_data    (cp_data[2]),
    .cp_stall   (cp_stall[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (part_fail[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2 * K +: K]),
    .scan_out   (scan_out[2 * K +: K])
  );

  bfr_part u_part3 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .seg_valid  (seg_valid[3]),
    .seg_data   (seg_data),
    .seg_credit (seg_credit[3]),
    .cp_valid   (cp_valid[3]),
    .cp_data    (cp_data[3]),
    .cp_stall   (cp_stall[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (part_fail[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3 * K +: K]),
    .scan_out   (scan_out[3 * K +: K])
  );

  // Top-level chains are stitched by scan insertion, which drives these outputs.
  assign scan_out[TOP_SCAN_CHAINS-1:4 * K] = '0;

  // EAST LANES
  bfr_lane u_lane0 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .cp_valid    (cp_valid[0]),
    .cp_data     (cp_data[0]),
    .cp_stall    (cp_stall[0]),
    .out_valid   (out_valid[0]),
    .out_ready   (out_ready[0]),
    .out_copy    (out_copy0),
    .table_req   (lane_table_req[0]),
    .table_we    (lane_table_we),
    .table_addr  (lane_table_addr),
    .table_wdata (lane_table_wdata),
    .table_ack   (lane_table_ack[0]),
    .table_rdata (lane_table_rdata[0]),
    .bist_en     (bist_en),
    .bist_valid  (lane_bist_valid),
    .bist_we     (lane_bist_we),
    .bist_addr   (lane_bist_addr),
    .bist_data   (lane_bist_data),
    .bist_clear  (lane_bist_clear),
    .bist_fail   (lane_fail[0]),
    .idle        (lane_idle[0])
  );

  bfr_lane u_lane1 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .cp_valid    (cp_valid[1]),
    .cp_data     (cp_data[1]),
    .cp_stall    (cp_stall[1]),
    .out_valid   (out_valid[1]),
    .out_ready   (out_ready[1]),
    .out_copy    (out_copy1),
    .table_req   (lane_table_req[1]),
    .table_we    (lane_table_we),
    .table_addr  (lane_table_addr),
    .table_wdata (lane_table_wdata),
    .table_ack   (lane_table_ack[1]),
    .table_rdata (lane_table_rdata[1]),
    .bist_en     (bist_en),
    .bist_valid  (lane_bist_valid),
    .bist_we     (lane_bist_we),
    .bist_addr   (lane_bist_addr),
    .bist_data   (lane_bist_data),
    .bist_clear  (lane_bist_clear),
    .bist_fail   (lane_fail[1]),
    .idle        (lane_idle[1])
  );

  bfr_lane u_lane2 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .cp_valid    (cp_valid[2]),
    .cp_data     (cp_data[2]),
    .cp_stall    (cp_stall[2]),
    .out_valid   (out_valid[2]),
    .out_ready   (out_ready[2]),
    .out_copy    (out_copy2),
    .table_req   (lane_table_req[2]),
    .table_we    (lane_table_we),
    .table_addr  (lane_table_addr),
    .table_wdata (lane_table_wdata),
    .table_ack   (lane_table_ack[2]),
    .table_rdata (lane_table_rdata[2]),
    .bist_en     (bist_en),
    .bist_valid  (lane_bist_valid),
    .bist_we     (lane_bist_we),
    .bist_addr   (lane_bist_addr),
    .bist_data   (lane_bist_data),
    .bist_clear  (lane_bist_clear),
    .bist_fail   (lane_fail[2]),
    .idle        (lane_idle[2])
  );

  bfr_lane u_lane3 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .cp_valid    (cp_valid[3]),
    .cp_data     (cp_data[3]),
    .cp_stall    (cp_stall[3]),
    .out_valid   (out_valid[3]),
    .out_ready   (out_ready[3]),
    .out_copy    (out_copy3),
    .table_req   (lane_table_req[3]),
    .table_we    (lane_table_we),
    .table_addr  (lane_table_addr),
    .table_wdata (lane_table_wdata),
    .table_ack   (lane_table_ack[3]),
    .table_rdata (lane_table_rdata[3]),
    .bist_en     (bist_en),
    .bist_valid  (lane_bist_valid),
    .bist_we     (lane_bist_we),
    .bist_addr   (lane_bist_addr),
    .bist_data   (lane_bist_data),
    .bist_clear  (lane_bist_clear),
    .bist_fail   (lane_fail[3]),
    .idle        (lane_idle[3])
  );

endmodule
