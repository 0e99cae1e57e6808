// Self-checking testbench of the forwarding engine at its top-level ports.
module bfr_tb;

  import bfr_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_BIST_CTRL      = 16'h0001;
  localparam logic [15:0] REG_BIST_STATUS    = 16'h0002;
  localparam logic [15:0] REG_BIST_FAIL_PART = 16'h0003;
  localparam logic [15:0] REG_BIST_FAIL_TOP  = 16'h0004;
  localparam logic [15:0] REG_BIST_CYCLES    = 16'h0005;
  localparam logic [15:0] REG_DROP_TTL       = 16'h0008;
  localparam logic [15:0] REG_DESC_COUNT     = 16'h000C;
  localparam logic [31:0] ID_VALUE           = 32'h4246_5231;

  localparam logic [2:0] READY_ALWAYS = 3'd0;
  localparam logic [2:0] READY_RANDOM = 3'd1;
  localparam logic [2:0] READY_LOW    = 3'd2;
  localparam logic [2:0] READY_SWEEP  = 3'd3;
  localparam logic [2:0] READY_BURST  = 3'd4;

  localparam int REG_ACCESS_CYCLES = 12;     // ordinary access, request to acknowledge
  localparam int BIST_WAIT_CYCLES  = 2600;   // clk_reg cycles, a run with its drain at 1.1 GHz
  localparam int MARCH_CYCLES      = 5120;   // two passes of ten operations over 256 addresses
  localparam int IDLE_RUN_EXTRA    = 30;     // drain of an idle engine and the command and compare pipelines
  localparam int QUEUE_DESCS       = 16;     // descriptors the ingress queue holds for a partition
  localparam int PART_CREDITS      = NUM_SLOTS + INPUT_ENTRIES;
  localparam int LANE_TRANSFERS    = 10;     // copy register, lane stage, output register, seven queue entries

  // CLOCKS
  real period_ns;
  real reg_phase_ns;
  logic clk_core;
  logic clk_reg;

  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    #(period_ns / 4.0);
    forever begin
      #(period_ns / 2.0) clk_core = 1'b1;
      #(period_ns / 2.0) clk_core = 1'b0;
    end
  end

  // The register clock starts at an offset that is no multiple of the core period.
  initial begin
    clk_reg = 1'b0;
    reg_phase_ns = 1.0 + real'($urandom_range(7000)) / 1000.0 + 0.0137;
    #(reg_phase_ns);
    forever #5.0 clk_reg = ~clk_reg;
  end

  // DUT
  logic                         rst_core_n;
  logic                         rst_reg_n;
  logic                         in_valid;
  logic                         in_ready;
  logic [63:0]                  in_desc;
  logic [3:0]                   out_valid;
  logic [3:0]                   out_ready;
  logic [319:0]                 out_copy0;
  logic [319:0]                 out_copy1;
  logic [319:0]                 out_copy2;
  logic [319:0]                 out_copy3;
  logic                         reg_req;
  logic                         reg_we;
  logic [15:0]                  reg_addr;
  logic [31:0]                  reg_wdata;
  logic                         reg_ack;
  logic [31:0]                  reg_rdata;
  logic                         scan_en;
  logic                         test_mode;
  logic [TOP_SCAN_CHAINS-1:0]   scan_in;
  logic [TOP_SCAN_CHAINS-1:0]   scan_out;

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

  // CORE EDGE COUNT
  // Every process reads the count before this edge's update, so all of them label an edge alike.
  longint core_edges;

  initial core_edges = 0;

  always @(posedge clk_core) core_edges <= core_edges + 1;

  // CHECKERS AND RECEIVERS
  logic checks_on;
  logic [2:0] ready_mode [0:3];
  int ready_percent [0:3];

  bfr_tb_scoreboard u_scoreboard (
    .clk_core   (clk_core),
    .checks_on  (checks_on),
    .core_edges (core_edges),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_copy0  (out_copy0),
    .out_copy1  (out_copy1),
    .out_copy2  (out_copy2),
    .out_copy3  (out_copy3)
  );

  bfr_tb_protocol u_protocol (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .checks_on  (checks_on),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_copy0  (out_copy0),
    .out_copy1  (out_copy1),
    .out_copy2  (out_copy2),
    .out_copy3  (out_copy3),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  for (genvar p = 0; p < 4; p++) begin : g_lane
    bfr_tb_ready u_ready (
      .clk_core  (clk_core),
      .mode      (ready_mode[p]),
      .percent   (ready_percent[p]),
      .out_valid (out_valid[p]),
      .out_ready (out_ready[p])
    );
  end

  // ERRORS
  int errors = 0;
  string test;
  string cases;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int all_errors();
    return errors + u_scoreboard.errors + u_protocol.errors;
  endfunction

  task automatic finish_run();
    repeat (4) @(posedge clk_core);
    if (all_errors() == 0) begin
      $display("run %s finished at %0.1f ns", test, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", all_errors(), test);
    end
    $finish;
  endtask

  task automatic abort(string message);
    fail(message);
    void'(u_scoreboard.missing_report(8));
    $display("BENCH FAIL: run %s stopped with %0d errors", test, all_errors());
    $finish;
  endtask

  // Stop a run early once it has failed often enough to be diagnosed.
  always @(posedge clk_reg) begin
    if (all_errors() >= 20) begin
      $display("BENCH FAIL: run %s stopped after %0d errors", test, all_errors());
      $finish;
    end
  end

  // WATCHDOG
  real watchdog_us;

  initial begin
    string name;
    watchdog_us = 60.0;
    if ($value$plusargs("test=%s", name) && name == "errors") watchdog_us = 300.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    abort($sformatf("watchdog: run %s still going after %0.1f us", test, watchdog_us));
  end

  // DESCRIPTOR DRIVER
  // Offers the case's descriptors in order; an offer holds until taken unless the driver is stopped.
  // While drv_stream is set it offers instead, in every cycle, a descriptor with ttl 0 that the ingress must drop.
  localparam logic [63:0] TTL_DROP_DESC = {16'hFFFF, 20'h0, 9'h0, 8'd0, 4'(BSL_256), 7'd0};

  int drv_next;
  int drv_end;
  int drv_offered;
  bit drv_offered_stream;
  bit drv_on;
  bit drv_stream;
  int drv_idle_percent;
  int stream_accepted;
  longint last_accept_edge;

  initial begin
    drv_next = 0;
    drv_end = 0;
    drv_offered = 0;
    drv_offered_stream = 1'b0;
    drv_on = 1'b0;
    drv_stream = 1'b0;
    drv_idle_percent = 0;
    stream_accepted = 0;
    in_valid = 1'b0;
    in_desc = '0;
  end

  always @(posedge clk_core) begin
    if (in_valid && in_ready && rst_core_n) begin
      if (drv_offered_stream) begin
        u_scoreboard.accept_dropped(1);
        stream_accepted++;
      end else begin
        u_scoreboard.accept(drv_offered, core_edges);
        last_accept_edge = core_edges;
        if (drv_offered == drv_next) drv_next = drv_next + 1;
      end
    end
    if (drv_stream) begin
      in_valid <= 1'b1;
      in_desc <= TTL_DROP_DESC;
      drv_offered_stream <= 1'b1;
    end else if (drv_on && drv_next < drv_end
        && ((in_valid && !(in_ready && rst_core_n)) || int'($urandom_range(99)) >= drv_idle_percent)) begin
      in_valid <= 1'b1;
      in_desc <= u_scoreboard.desc_word(drv_next);
      drv_offered <= drv_next;
      drv_offered_stream <= 1'b0;
    end else begin
      in_valid <= 1'b0;
      in_desc <= '0;
      drv_offered_stream <= 1'b0;
    end
  end

  task automatic start_descs(int first, int count, int idle_percent);
    @(negedge clk_core);
    offer_descs(first, count, idle_percent);
  endtask

  // Called at a falling edge of clk_core, the first offer is taken at the second rising edge after it.
  function automatic void offer_descs(int first, int count, int idle_percent);
    drv_next = first;
    drv_end = first + count;
    drv_idle_percent = idle_percent;
    drv_on = 1'b1;
  endfunction

  task automatic wait_descs(int limit_cycles);
    int cycles;
    cycles = 0;
    while (drv_next < drv_end) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit_cycles) abort($sformatf("descriptor %0d not accepted after %0d cycles", drv_next, cycles));
    end
    @(negedge clk_core);
    drv_on = 1'b0;
  endtask

  task automatic wait_drain(int limit_cycles);
    int cycles;
    cycles = 0;
    while (u_scoreboard.outstanding != 0) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit_cycles) begin
        abort($sformatf("%0d transfers still missing after %0d cycles", u_scoreboard.outstanding, cycles));
      end
    end
    // transfers beyond the expected ones would show here
    repeat (24) @(posedge clk_core);
  endtask

  // REGISTER PORT MASTER
  realtime reg_idle_at;
  int reg_cycles;
  int reg_max_cycles;
  int reg_max_handshake;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_idle_at = -1.0;
    reg_max_cycles = 0;
    reg_max_handshake = 0;
  end

  // One four-phase access. reg_cycles counts clk_reg edges from the raised request to the acknowledge.
  task automatic reg_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int limit_cycles, input bit ordinary);
    if ($realtime != reg_idle_at) @(posedge clk_reg);
    raise_request(we, addr, wdata);
    reg_complete(we, addr, rdata, limit_cycles, ordinary);
  endtask

  // The rest of an access whose request is raised.
  task automatic reg_complete(input bit we, input logic [15:0] addr, output logic [31:0] rdata,
                              input int limit_cycles, input bit ordinary);
    int cycles;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (!reg_ack && cycles < limit_cycles);
    if (!reg_ack) abort($sformatf("no reg_ack for %s of 0x%04h after %0d clk_reg cycles", we ? "write" : "read",
                                  addr, cycles));
    rdata = reg_rdata;
    reg_cycles = cycles;
    if (ordinary) begin
      if (cycles > reg_max_cycles) reg_max_cycles = cycles;
      assert (cycles <= REG_ACCESS_CYCLES)
        else fail($sformatf("access to 0x%04h took %0d clk_reg cycles", addr, cycles));
    end
    #1.0;
    reg_req = 1'b0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack && cycles < limit_cycles + 64);
    if (reg_ack) abort($sformatf("reg_ack stays high after the request for 0x%04h fell", addr));
    if (ordinary && cycles > reg_max_handshake) reg_max_handshake = cycles;
    reg_idle_at = $realtime;
  endtask

  // Requests change 1 ns after a clk_reg edge, so the port samples them at the next edge.
  task automatic raise_request(bit we, logic [15:0] addr, logic [31:0] wdata);
    #1.0;
    drive_request(we, addr, wdata);
  endtask

  function automatic void drive_request(bit we, logic [15:0] addr, logic [31:0] wdata);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
  endfunction

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused, 64, 1'b1);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data, 64, 1'b1);
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    assert (data == expected) else fail($sformatf("read of 0x%04h gives 0x%08h, expected 0x%08h", addr, data, expected));
  endtask

  // RESETS
  // Both resets are asserted between clock edges and held for the given number of rising edges.

  logic ready_at_core_reset;

  // The fall is timed from a clk_core edge, since a fall on an edge would make in_ready there a race.
  task automatic core_reset(int edges);
    @(posedge clk_core);
    #(period_ns * (0.15 + 0.7 * real'($urandom_range(1000)) / 1000.0));
    ready_at_core_reset = in_ready;
    rst_core_n = 1'b0;
    repeat (edges) @(posedge clk_core);
    #(period_ns * (0.15 + 0.7 * real'($urandom_range(1000)) / 1000.0));
    rst_core_n = 1'b1;
    u_scoreboard.core_reset();
  endtask

  task automatic reg_reset(int edges);
    #(0.5 + 8.5 * real'($urandom_range(1000)) / 1000.0);
    rst_reg_n = 1'b0;
    repeat (edges) @(posedge clk_reg);
    #(0.5 + 8.5 * real'($urandom_range(1000)) / 1000.0);
    rst_reg_n = 1'b1;
    reg_idle_at = -1.0;
  endtask

  // After the core reset rises, in_ready must rise within four core cycles, so an offer is taken by the fifth edge.
  task automatic expect_ready_after_reset();
    int edges;
    edges = 0;
    do begin
      @(posedge clk_core);
      edges++;
    end while (!in_ready && edges < 40);
    assert (edges <= 5) else fail($sformatf("in_ready rose %0d edges after the core reset", edges));
    $display("in_ready seen %0d edges after the core reset rose", edges);
  endtask

  // PHASES OF A CASE
  function automatic int phase_field(int phase, int field);
    return int'(u_scoreboard.phases[phase][127 - 16 * field -: 16]);
  endfunction

  task automatic do_writes(int first, int count);
    for (int i = first; i < first + count; i++) begin
      reg_write(u_scoreboard.writes[i][47:32], u_scoreboard.writes[i][31:0]);
    end
  endtask

  task automatic do_reads(int first, int count);
    for (int i = first; i < first + count; i++) begin
      reg_expect(u_scoreboard.reads[i][47:32], u_scoreboard.reads[i][31:0]);
    end
  endtask

  task automatic phase_writes(int phase);
    do_writes(phase_field(phase, 0), phase_field(phase, 1));
  endtask

  task automatic phase_during(int phase);
    do_writes(phase_field(phase, 2), phase_field(phase, 3));
  endtask

  task automatic phase_start(int phase, int idle_percent);
    start_descs(phase_field(phase, 4), phase_field(phase, 5), idle_percent);
  endtask

  task automatic phase_reads(int phase);
    do_reads(phase_field(phase, 6), phase_field(phase, 7));
  endtask

  task automatic check_counters();
    for (int i = 0; i < 4; i++) reg_expect(REG_DROP_TTL + 16'(i), u_scoreboard.exp_drop[i]);
    reg_expect(REG_DESC_COUNT, u_scoreboard.exp_desc_count);
    for (int p = 0; p < 4; p++) begin
      reg_expect(16'h4900 + 16'(p) * 16'h1000, u_scoreboard.exp_invalid[p]);
      reg_expect(16'h4901 + 16'(p) * 16'h1000, u_scoreboard.exp_zero_copy[p]);
    end
  endtask

  // Table writes, traffic with the writes made during it, reads.
  task automatic run_phase(int phase, int idle_percent, int limit_cycles);
    phase_writes(phase);
    if (phase_field(phase, 5) != 0) begin
      phase_start(phase, idle_percent);
      phase_during(phase);
      wait_descs(limit_cycles);
      wait_drain(limit_cycles);
    end
    phase_reads(phase);
  endtask

  task automatic set_ready(logic [2:0] mode, int percent);
    for (int p = 0; p < 4; p++) begin
      ready_mode[p] = mode;
      ready_percent[p] = percent;
    end
  endtask

  // START
  task automatic power_on(int core_edges_low, int reg_edges_low);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    checks_on = 1'b0;
    set_ready(READY_ALWAYS, 100);
    fork
      begin
        repeat (core_edges_low) @(posedge clk_core);
        #(period_ns * 0.3);
        rst_core_n = 1'b1;
      end
      begin
        repeat (reg_edges_low) @(posedge clk_reg);
        #3.1;
        rst_reg_n = 1'b1;
      end
      // Checks start once each reset has held for its minimum length (4 core, 3 register edges),
      // because the flops below a synchronous reset start from any state.
      begin
        repeat (4) @(posedge clk_core);
        repeat (3) @(posedge clk_reg);
        checks_on = 1'b1;
      end
    join
    u_scoreboard.core_reset();
    repeat (8) @(posedge clk_core);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("run %s, core period %0.3f ns, register clock phase %0.3f ns", test, period_ns, reg_phase_ns);
    if (test != "fault") u_scoreboard.load({cases, "/", test});
    if (all_errors() != 0) abort("case data missing");
    case (test)
      "workload": test_workload();
      "latency":  test_latency();
      "mbist":    test_mbist();
      "fault":    test_fault();
      "errors":   test_errors();
      "stalls":   test_stalls();
      "resets":   test_resets();
      default:    abort({"unknown test ", test});
    endcase
    finish_run();
  end

  // WORKLOAD
  // Each window opens 150 cycles after its stream's first copy, when every partition has filled its slots, and
  // closes at the stream's last acceptance, while every partition still holds a full set of segments.
  localparam int STEADY_CYCLES = 150;

  longint window_start;
  longint window_end;
  real window_start_ns;
  real window_end_ns;

  task automatic measure_stream(int phase, int min_cycles, output real rate);
    longint first;
    longint copies_before;
    longint copies;
    copies_before = u_scoreboard.copies_total;
    phase_start(phase, 0);
    first = -1;
    while (first < 0) begin
      @(posedge clk_core);
      if (u_scoreboard.copies_total != copies_before) first = core_edges;
    end
    window_start = first + STEADY_CYCLES;
    window_start_ns = $realtime + STEADY_CYCLES * period_ns;
    wait_descs(20000);
    window_end = last_accept_edge;
    window_end_ns = $realtime;
    repeat (4) @(posedge clk_core);
    if (window_end - window_start < min_cycles) begin
      fail($sformatf("steady window of phase %0d only %0d cycles", phase, window_end - window_start));
    end
    copies = u_scoreboard.copies_at_edge[16'(window_end)] - u_scoreboard.copies_at_edge[16'(window_start)];
    rate = real'(copies) / (real'(window_end - window_start) * period_ns);
    $display("phase %0d window: edges %0d to %0d, %0d copies, %0.3f copies per cycle", phase, window_start,
             window_end, copies, real'(copies) / real'(window_end - window_start));
  endtask

  task automatic test_workload();
    real rate;
    power_on(16, 4);
    phase_writes(0);

    // equal segment sizes within each descriptor
    measure_stream(1, 800, rate);
    $display("FIGURE balanced_copies_per_ns %0.4f", rate);
    wait_drain(4000);

    // all sixteen sets with varied segment sizes, the stream that power is measured over
    measure_stream(2, 1500, rate);
    $display("FIGURE workload_start_ns %0.1f", window_start_ns);
    $display("FIGURE workload_end_ns %0.1f", window_end_ns);
    $display("FIGURE copies_per_ns %0.4f", rate);
    wait_drain(4000);
    check_counters();
    $display("register access: at most %0d clk_reg cycles to reg_ack, %0d for the handshake", reg_max_cycles,
             reg_max_handshake);
  endtask

  // LATENCY
  task automatic test_latency();
    int worst_first;
    int worst_loop;
    int index;
    int latency;
    int gap;
    power_on(16, 4);
    phase_writes(0);
    worst_first = 0;
    worst_loop = 0;

    // background segments on the partition's other banks, then the measured descriptor
    for (int pair = 0; pair < phase_field(1, 5) / 2; pair++) begin
      index = phase_field(1, 4) + 2 * pair;
      start_descs(index, 1, 0);
      wait_descs(100);
      repeat (16) @(posedge clk_core);
      start_descs(index + 1, 1, 0);
      wait_descs(100);
      wait_drain(2000);
      latency = int'(u_scoreboard.first_edge[index + 1] - 1 - u_scoreboard.accept_edge[index + 1]);
      $display("first copy %0d cycles after acceptance, with background", latency);
      if (latency > worst_first) worst_first = latency;
      gap = u_scoreboard.seg_max_gap[u_scoreboard.desc_first_segment(index + 1)];
      $display("copies of the measured segment %0d cycles apart, with background", gap);
    end

    // the measured segment alone in its partition
    for (int alone = 0; alone < phase_field(2, 5); alone++) begin
      index = phase_field(2, 4) + alone;
      start_descs(index, 1, 0);
      wait_descs(100);
      wait_drain(2000);
      latency = int'(u_scoreboard.first_edge[index] - 1 - u_scoreboard.accept_edge[index]);
      gap = u_scoreboard.seg_max_gap[u_scoreboard.desc_first_segment(index)];
      $display("first copy %0d cycles after acceptance, copies %0d cycles apart, alone", latency, gap);
      if (latency > worst_first) worst_first = latency;
      if (gap > worst_loop) worst_loop = gap;
    end
    $display("FIGURE first_copy_cycles %0d", worst_first);
    $display("FIGURE loop_cycles %0d", worst_loop);
    assert (worst_first <= 12) else fail($sformatf("first copy after %0d cycles, over 12", worst_first));
    assert (worst_loop <= 5) else fail($sformatf("loop iteration of %0d cycles, over 5", worst_loop));
    check_counters();

    store_read_sweep(3);
    check_counters();
  endtask

  // STORE READ AGAINST A DESCRIPTOR'S FIRST CYCLE
  // A register access to the store takes one lookup slot of the store, as a segment's read of its bit string
  // does, so a store read that meets a descriptor's first cycle may cost that descriptor one cycle, 12 at most.
  // The register port synchronises the request, so the sweep of the delay d moves the store's table cycle
  // across the first cycles of the two descriptors.
  localparam int FIRST_COPY_LIMIT = 12;

  int sweep_worst_first;
  int sweep_worst_next;

  task automatic store_read_sweep(int phase);
    int steps;
    steps = phase_field(phase, 7);
    if (steps == 0 || phase_field(phase, 5) != 3 * steps) abort($sformatf("phase %0d is no store read sweep", phase));
    phase_writes(phase);
    sweep_worst_first = 0;
    sweep_worst_next = 0;
    for (int delay = 0; delay < steps; delay++) store_read_step(phase, delay);
    $display("store read sweep, d 0 to %0d: first copy of set 0 after %0d cycles at worst, of set 1 after %0d",
             steps - 1, sweep_worst_first, sweep_worst_next);
    // A table cycle that meets a first cycle costs it one cycle over the 11 of an idle engine, so a sweep in
    // which no copy comes later than 11 never met the case.
    assert (sweep_worst_first > 11 || sweep_worst_next > 11)
      else fail("store read sweep: the store's table cycle met no descriptor's first cycle");
  endtask

  // The request rises at a falling edge of clk_core. The descriptor of sets 0, 2 and 3 is accepted d rising edges
  // after the first one that follows, and the descriptor of set 1 at the next edge. For d = 0 the first offer
  // goes out one cycle ahead of the request.
  task automatic store_read_step(int phase, int delay);
    int alone;
    int measured;
    int next;
    int read_index;
    int first;
    int second;
    longint request_edge;
    logic [15:0] addr;
    logic [31:0] data;
    alone = phase_field(phase, 4) + 3 * delay;
    measured = alone + 1;
    next = alone + 2;
    read_index = phase_field(phase, 6) + delay;
    addr = u_scoreboard.reads[read_index][47:32];

    // set 0 alone, so that partition 0 issued the last segment
    start_descs(alone, 1, 0);
    wait_descs(100);
    wait_drain(2000);

    // request, then the two descriptors
    @(posedge clk_reg);
    #1.0;
    @(negedge clk_core);
    if (delay == 0) begin
      offer_descs(measured, 2, 0);
      @(negedge clk_core);
    end
    drive_request(1'b0, addr, 32'h0);
    request_edge = core_edges;
    fork
      reg_complete(1'b0, addr, data, 64, 1'b1);
      begin
        if (delay > 0) begin
          repeat (delay - 1) @(negedge clk_core);
          offer_descs(measured, 2, 0);
        end
        wait_descs(100);
      end
    join
    wait_drain(2000);

    // checks
    if (u_scoreboard.accept_edge[measured] - request_edge != longint'(delay)) begin
      fail($sformatf("store read sweep, d = %0d: descriptor %0d accepted %0d edges after the request", delay,
                     measured, u_scoreboard.accept_edge[measured] - request_edge));
    end
    if (u_scoreboard.accept_edge[next] != u_scoreboard.accept_edge[measured] + 1) begin
      fail($sformatf("store read sweep, d = %0d: descriptor %0d accepted %0d edges after descriptor %0d", delay,
                     next, u_scoreboard.accept_edge[next] - u_scoreboard.accept_edge[measured], measured));
    end
    assert (data == u_scoreboard.reads[read_index][31:0])
      else fail($sformatf("store read sweep, d = %0d: read of 0x%04h gives 0x%08h, expected 0x%08h", delay, addr,
                          data, u_scoreboard.reads[read_index][31:0]));
    first = int'(u_scoreboard.seg_first_edge[u_scoreboard.desc_first_segment(measured)] - 1
                 - u_scoreboard.accept_edge[measured]);
    second = int'(u_scoreboard.seg_first_edge[u_scoreboard.desc_first_segment(next)] - 1
                  - u_scoreboard.accept_edge[next]);
    $display("store read sweep, d = %0d: read of 0x%04h acknowledged after %0d clk_reg cycles, first copy of set 0",
             delay, addr, reg_cycles, " %0d cycles after its accept, of set 1 %0d", first, second);
    if (first > sweep_worst_first) sweep_worst_first = first;
    if (second > sweep_worst_next) sweep_worst_next = second;
    assert (first <= FIRST_COPY_LIMIT)
      else fail($sformatf(
          "store read sweep, d = %0d: set 0 of descriptor %0d valid %0d cycles after its accept, over %0d", delay,
          measured, first, FIRST_COPY_LIMIT));
    assert (second <= FIRST_COPY_LIMIT)
      else fail($sformatf(
          "store read sweep, d = %0d: set 1 of descriptor %0d valid %0d cycles after its accept, over %0d", delay,
          next, second, FIRST_COPY_LIMIT));
  endtask

  // MEMORY BIST
  // With every segment a single null transfer, more transfers outstanding than the partitions' credits and the
  // lanes can hold mean that the ingress holds the rest.
  localparam int ENGINE_SEGMENTS = 4 * (PART_CREDITS + LANE_TRANSFERS);

  logic [31:0] bist_cycles;
  longint first_ready_edge;

  task automatic bist_result(output logic [31:0] status, output logic [31:0] fail_part,
                             output logic [31:0] fail_top);
    reg_read(REG_BIST_STATUS, status);
    reg_read(REG_BIST_FAIL_PART, fail_part);
    reg_read(REG_BIST_FAIL_TOP, fail_top);
    reg_read(REG_BIST_CYCLES, bist_cycles);
    $display("BIST status 0x%08h, partition fails 0x%08h, top fails 0x%08h, %0d cycles", status, fail_part,
             fail_top, bist_cycles);
  endtask

  task automatic test_mbist();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] fail_part;
    logic [31:0] fail_top;
    longint start_edge;
    longint ack_edge;
    int cancelled;
    int queue_phase;
    int accepted;
    int cycles;
    logic [31:0] idle_cycles;
    power_on(16, 4);
    phase_writes(0);

    // start the run in mid-traffic, with lanes that do not always take
    set_ready(READY_RANDOM, 70);
    phase_start(1, 10);
    repeat (150) @(posedge clk_core);
    start_edge = core_edges;
    reg_write(REG_BIST_CTRL, 32'h1);
    ack_edge = core_edges;
    $display("BIST started after %0d descriptors", drv_next - phase_field(1, 4));
    if (drv_next >= drv_end) fail("traffic ended before the BIST start");

    // descriptors offered during the run wait for it; tables are zero by then
    phase_start(2, 0);
    first_ready_edge = -1;
    fork
      begin
        while (first_ready_edge < 0) begin
          @(posedge clk_core);
          if (in_ready) first_ready_edge = core_edges;
        end
      end
    join_none

    // registers answer at once during the run
    reg_read(REG_BIST_STATUS, status);
    assert (status[1:0] == 2'b01) else fail($sformatf("BIST_STATUS 0x%08h during the run", status));
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_DESC_COUNT, u_scoreboard.exp_desc_count);
    reg_write(REG_BIST_CTRL, 32'h1);

    // a table write cancelled by a register-port reset while it waits for the run
    cancelled = phase_field(2, 0);
    @(posedge clk_reg);
    raise_request(1'b1, u_scoreboard.writes[cancelled][47:32], u_scoreboard.writes[cancelled][31:0]);
    repeat (12) @(posedge clk_reg);
    assert (!reg_ack) else fail("table write acknowledged during the BIST run");
    fork
      reg_reset(3);
      begin
        @(negedge rst_reg_n);
        reg_req = 1'b0;
      end
    join
    // a table write raised in the first cycle after the reset waits for the run and is then made
    reg_access(1'b1, u_scoreboard.writes[cancelled + 1][47:32], u_scoreboard.writes[cancelled + 1][31:0], data,
               BIST_WAIT_CYCLES, 1'b0);
    $display("table write during the run acknowledged after %0d clk_reg cycles", reg_cycles);

    bist_result(status, fail_part, fail_top);
    assert (status[2:0] == 3'b010) else fail($sformatf("BIST_STATUS 0x%08h after the run", status));
    assert (fail_part == 0 && fail_top == 0) else fail("BIST reports a failing macro");
    assert (bist_cycles <= 20000) else fail($sformatf("BIST run took %0d cycles", bist_cycles));
    assert (bist_cycles >= MARCH_CYCLES) else fail($sformatf("BIST run of only %0d cycles", bist_cycles));
    $display("FIGURE mbist_cycles %0d", bist_cycles);
    assert (first_ready_edge >= start_edge + longint'(bist_cycles))
      else fail($sformatf("in_ready high %0d cycles after the start write, before the run was done",
                          first_ready_edge - start_edge));
    // a second start while busy is ignored, so in_ready returns soon after the first run is done
    assert (first_ready_edge <= ack_edge + longint'(bist_cycles) + 20)
      else fail($sformatf("in_ready low %0d cycles after the start write, run of %0d cycles",
                          first_ready_edge - ack_edge, bist_cycles));
    assert (ack_edge - start_edge < 200) else fail("BIST start write took too long");

    wait_descs(4000);
    wait_drain(4000);
    phase_reads(2);
    check_counters();

    // Lowest-bit sweeps over the zero tables the run left. Each batch starts on idle partitions and fills
    // every slot, and a k that is not cleared or not the lowest set bit stops its segment for good.
    queue_phase = int'(u_scoreboard.sizes[0]) - 1;
    for (int phase = 3; phase < queue_phase; phase++) run_phase(phase, 0, 4000);
    check_counters();

    // reference run from the idle engine
    reg_write(REG_BIST_CTRL, 32'h1);
    reads_during_run();
    wait_bist_done();
    bist_result(status, fail_part, fail_top);
    idle_cycles = bist_cycles;
    assert (status[2:0] == 3'b010 && fail_part == 0 && fail_top == 0)
      else fail($sformatf("BIST_STATUS 0x%08h after the run from an idle engine", status));
    assert (idle_cycles >= MARCH_CYCLES && idle_cycles <= MARCH_CYCLES + IDLE_RUN_EXTRA)
      else fail($sformatf("BIST run from an idle engine took %0d cycles", idle_cycles));

    // Descriptors of all sixteen sets stream in at full rate until the queue is full. Descriptors that fail
    // their checks then stream in as the run starts and are only counted, while the drain waits for the
    // queued ones, so the run takes longer than from the idle engine.
    phase_start(queue_phase, 0);
    cycles = 0;
    do begin
      @(negedge clk_core);
      cycles++;
    end while (!(in_valid && !in_ready) && cycles < 200);
    accepted = drv_next - phase_field(queue_phase, 4);
    $display("ingress full after %0d descriptors of sixteen sets", accepted);
    if (accepted < QUEUE_DESCS) fail($sformatf("in_ready fell after only %0d queued descriptors", accepted));
    drv_on = 1'b0;
    drv_stream = 1'b1;
    cycles = 0;
    while (stream_accepted < 10 && cycles < 200) begin
      @(posedge clk_core);
      cycles++;
    end
    if (stream_accepted < 10) fail($sformatf("only %0d descriptors accepted before the run", stream_accepted));
    reg_write(REG_BIST_CTRL, 32'h1);
    $display("%0d transfers outstanding as the start write was acknowledged", u_scoreboard.outstanding);
    if (u_scoreboard.outstanding <= ENGINE_SEGMENTS) begin
      fail($sformatf("only %0d transfers outstanding as the run started", u_scoreboard.outstanding));
    end
    wait_bist_done();
    @(negedge clk_core);
    drv_stream = 1'b0;
    drv_on = 1'b1;
    repeat (4) @(posedge clk_core);
    bist_result(status, fail_part, fail_top);
    assert (status[2:0] == 3'b010 && fail_part == 0 && fail_top == 0)
      else fail($sformatf("BIST_STATUS 0x%08h after the run with a full ingress", status));
    assert (bist_cycles > idle_cycles)
      else fail($sformatf("run started with descriptors in the ingress took %0d cycles, the idle engine %0d",
                          bist_cycles, idle_cycles));
    $display("run with descriptors in the ingress: %0d cycles, idle engine %0d", bist_cycles, idle_cycles);
    wait_descs(4000);
    wait_drain(4000);
    check_counters();
  endtask

  // The counters and the unmapped addresses of the partitions' spaces answer at once during a run. A run of
  // the idle engine lasts about 470 clk_reg cycles, which these reads fit into.
  task automatic reads_during_run();
    logic [31:0] status;
    for (int p = 1; p < 4; p += 2) begin
      read_during_run(16'h4900 + 16'(p) * 16'h1000, u_scoreboard.exp_invalid[p]);
      read_during_run(16'h4901 + 16'(p) * 16'h1000, u_scoreboard.exp_zero_copy[p]);
    end
    for (int p = 0; p < 4; p++) read_during_run(unmapped_addr(p, p < 2 ? p : 2), 32'h0);
    reg_read(REG_BIST_STATUS, status);
    assert (status[0]) else fail($sformatf("BIST run over before the reads made during it, status 0x%08h", status));
  endtask

  task automatic read_during_run(logic [15:0] addr, logic [31:0] expected);
    logic [31:0] data;
    reg_access(1'b0, addr, 32'h0, data, BIST_WAIT_CYCLES, 1'b1);
    $display("read of 0x%04h during the run: 0x%08h after %0d clk_reg cycles", addr, data, reg_cycles);
    assert (data == expected)
      else fail($sformatf("read of 0x%04h during the run gives 0x%08h, expected 0x%08h", addr, data, expected));
  endtask

  task automatic wait_bist_done();
    logic [31:0] status;
    do begin
      repeat (50) @(posedge clk_reg);
      reg_read(REG_BIST_STATUS, status);
    end while (status[0] && !status[1]);
  endtask

  // Fault runs: the plusarg names one macro, whose flag alone must be set, or is * for a fault in every macro,
  // which must set all 38 flags.
  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return i;
    end
    return -1;
  endfunction

  task automatic test_fault();
    string path;
    logic [31:0] status;
    logic [31:0] fail_part;
    logic [31:0] fail_top;
    logic [31:0] expect_part;
    logic [31:0] expect_top;
    int at;
    int partition;
    int bank;
    int planted_expected;
    power_on(16, 4);
    expect_part = '0;
    expect_top = '0;
    if (!$value$plusargs("sram_fault=%s", path)) abort("fault run without +sram_fault");
    if (path == "*") begin
      expect_part = '1;
      expect_top = 32'h3F;
    end else begin
      if (find(path, "u_store.u_mem0.u_macro") >= 0) expect_top[0] = 1'b1;
      if (find(path, "u_store.u_mem1.u_macro") >= 0) expect_top[1] = 1'b1;
      at = find(path, "u_lane");
      if (at >= 0 && find(path, ".u_adj.u_macro") >= 0) expect_top[2 + (path[at + 6] - "0")] = 1'b1;
      at = find(path, "u_part");
      if (at >= 0) begin
        partition = path[at + 6] - "0";
        bank = path[at + 14] - "0";
        if (find(path, ".u_mask.u_macro") >= 0) expect_part[8 * partition + bank] = 1'b1;
        if (find(path, ".u_map.u_macro") >= 0) expect_part[8 * partition + 4 + bank] = 1'b1;
      end
      if ($countones({expect_part, expect_top}) != 1) abort({"fault path names no macro: ", path});
    end

    // A path that matches no instance, or several, would leave the run without its fault.
    planted_expected = path == "*" ? $countones({expect_part, expect_top}) : 1;
    if (sram_fault_pkg::planted != planted_expected) begin
      abort($sformatf("+sram_fault=%s planted %0d faults, expected %0d", path, sram_fault_pkg::planted,
                      planted_expected));
    end

    reg_write(REG_BIST_CTRL, 32'h1);
    reg_read(REG_BIST_STATUS, status);
    assert (status[0]) else fail("BIST not busy after its start");
    do begin
      repeat (50) @(posedge clk_reg);
      reg_read(REG_BIST_STATUS, status);
    end while (status[0] && !status[1] && $realtime < 40000.0);
    bist_result(status, fail_part, fail_top);
    assert (status[2:0] == 3'b110) else fail($sformatf("BIST_STATUS 0x%08h after a run with a fault", status));
    assert (fail_part == expect_part && fail_top == expect_top)
      else fail($sformatf("fault in %s: flags part 0x%08h top 0x%08h, expected 0x%08h 0x%08h", path, fail_part,
                          fail_top, expect_part, expect_top));
    // the engine was idle at the start, so the run is the two March passes and little else
    assert (bist_cycles >= MARCH_CYCLES && bist_cycles <= MARCH_CYCLES + IDLE_RUN_EXTRA)
      else fail($sformatf("BIST run from an idle engine took %0d cycles, expected %0d to %0d", bist_cycles,
                          MARCH_CYCLES, MARCH_CYCLES + IDLE_RUN_EXTRA));
    reg_expect(REG_ID, ID_VALUE);
  endtask

  // ERRORS AND TABLE ACCESS
  task automatic test_errors();
    power_on(16, 4);
    set_ready(READY_RANDOM, 80);
    phase_writes(0);
    run_phase(1, 30, 20000);
    check_counters();
    set_ready(READY_ALWAYS, 100);
    run_phase(2, 0, 20000);
    check_counters();

    // random tables on all sets, written word by word, and traffic under bursty receivers
    set_ready(READY_BURST, 50);
    run_phase(3, 0, 40000);
    check_counters();

    // table reads while every partition runs one bank at full rate
    set_ready(READY_ALWAYS, 100);
    phase_start(4, 0);
    phase_reads(4);
    $display("table reads done with %0d descriptors still to send", drv_end - drv_next);
    if (drv_next >= drv_end) fail("traffic ended before the table reads");
    wait_descs(40000);
    wait_drain(40000);
    check_counters();
  endtask

  // STALLS
  // After a long stall the lane must send one copy per cycle while plenty of copies are waiting for it.
  localparam int LONG_STALL   = 40;
  localparam int NO_GAP       = 16;
  localparam int STALLED_READ = 20;   // clk_reg cycles a table read is held behind a stalled lane

  task automatic test_stalls();
    string pattern;
    int tries;
    bit early_ack;
    power_on(16, 4);
    phase_writes(0);

    // every stall length at every offset from a transfer, and random receivers
    ready_mode[0] = READY_SWEEP;
    ready_mode[1] = READY_RANDOM;
    ready_percent[1] = 50;
    ready_mode[2] = READY_RANDOM;
    ready_percent[2] = 85;
    ready_mode[3] = READY_RANDOM;
    ready_percent[3] = 25;
    phase_start(1, 0);
    wait_descs(20000);
    wait_drain(20000);
    $display("stall sweep on lane 0: %0d full sweeps", g_lane[0].u_ready.sweeps_done);
    assert (g_lane[0].u_ready.sweeps_done >= 1) else fail("stall sweep did not complete");

    // one long stall per lane, released into a full partition
    set_ready(READY_ALWAYS, 100);
    phase_start(2, 0);
    repeat (80) @(posedge clk_core);
    for (int lane = 0; lane < 4; lane++) begin
      // stall only a lane that runs at full rate, so that copies are waiting in its partition
      tries = 0;
      do begin
        pattern = "";
        for (int cycle = 0; cycle < NO_GAP; cycle++) begin
          @(posedge clk_core);
          pattern = {pattern, (out_valid[lane] && out_ready[lane]) ? "1" : "0"};
        end
        tries++;
      end while (pattern != {NO_GAP{"1"}} && tries < 20);
      $display("lane %0d before its stall: transfers %s, %0d descriptors still to send", lane, pattern,
               drv_end - drv_next);
      assert (pattern == {NO_GAP{"1"}}) else fail($sformatf("lane %0d never reached full rate", lane));
      if (drv_next >= drv_end) fail($sformatf("traffic ended before the long stall on lane %0d", lane));
      @(negedge clk_core);
      ready_mode[lane] = READY_LOW;
      repeat (LONG_STALL) @(posedge clk_core);
      if (u_scoreboard.lane_outstanding[lane] < 2 * NO_GAP) begin
        fail($sformatf("lane %0d has only %0d transfers waiting after its stall", lane,
                       u_scoreboard.lane_outstanding[lane]));
      end
      @(negedge clk_core);
      ready_mode[lane] = READY_ALWAYS;
      @(posedge clk_core);
      pattern = "";
      for (int cycle = 0; cycle < NO_GAP; cycle++) begin
        @(posedge clk_core);
        pattern = {pattern, (out_valid[lane] && out_ready[lane]) ? "1" : "0"};
      end
      $display("lane %0d after a %0d-cycle stall: transfers %s", lane, LONG_STALL, pattern);
      assert (pattern == {NO_GAP{"1"}}) else fail($sformatf("lane %0d has gaps after the release of a long stall", lane));
      repeat (30) @(posedge clk_core);
    end
    wait_descs(20000);
    wait_drain(20000);
    check_counters();

    // a read of a partition's tables waits while its lane holds the loop stopped, and is made after the release
    phase_start(3, 0);
    for (int lane = 0; lane < 4; lane++) begin
      repeat (60) @(posedge clk_core);
      if (drv_next >= drv_end) fail($sformatf("traffic ended before the stalled read on lane %0d", lane));
      @(negedge clk_core);
      ready_mode[lane] = READY_LOW;
      repeat (LONG_STALL) @(posedge clk_core);
      if (u_scoreboard.lane_outstanding[lane] < NO_GAP) begin
        fail($sformatf("lane %0d has only %0d transfers waiting for the stalled read", lane,
                       u_scoreboard.lane_outstanding[lane]));
      end
      check_stopped_lane(lane);
      stopped_unmapped_reads(lane);
      early_ack = 1'b0;
      fork
        stalled_read(phase_field(3, 6) + lane);
        begin
          repeat (STALLED_READ) begin
            @(posedge clk_reg);
            if (reg_ack) early_ack = 1'b1;
          end
          @(negedge clk_core);
          ready_mode[lane] = READY_ALWAYS;
        end
      join
      $display("table read behind the stall of lane %0d acknowledged after %0d clk_reg cycles", lane, reg_cycles);
      if (early_ack) fail($sformatf("table read acknowledged while lane %0d held its partition", lane));
    end
    $display("stalled reads done with %0d descriptors still to send", drv_end - drv_next);
    wait_descs(20000);
    wait_drain(20000);
    check_counters();

    held_write_round(4, 1'b0);
    held_write_round(5, 1'b1);
    check_counters();

    passing_round(6);
    check_counters();
  endtask

  // Every descriptor has a set on each partition. While one lane is stopped, its partition holds a segment
  // for each of its credits and the ingress queues descriptors behind them, yet the other partitions forward
  // all that was accepted, so their lanes run dry. in_ready stays low once the queue is full. Segments whose
  // last transfers wait in the lane have returned their credits, and the partition's head holds one more
  // descriptor, which bounds the count from above.
  localparam int DRY_LIMIT    = 1000;   // core cycles for the other lanes to run dry
  localparam int WAITING_MIN  = PART_CREDITS + QUEUE_DESCS;
  localparam int WAITING_MAX  = PART_CREDITS + LANE_TRANSFERS + 1 + QUEUE_DESCS;

  task automatic check_stopped_lane(int lane);
    int waiting;
    int cycles;
    bit dry;
    cycles = 0;
    do begin
      @(negedge clk_core);
      cycles++;
      dry = !in_ready;
      for (int other = 0; other < 4; other++) begin
        if (other != lane && u_scoreboard.lane_outstanding[other] != 0) dry = 1'b0;
      end
    end while (!dry && cycles < DRY_LIMIT);
    waiting = u_scoreboard.waiting_on_lane(lane);
    $display("lane %0d stopped %0d cycles more: %0d descriptors wait for it, lanes hold %0d %0d %0d %0d, in_ready %b",
             lane, cycles, waiting, u_scoreboard.lane_outstanding[0], u_scoreboard.lane_outstanding[1],
             u_scoreboard.lane_outstanding[2], u_scoreboard.lane_outstanding[3], in_ready);
    for (int other = 0; other < 4; other++) begin
      if (other != lane && u_scoreboard.lane_outstanding[other] != 0) begin
        fail($sformatf("lane %0d has %0d transfers waiting while only lane %0d is stopped", other,
                       u_scoreboard.lane_outstanding[other], lane));
      end
    end
    if (waiting < WAITING_MIN || waiting > WAITING_MAX) begin
      fail($sformatf("%0d descriptors wait for the stopped lane %0d, expected %0d to %0d", waiting, lane,
                     WAITING_MIN, WAITING_MAX));
    end
    if (in_ready) fail($sformatf("in_ready high with lane %0d stopped and the ingress full", lane));
  endtask

  task automatic stalled_read(int index);
    logic [15:0] addr;
    logic [31:0] data;
    addr = u_scoreboard.reads[index][47:32];
    reg_access(1'b0, addr, 32'h0, data, STALLED_READ + REG_ACCESS_CYCLES, 1'b0);
    assert (data == u_scoreboard.reads[index][31:0])
      else fail($sformatf("read of 0x%04h behind a stall gives 0x%08h, expected 0x%08h", addr, data,
                          u_scoreboard.reads[index][31:0]));
  endtask

  // Addresses of a partition's space that map to nothing answer at once, also while its lane holds the loop
  // stopped. Should a read wait for the lane, the lane is released after a while, so that the run goes on.
  task automatic stopped_unmapped_reads(int lane);
    logic [15:0] addr;
    logic [31:0] data;
    bit finished;
    finished = 1'b0;
    fork
      begin
        repeat (3 * REG_ACCESS_CYCLES) @(posedge clk_reg);
        if (!finished) begin
          @(negedge clk_core);
          ready_mode[lane] = READY_ALWAYS;
        end
      end
    join_none
    for (int i = 0; i < 2; i++) begin
      addr = unmapped_addr(lane, i == 0 ? lane % 2 : 2);
      reg_read(addr, data);
      assert (data == 0) else fail($sformatf("read of 0x%04h, which maps to nothing, gives 0x%08h", addr, data));
    end
    finished = 1'b1;
  endtask

  // An address of partition p's space above the counters: the first (0), the last (1) or a random one (2).
  function automatic logic [15:0] unmapped_addr(int partition, int which);
    logic [11:0] offset;
    case (which)
      0:       offset = 12'h902;
      1:       offset = 12'hFFF;
      default: offset = 12'h903 + 12'($urandom_range(12'h6FB));
    endcase
    return 16'h4000 + 16'(partition) * 16'h1000 + 16'(offset);
  endfunction

  // Lane 0 holds partition 0 stopped, so a map write waits in the core. A register-port reset drops it from the
  // port, and the two requests after it, to lane 1's adjacency table and to ID, must each be served within the
  // ordinary limit. The held write is made once lane 0 runs again and is never acknowledged.
  localparam int HOLD_CYCLES    = 300;   // core cycles from the stop of lane 0 to the held write
  localparam int RESET_CYCLES   = 200;   // core cycles from the held write to the register-port reset
  localparam int RELEASE_LIMIT  = 48;    // clk_reg cycles lane 0 stays low after the reset if a request waits

  task automatic held_write_round(int phase, bit id_first);
    int held;
    int fresh;
    bit answered;
    logic [31:0] data;
    held = phase_field(phase, 2);
    fresh = held + 1;
    phase_writes(phase);
    set_ready(READY_ALWAYS, 100);
    @(negedge clk_core);
    ready_mode[0] = READY_LOW;
    phase_start(phase, 0);
    wait_descs(200);
    repeat (HOLD_CYCLES) @(posedge clk_core);
    if (u_scoreboard.lane_outstanding[0] < 100) begin
      fail($sformatf("only %0d transfers wait on lane 0 before the held write", u_scoreboard.lane_outstanding[0]));
    end

    @(posedge clk_reg);
    raise_request(1'b1, u_scoreboard.writes[held][47:32], u_scoreboard.writes[held][31:0]);
    repeat (RESET_CYCLES) @(posedge clk_core);
    if (reg_ack) fail("map write acknowledged while lane 0 holds partition 0");
    fork
      reg_reset(3);
      begin
        @(negedge rst_reg_n);
        reg_req = 1'b0;
      end
    join

    answered = 1'b0;
    fork
      begin
        if (id_first) held_id_read();
        reg_access(1'b1, u_scoreboard.writes[fresh][47:32], u_scoreboard.writes[fresh][31:0], data,
                   2 * RELEASE_LIMIT, 1'b1);
        $display("adjacency write after the register-port reset acknowledged after %0d clk_reg cycles", reg_cycles);
        if (!id_first) held_id_read();
        answered = 1'b1;
      end
      begin
        for (int cycle = 0; cycle < RELEASE_LIMIT && !answered; cycle++) @(posedge clk_reg);
        if (!answered) $display("lane 0 released with a request after the register-port reset still waiting");
        @(negedge clk_core);
        ready_mode[0] = READY_ALWAYS;
      end
    join
    wait_drain(4000);
    phase_reads(phase);
  endtask

  // Lane 0 stops, and descriptors of one set each give partition 0 a segment for every credit, fill its head and
  // next register and leave two more queued for it. Descriptors on the other three partitions alone then come
  // one at a time, each when every head is free again, so none of them takes a queue place: each must be
  // accepted at once and forwarded while lane 0 stays stopped.
  localparam int BLOCK_CYCLES = 200;   // core cycles for partition 0 to take its credits and stop
  localparam int PASS_GAP     = 24;    // idle core cycles ahead of each passing descriptor
  localparam int PASS_LIMIT   = 40;    // core cycles a passing descriptor may wait for in_ready
  localparam int PASS_DRAIN   = 400;   // core cycles for the other lanes to deliver the passing descriptors

  task automatic passing_round(int blocked_phase);
    int first;
    int count;
    int waited;
    int passed;
    int cycles;
    bit busy;
    set_ready(READY_ALWAYS, 100);
    @(negedge clk_core);
    ready_mode[0] = READY_LOW;
    phase_start(blocked_phase, 0);
    wait_descs(BLOCK_CYCLES);
    repeat (BLOCK_CYCLES) @(posedge clk_core);
    $display("lane 0 stopped with %0d descriptors waiting for it", u_scoreboard.waiting_on_lane(0));

    first = phase_field(blocked_phase + 1, 4);
    count = phase_field(blocked_phase + 1, 5);
    passed = 0;
    for (int index = first; index < first + count; index++) begin
      repeat (PASS_GAP) @(posedge clk_core);
      start_descs(index, 1, 0);
      waited = 0;
      while (drv_next < drv_end && waited < PASS_LIMIT) begin
        @(posedge clk_core);
        waited++;
      end
      @(negedge clk_core);
      drv_on = 1'b0;
      if (drv_next < drv_end) begin
        fail($sformatf("in_ready low for %0d cycles at passing descriptor %0d of %0d, with lane 0 stopped", waited,
                       passed, count));
        break;
      end
      passed++;
    end

    cycles = 0;
    do begin
      @(posedge clk_core);
      cycles++;
      busy = 1'b0;
      for (int lane = 1; lane < 4; lane++) if (u_scoreboard.lane_outstanding[lane] != 0) busy = 1'b1;
    end while (busy && cycles < PASS_DRAIN);
    $display("%0d of %0d passing descriptors accepted with lane 0 stopped", passed, count);
    if (busy) fail("lanes 1 to 3 still hold transfers of the passing descriptors with lane 0 stopped");
    else $display("lanes 1 to 3 empty %0d cycles after the last passing descriptor", cycles);
    if (u_scoreboard.waiting_on_lane(0) != phase_field(blocked_phase, 5)) begin
      fail($sformatf("%0d descriptors wait for lane 0 after the passing ones, expected %0d",
                     u_scoreboard.waiting_on_lane(0), phase_field(blocked_phase, 5)));
    end

    @(negedge clk_core);
    ready_mode[0] = READY_ALWAYS;
    if (drv_next < first + count) begin
      start_descs(drv_next, first + count - drv_next, 0);
      wait_descs(4000);
    end
    wait_drain(4000);
  endtask

  task automatic held_id_read();
    logic [31:0] data;
    reg_access(1'b0, REG_ID, 32'h0, data, 2 * RELEASE_LIMIT, 1'b1);
    $display("ID read after the register-port reset acknowledged after %0d clk_reg cycles", reg_cycles);
    assert (data == ID_VALUE) else fail($sformatf("ID read after a register-port reset gives 0x%08h", data));
  endtask

  // RESETS
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] first_value;
    logic [31:0] second_value;
    int write_index;
    int read_index;
    int positions;

    // both resets at their minimum length from the power-on state
    power_on(4, 3);
    set_ready(READY_RANDOM, 75);
    phase_writes(0);

    // core reset alone in mid-traffic, then a descriptor and a request in the first cycle after it
    phase_start(1, 10);
    repeat (20 + $urandom_range(100)) @(posedge clk_core);
    core_reset(4);
    fork
      expect_ready_after_reset();
      reg_access(1'b0, REG_DROP_TTL, 32'h0, data, REG_ACCESS_CYCLES + 4, 1'b0);
    join
    assert (data == 0) else fail("DROP_TTL not cleared by the core reset");
    wait_descs(20000);
    wait_drain(20000);

    // register-port reset alone in mid-traffic, which must not disturb forwarding
    phase_start(2, 10);
    repeat (20 + $urandom_range(100)) @(posedge clk_core);
    reg_reset(3);
    reg_expect(REG_ID, ID_VALUE);
    wait_descs(20000);
    wait_drain(20000);
    check_counters();

    // both resets together in mid-traffic
    phase_start(3, 10);
    repeat (20 + $urandom_range(100)) @(posedge clk_core);
    fork
      begin
        core_reset(4);
        expect_ready_after_reset();
      end
      begin
        reg_reset(3);
        reg_expect(REG_ID, ID_VALUE);
      end
    join
    wait_descs(20000);
    wait_drain(20000);

    phase_start(4, 0);
    wait_descs(20000);
    wait_drain(20000);
    check_counters();

    // Core reset in mid-traffic with INVALID iterations in flight. The driver is held, so every counter read
    // after the reset must be zero, and what follows counts from zero.
    phase_start(5, 0);
    repeat (60 + $urandom_range(60)) @(posedge clk_core);
    @(negedge clk_core);
    drv_on = 1'b0;
    core_reset(4);
    expect_ready_after_reset();
    check_counters();
    @(negedge clk_core);
    drv_on = 1'b1;
    wait_descs(20000);
    wait_drain(20000);
    check_counters();

    // core reset in each cycle of a register handshake: each write, then its read, is hit once
    write_index = phase_field(6, 0);
    read_index = phase_field(6, 6);
    positions = phase_field(6, 1);
    for (int position = 0; position < 2 * positions; position++) begin
      fork
        begin
          if (position % 2 == 0) begin
            reg_access(1'b1, u_scoreboard.writes[write_index + position / 2][47:32],
                       u_scoreboard.writes[write_index + position / 2][31:0], data, 400, 1'b0);
          end else begin
            reg_access(1'b0, u_scoreboard.reads[read_index + position / 2][47:32], 32'h0, data, 400, 1'b0);
            assert (data == u_scoreboard.reads[read_index + position / 2][31:0])
              else fail($sformatf("read hit by a core reset at step %0d gives 0x%08h", position, data));
          end
        end
        begin
          @(posedge reg_req);
          #(0.93 * real'(position));
          core_reset(4);
        end
      join
    end
    $display("core reset swept over %0d register handshakes", 2 * positions);
    do_reads(read_index, positions);

    // register-port reset held with a request pending: the write must not happen
    write_index = phase_field(7, 0);
    @(posedge clk_reg);
    #2.1;
    rst_reg_n = 1'b0;
    @(posedge clk_reg);
    raise_request(1'b1, u_scoreboard.writes[write_index][47:32], u_scoreboard.writes[write_index][31:0]);
    repeat (40) @(posedge clk_reg);
    assert (!reg_ack) else fail("reg_ack during the register-port reset");
    #1.0;
    reg_req = 1'b0;
    @(posedge clk_reg);
    #3.3;
    rst_reg_n = 1'b1;
    reg_idle_at = -1.0;
    phase_reads(7);

    // register-port reset across a handshake: the write happens or not, nothing else
    write_index = phase_field(8, 0);
    for (int position = 0; position < phase_field(8, 1) / 2; position++) begin
      first_value = u_scoreboard.writes[write_index + 2 * position][31:0];
      second_value = u_scoreboard.writes[write_index + 2 * position + 1][31:0];
      reg_write(u_scoreboard.writes[write_index + 2 * position][47:32], first_value);
      @(posedge clk_reg);
      raise_request(1'b1, u_scoreboard.writes[write_index + 2 * position + 1][47:32], second_value);
      repeat (1 + position) @(posedge clk_reg);
      fork
        reg_reset(3);
        begin
          @(negedge rst_reg_n);
          reg_req = 1'b0;
        end
      join
      reg_read(u_scoreboard.writes[write_index + 2 * position][47:32], data);
      assert (data == first_value || data == second_value)
        else fail($sformatf("write hit by a register-port reset left 0x%08h", data));
    end

    // both resets at their minimum length, then a descriptor and a request in the first cycle after them
    set_ready(READY_ALWAYS, 100);
    phase_start(9, 0);
    fork
      begin
        core_reset(4);
        expect_ready_after_reset();
      end
      begin
        reg_reset(3);
        phase_reads(9);
      end
    join
    wait_descs(2000);
    wait_drain(2000);
    check_counters();

    // a BIST run abandoned by a core reset
    reg_write(REG_BIST_CTRL, 32'h1);
    repeat (300) @(posedge clk_core);
    core_reset(4);
    expect_ready_after_reset();
    reg_read(REG_BIST_STATUS, data);
    assert (data[0] == 1'b0) else fail($sformatf("BIST still busy after a core reset, status 0x%08h", data));
    reg_write(16'h4800, 32'h0123_4567);
    reg_expect(16'h4800, 32'h0123_4567);

    // staging registers keep their words across a core reset
    write_index = phase_field(10, 0);
    do_writes(write_index, 7);
    core_reset(4);
    repeat (8) @(posedge clk_core);
    do_writes(write_index + 7, phase_field(10, 1) - 7);
    phase_reads(10);

    reset_under_offer(11);
  endtask

  // Core resets at random phases while a descriptor is offered in every cycle. The protocol checker sees that
  // in_ready is low at every edge that finds rst_core_n low, and the scoreboard that nothing accepted before a
  // reset leaves a transfer after it.
  localparam int OFFER_RESETS = 24;

  task automatic reset_under_offer(int phase);
    int resets;
    int ready_resets;
    set_ready(READY_ALWAYS, 100);
    phase_writes(phase);
    phase_start(phase, 0);
    resets = 0;
    ready_resets = 0;
    while (resets < OFFER_RESETS && drv_end - drv_next > 40) begin
      repeat (6 + $urandom_range(30)) @(posedge clk_core);
      core_reset(4);
      expect_ready_after_reset();
      resets++;
      if (ready_at_core_reset) ready_resets++;
    end
    $display("%0d core resets under a full-rate offer, in_ready high as %0d of them fell, %0d descriptors left",
             resets, ready_resets, drv_end - drv_next);
    if (resets < OFFER_RESETS) fail($sformatf("descriptors ran out after %0d core resets", resets));
    if (ready_resets < OFFER_RESETS * 3 / 4) fail($sformatf("in_ready high at only %0d core resets", ready_resets));
    wait_descs(20000);
    wait_drain(20000);
    check_counters();
  endtask

endmodule
