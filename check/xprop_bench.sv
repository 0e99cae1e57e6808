// Four-state start-up of bfr_top, whose control outputs must be known after the resets with every input at 0.
`timescale 1ps/1ps
module xprop_bench;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         in_valid = 1'b0;
  logic [63:0]  in_desc = '0;
  logic [3:0]   out_ready = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [95:0]  scan_in = '0;
  wire          in_ready;
  wire  [3:0]   out_valid;
  wire  [319:0] out_copy0;
  wire  [319:0] out_copy1;
  wire  [319:0] out_copy2;
  wire  [319:0] out_copy3;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [95:0]  scan_out;

  bfr_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_desc    (in_desc),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_copy0  (out_copy0),
    .out_copy1  (out_copy1),
    .out_copy2  (out_copy2),
    .out_copy3  (out_copy3),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // 0.909 ns core and 10 ns register clock, with unrelated phases.
  always begin
    #455 clk_core = 1'b1;
    #454 clk_core = 1'b0;
  end

  always begin
    #5000 clk_reg = 1'b1;
    #5000 clk_reg = 1'b0;
  end

  // RESETS
  // Each reset is low for its minimum length and released between edges of its clock.
  logic core_started = 1'b0;
  logic reg_started = 1'b0;

  initial begin
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    core_started = 1'b1;
  end

  initial begin
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(posedge clk_reg);
    reg_started = 1'b1;
  end

  // SAMPLING
  // Every control output is read in the middle of each core cycle once its own domain has seen an edge
  // after its reset.
  int cycles;
  int samples = 0;
  int unknown = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end
  end

  always @(negedge clk_core) begin
    if (core_started) begin
      samples = samples + 1;
      if ((^{in_ready, out_valid}) === 1'bx) begin
        report_unknown("core");
      end
      if (reg_started && (reg_ack === 1'bx || reg_ack === 1'bz)) begin
        report_unknown("register");
      end
      if (samples == cycles) begin
        finish_run();
      end
    end
  end

  task automatic report_unknown(input string domain);
    unknown = unknown + 1;
    if (unknown <= 10) begin
      $display("xprop: unknown %s output at %0t ps, core cycle %0d: in_ready %b out_valid %b reg_ack %b",
               domain, $time, samples, in_ready, out_valid, reg_ack);
    end
  endtask

  task automatic finish_run();
    if (!reg_started) begin
      $display("xprop: verdict FAIL, the register reset had not ended after %0d core cycles", cycles);
    end else if (unknown > 0) begin
      $display("xprop: verdict FAIL, %0d unknown samples in %0d core cycles", unknown, samples);
    end else begin
      $display("xprop: verdict PASS, in_ready, out_valid and reg_ack known in all %0d core cycles, last %b %b %b",
               samples, in_ready, out_valid, reg_ack);
    end
    $finish;
  endtask

endmodule
