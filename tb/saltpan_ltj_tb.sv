`timescale 1ns/1ps

module saltpan_ltj_tb;

  // REGISTER MAP
  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CTRL         = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] TILE_BASE_LO = 12'h014;
  localparam logic [11:0] TILE_BASE_HI = 12'h018;
  localparam logic [11:0] TILE_COUNT   = 12'h01C;
  localparam logic [11:0] PROGRAM      = 12'h020;
  localparam logic [11:0] SPLIT        = 12'h024;
  localparam logic [11:0] BAD_TILE     = 12'h028;
  localparam logic [11:0] REVISION     = 12'h02C;
  localparam logic [11:0] CYCLES_LO    = 12'h030;
  localparam logic [11:0] PROBES_LO    = 12'h040;   // + 16 per engine
  localparam logic [11:0] TUPLES_LO    = 12'h048;   // + 16 per engine

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int BAD = 2;
  localparam int ABORTED = 3;
  localparam int CORE_RESET = 4;
  localparam int START_PENDING = 5;

  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_BAD = 32'h2;
  localparam logic [31:0] IRQ_ABORTED = 32'h4;
  localparam logic [31:0] IRQ_CORE_RESET = 32'h8;

  // REVISION fields: block ID, RTL revision 1.1 and the metal revision of the build under test
  localparam logic [15:0] BLOCK_ID = 16'h4C54;
  localparam logic [7:0]  RTL_REVISION = 8'h12;
`ifndef METAL_REVISION
  `define METAL_REVISION 0
`endif

  localparam logic [11:0] UNMAPPED     = 12'h038;

  localparam int NO_TILE = -1;
  localparam int RESET_CYCLES = 8;         // minimum length of either reset

  // CLOCK AND RESETS
  real         period_ns;
  logic        clk;
  logic        ctrl_phase;                 // the bench's free-running 400 MHz divider
  logic        control_gate;
  logic        control_clk;                // the bench's 400 MHz clock, for the AXI4-Lite master
  logic        rst_n;
  logic        ctrl_rst_n;
  longint      cycle;
  longint      watchdog_cycles;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The gate opens while clk is low, so control_clk rises exactly at the clk edges that end a
  // cycle with ctrl_phase high.
  always @(negedge clk) control_gate <= ctrl_phase;
  assign control_clk = clk & control_gate;

  always @(posedge clk) begin
    ctrl_phase <= ~ctrl_phase;
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) fail($sformatf("watchdog: the run is still going after %0d cycles", cycle));
  end

  // DESIGN
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tid;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;
  logic [7:0]   scan_out;

  saltpan_ltj dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .ctrl_phase     (ctrl_phase),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq)
  );

  // BENCH COMPONENTS
  logic [39:0]  tile_base;
  logic [23:0]  tile_count;
  int unsigned  tile_first;
  int unsigned  latency_min;
  int unsigned  latency_max;
  int unsigned  arready_percent;
  int unsigned  gap_percent;
  logic         interleave;
  logic [1:0]   error_enable;
  logic [47:0]  error_tile;
  logic [15:0]  error_beat;
  logic [3:0]   error_resp;
  int           delay_tile;
  int unsigned  delay_cycles;
  int unsigned  outstanding;
  int unsigned  sink_mode;
  int unsigned  sink_percent;
  logic         sink_stall;
  logic         beat;
  int unsigned  master_ready_percent;
  int unsigned  master_idle_percent;
  logic         master_skew;

  ltj_tb_axi_memory u_memory (
    .clk             (clk),
    .rst_n           (rst_n),
    .tile_base       (tile_base),
    .tile_count      (tile_count),
    .tile_first      (tile_first),
    .latency_min     (latency_min),
    .latency_max     (latency_max),
    .arready_percent (arready_percent),
    .gap_percent     (gap_percent),
    .interleave      (interleave),
    .error_enable    (error_enable),
    .error_tile      (error_tile),
    .error_beat      (error_beat),
    .error_resp      (error_resp),
    .delay_tile      (delay_tile),
    .delay_cycles    (delay_cycles),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .cycle           (cycle),
    .outstanding     (outstanding)
  );

  ltj_tb_stream_sink u_sink (
    .clk           (clk),
    .rst_n         (rst_n),
    .mode          (sink_mode),
    .ready_percent (sink_percent),
    .stall         (sink_stall),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .beat          (beat)
  );

  ltj_tb_scoreboard u_scoreboard (
    .clk   (clk),
    .rst_n (rst_n),
    .beat  (beat),
    .tdata (m_axis_tdata),
    .tlast (m_axis_tlast),
    .tid   (m_axis_tid)
  );

  ltj_tb_axil_master u_master (
    .clk            (clk),
    .control_clk    (control_clk),
    .ctrl_phase     (ctrl_phase),
    .ctrl_rst_n     (ctrl_rst_n),
    .ready_percent  (master_ready_percent),
    .idle_percent   (master_idle_percent),
    .skew           (master_skew),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq)
  );

  function automatic void fail(input string message);
    $display("BENCH FAIL at %0.2f ns: %s", $realtime, message);
    $fatal(1);
  endfunction

  // Each test of a run gets its own budget from the cycle where it starts
  task automatic set_watchdog(input longint budget);
    watchdog_cycles = cycle + budget;
  endtask

  // CORE PORTS IN RESET
  // From the edge after rst_n is sampled low through the third cycle with rst_n high, counting
  // the cycle that ends at the first edge that samples it high, the design may neither offer a
  // result nor take or ask for read data.
  logic core_quiet;
  int   core_release_cycles;

  initial begin
    core_quiet = 1'b0;
    core_release_cycles = 0;
  end

  always @(posedge clk) begin
    if (core_quiet && (m_axis_tvalid || m_axi_arvalid || m_axi_rready)) begin
      fail($sformatf("core reset in effect but tvalid arvalid rready = %b%b%b", m_axis_tvalid, m_axi_arvalid, m_axi_rready));
    end
    if (!rst_n) begin
      core_quiet <= 1'b1;
      core_release_cycles <= 0;
    end else if (core_quiet) begin
      core_release_cycles <= core_release_cycles + 1;
      if (core_release_cycles == 2) core_quiet <= 1'b0;
    end
  end

  // Last rising edge of irq, for the length of the job
  logic   irq_before;
  longint irq_rise_cycle;

  always @(posedge clk) begin
    irq_before <= irq;
    if (irq && !irq_before) irq_rise_cycle <= cycle;
  end

  // Result port rules that the sink does not hold
  property end_beat_of_job;
    @(posedge clk) disable iff (!rst_n)
      m_axis_tvalid && m_axis_tlast |-> m_axis_tdata == '0 && (!u_scoreboard.job_open || m_axis_tid == u_scoreboard.job_tid);
  endproperty
  assert property (end_beat_of_job) else fail($sformatf("end beat with tid %0d and tdata %h, the job's tid is %0d", m_axis_tid, m_axis_tdata, u_scoreboard.job_tid));

  // Cycle of the last end beat, and no tile read while a start waits for the end beat to leave
  longint end_beat_cycle;
  logic   start_held;

  always @(posedge clk) begin
    if (beat && m_axis_tlast) end_beat_cycle <= cycle;
    if (start_held && m_axi_arvalid) fail("tile read while the next start waits for the end beat to leave");
  end

  // REGISTER ACCESS
  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    bit after_reset;
    u_master.write(address, data, after_reset);
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    bit after_reset;
    u_master.read(address, data, after_reset);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    csr_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  task automatic read_counter(input logic [11:0] address, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    csr_read(address, low);
    csr_read(address + 12'h4, high);
    value = longint'({high, low});
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Waits until the scoreboard has seen the end beat of the open job
  task automatic wait_end_beat(input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (!u_scoreboard.end_seen) begin
      @(negedge clk);
      if (cycle > deadline) fail($sformatf("no end beat within %0d cycles (%0d tuples received)", limit, u_scoreboard.received));
    end
  endtask

  // JOB SET-UP
  int unsigned contexts;
  logic [31:0] job_program;
  longint      start_call_cycle;
  longint      start_return_cycle;
  longint      end_irq_cycle;
  real         start_ns;
  real         end_ns;
  bit          bad_tile_irq_seen;
  int          drop_first;
  int          drop_second;

  task automatic load_case(input string name);
    int unsigned leader;
    logic [63:0] root;
    logic [255:0] word;
    int unsigned start;
    int unsigned count;
    u_scoreboard.load_case(name);
    u_memory.load({"tests/cases/", name, ".mem.hex"}, int'(u_scoreboard.case_tiles));
    job_program = u_scoreboard.job_words[1][31:0];
    leader = 0;
    while (leader < 3 && !job_program[4 + leader]) leader++;
    for (int unsigned t = 0; t < u_scoreboard.case_tiles; t++) begin
      word = u_memory.word(256 * t);
      root = word[64 * leader +: 64];
      start = 32'(root[47:32]);
      count = 32'(root[63:48]);
      if (start + count <= 256) begin
        for (int unsigned i = 0; i < count; i++) begin
          word = u_memory.word(256 * t + start + i);
          u_scoreboard.add_root_key(t, word[64 * leader +: 32], i);
        end
      end
    end
    $display("case %s: %0d tiles, PROGRAM %h, SPLIT %0d, %0d tuples, %0d probes", name, u_scoreboard.case_tiles,
             job_program, u_scoreboard.job_words[2], u_scoreboard.case_tuples, u_scoreboard.job_words[4]);
  endtask

  function automatic logic [39:0] random_base();
    logic [39:0] base;
    base = {8'($urandom_range(255, 0)), 32'($urandom())};
    base[12:0] = '0;
    // keep the whole job below the top of the address space
    if (base[39:36] == 4'hf) base[39:36] = 4'h7;
    return base;
  endfunction

  task automatic configure_job(input logic [39:0] base, input logic [23:0] tiles);
    @(negedge clk);
    tile_base = base;
    tile_count = tiles;
    csr_write(TILE_BASE_LO, base[31:0]);
    csr_write(TILE_BASE_HI, {24'h0, base[39:32]});
    csr_write(TILE_COUNT, {8'h0, tiles});
    csr_write(PROGRAM, job_program);
    csr_write(SPLIT, u_scoreboard.job_words[2][31:0]);
    expect_register(TILE_BASE_LO, 32'hffffffff, {base[31:13], 13'h0}, "TILE_BASE_LO");
    expect_register(TILE_BASE_HI, 32'h000000ff, {24'h0, base[39:32]}, "TILE_BASE_HI");
    expect_register(TILE_COUNT, 32'h00ffffff, {8'h0, tiles}, "TILE_COUNT");
    expect_register(PROGRAM, 32'h0fffffff, job_program, "PROGRAM");
    expect_register(SPLIT, 32'h000001ff, u_scoreboard.job_words[2][31:0], "SPLIT");
  endtask

  task automatic setup_case(input string name);
    load_case(name);
    configure_job(random_base(), u_scoreboard.case_tiles[23:0]);
  endtask

  task automatic clear_interrupts();
    csr_write(IRQ_STATUS, 32'hf);
    expect_register(IRQ_STATUS, 32'hf, 32'h0, "IRQ_STATUS after clearing");
  endtask

  task automatic start_job(input int drop_a, input int drop_b);
    drop_first = drop_a;
    drop_second = drop_b;
    bad_tile_irq_seen = 1'b0;
    end_irq_cycle = -1;
    u_memory.clear_statistics();
    u_scoreboard.begin_job(drop_a < 0 ? 32'hffffffff : drop_a, drop_b < 0 ? 32'hffffffff : drop_b);
    start_call_cycle = cycle;
    start_ns = $realtime;
    csr_write(CTRL, 32'h1);
    start_return_cycle = cycle;
  endtask

  // Waits for the done or aborted interrupt. A bad-tile interrupt on the way is cleared (RW1C).
  task automatic wait_job_end(input longint limit);
    longint deadline;
    logic [31:0] pending;
    deadline = cycle + limit;
    forever begin
      while (!irq) begin
        @(posedge clk);
        if (cycle > deadline) fail($sformatf("job did not end within %0d cycles (%0d tuples received)", limit, u_scoreboard.received));
      end
      @(negedge clk);
      end_irq_cycle = irq_rise_cycle;
      end_ns = $realtime;
      csr_read(IRQ_STATUS, pending);
      if ((pending & (IRQ_DONE | IRQ_ABORTED)) != 0) break;
      if ((pending & ~IRQ_BAD) != 0) fail($sformatf("unexpected interrupt, IRQ_STATUS %h", pending));
      if ((pending & IRQ_BAD) != 0) begin
        bad_tile_irq_seen = 1'b1;
        csr_write(IRQ_STATUS, IRQ_BAD);
      end

      // irq follows IRQ_STATUS within a few control cycles
      repeat (8) @(posedge clk);
      if (irq) begin
        csr_read(IRQ_STATUS, pending);
        if (pending == 0 && irq) fail("irq high with IRQ_STATUS clear");
      end
    end
  endtask

  // JOB CHECKS
  longint engine_probes [4];
  longint engine_tuples [4];
  longint job_cycles;
  longint job_probes;

  task automatic read_counters();
    read_counter(CYCLES_LO, job_cycles);
    job_probes = 0;
    for (int e = 0; e < 4; e++) begin
      read_counter(PROBES_LO + 12'(16 * e), engine_probes[e]);
      read_counter(TUPLES_LO + 12'(16 * e), engine_tuples[e]);
      job_probes += engine_probes[e];
    end
  endtask

  task automatic check_job(input bit aborted);
    logic [31:0] status;
    logic [31:0] pending;
    logic [31:0] bad;
    longint cycles_again;
    longint expected_probes;
    longint taken;
    longint lower;
    longint upper;
    bit dropped;
    int first;

    wait_end_beat(200000);
    dropped = (drop_first >= 0 || drop_second >= 0);

    csr_read(STATUS, status);
    if (status[BUSY] || status[START_PENDING] || status[CORE_RESET]) fail($sformatf("STATUS %h after the job", status));
    if (status[DONE] != !aborted || status[ABORTED] != aborted) fail($sformatf("STATUS %h, expected done %0d aborted %0d", status, !aborted, aborted));
    if (!aborted && status[BAD] != dropped) fail($sformatf("STATUS %h, expected bad_tile %0d", status, dropped));

    csr_read(IRQ_STATUS, pending);
    if (pending[0] != !aborted || pending[2] != aborted) fail($sformatf("IRQ_STATUS %h, expected done %0d aborted %0d", pending, !aborted, aborted));
    if (!irq) fail("irq low with the job's interrupt pending");
    if (dropped && !aborted && !bad_tile_irq_seen && !pending[1]) fail("no bad-tile interrupt");
    csr_write(IRQ_STATUS, 32'h0);
    expect_register(IRQ_STATUS, 32'hf, pending, "IRQ_STATUS after writing 0 (RW1C)");

    csr_read(BAD_TILE, bad);
    if (!aborted && dropped) begin
      first = drop_first;
      if (drop_second >= 0 && (drop_first < 0 || u_memory.error_sent_cycle[1] < u_memory.error_sent_cycle[0])) first = drop_second;
      if (drop_first >= 0 && drop_second >= 0 && u_memory.error_sent_cycle[0] > 0 && u_memory.error_sent_cycle[1] > 0) begin
        longint apart;
        apart = u_memory.error_sent_cycle[1] - u_memory.error_sent_cycle[0];
        if (apart < 0) apart = -apart;
        if (apart < 1000) first = -1;
      end
      if (!bad[31]) fail($sformatf("BAD_TILE %h not valid after a dropped tile", bad));
      if (first >= 0 && bad[23:0] != first[23:0]) fail($sformatf("BAD_TILE %h, first bad tile was %0d", bad, first));
      if (first < 0 && bad[23:0] != drop_first[23:0] && bad[23:0] != drop_second[23:0]) fail($sformatf("BAD_TILE %h names no bad tile", bad));
    end else if (!aborted && bad[31]) begin
      fail($sformatf("BAD_TILE %h valid after a clean job", bad));
    end

    read_counters();
    read_counter(CYCLES_LO, cycles_again);
    if (cycles_again != job_cycles) fail($sformatf("CYCLES still counting after the job: %0d then %0d", job_cycles, cycles_again));
    upper = end_irq_cycle - start_call_cycle;
    lower = end_irq_cycle - start_return_cycle - 48;
    if (job_cycles > upper || (!bad_tile_irq_seen && job_cycles < lower)) begin
      fail($sformatf("CYCLES %0d, the bench saw the job take %0d to %0d cycles", job_cycles, lower, upper));
    end

    // Every tuple takes at least one probe of the engine that finds it
    taken = 0;
    for (int e = 0; e < 4; e++) begin
      if (engine_tuples[e] > engine_probes[e]) begin
        fail($sformatf("TUPLES of engine %0d is %0d with only %0d probes", e, engine_tuples[e], engine_probes[e]));
      end
      taken += engine_tuples[e];
    end
    if (taken != u_scoreboard.received) fail($sformatf("TUPLES add up to %0d, the stream carried %0d", taken, u_scoreboard.received));

    if (!aborted) begin
      expected_probes = u_scoreboard.expected_probes;
      if (job_probes != expected_probes) fail($sformatf("PROBES add up to %0d, the model counts %0d", job_probes, expected_probes));
      if (u_scoreboard.missing() != 0) fail($sformatf("%0d tuples of %0d missing", u_scoreboard.missing(), u_scoreboard.expected_total));
    end
    if (outstanding != 0) fail($sformatf("%0d read bursts still open after the job", outstanding));

    $display("job %s %s, tid %0d: %0d cycles, %0d probes (engines %0d %0d %0d %0d), %0d tuples (engines %0d %0d %0d %0d), %0d bursts",
             u_scoreboard.case_name, aborted ? "aborted" : "done", u_scoreboard.job_tid, job_cycles, job_probes,
             engine_probes[0], engine_probes[1], engine_probes[2], engine_probes[3], u_scoreboard.received,
             engine_tuples[0], engine_tuples[1], engine_tuples[2], engine_tuples[3], u_memory.bursts_read);

    clear_interrupts();
    repeat (6) @(posedge clk);
    if (irq) fail("irq still high with IRQ_STATUS clear");
  endtask

  task automatic run_job(input longint limit);
    clear_interrupts();
    start_job(NO_TILE, NO_TILE);
    wait_job_end(limit);
    check_job(1'b0);
  endtask

  // CONFIGURATION
  task automatic quiet_traffic();
    @(negedge clk);
    latency_min = 40;
    latency_max = 40;
    arready_percent = 100;
    gap_percent = 0;
    interleave = 1'b0;
    sink_mode = 0;
    sink_percent = 100;
    master_ready_percent = 100;
    master_idle_percent = 0;
    master_skew = 1'b0;
  endtask

  task automatic random_traffic();
    @(negedge clk);
    latency_min = $urandom_range(20, 1);
    latency_max = latency_min + $urandom_range(80, 0);
    arready_percent = $urandom_range(90, 30);
    gap_percent = $urandom_range(50, 0);
    interleave = 1'b1;
    sink_mode = 1;
    sink_percent = $urandom_range(95, 40);
    master_ready_percent = $urandom_range(90, 40);
    master_idle_percent = $urandom_range(50, 0);
    master_skew = 1'b1;
  endtask

  task automatic check_identity();
    logic [31:0] id;
    csr_read(ID, id);
    if (id[31:8] != 24'h4C544A) fail($sformatf("ID %h", id));
    contexts = 32'(id[7:0]);
    if (contexts < 8 || contexts > 16) fail($sformatf("ID gives %0d contexts per engine", contexts));
  endtask

  // Control registers after ctrl_rst_n
  task automatic expect_control_reset_values();
    expect_register(TILE_BASE_LO, 32'hffffffff, 32'h0, "TILE_BASE_LO after reset");
    expect_register(TILE_BASE_HI, 32'hffffffff, 32'h0, "TILE_BASE_HI after reset");
    expect_register(TILE_COUNT, 32'hffffffff, 32'h0, "TILE_COUNT after reset");
    expect_register(PROGRAM, 32'hffffffff, 32'h0, "PROGRAM after reset");
    expect_register(SPLIT, 32'hffffffff, 32'h0, "SPLIT after reset");
    expect_register(IRQ_ENABLE, 32'hffffffff, 32'h0, "IRQ_ENABLE after reset");
  endtask

  // A build whose change is in metal only expects its own metal revision, given as
  // +metal_revision=N or as the define METAL_REVISION.
  task automatic check_revision();
    int unsigned metal;
    logic [31:0] expected;
    logic [31:0] revision;
    metal = `METAL_REVISION;
    void'($value$plusargs("metal_revision=%d", metal));
    expected = {BLOCK_ID, RTL_REVISION, 8'(metal)};
    csr_read(REVISION, revision);
    if (revision[31:16] != BLOCK_ID) fail($sformatf("REVISION %h: block ID %h, expected %h", revision, revision[31:16], BLOCK_ID));
    if (revision[15:8] != RTL_REVISION) fail($sformatf("REVISION %h: RTL revision %h, expected %h", revision, revision[15:8], RTL_REVISION));
    if (revision[7:0] != 8'(metal)) fail($sformatf("REVISION %h: metal revision %0d, expected %0d", revision, revision[7:0], metal));
    csr_write(REVISION, ~expected);
    expect_register(REVISION, 32'hffffffff, expected, "REVISION after a write");
  endtask

  task automatic register_checks();
    check_revision();
    expect_register(CTRL, 32'hffffffff, 32'h0, "CTRL reads 0");
    expect_register(UNMAPPED, 32'hffffffff, 32'h0, "unmapped 0x038");
    csr_write(UNMAPPED, 32'hdeadbeef);
    expect_register(UNMAPPED, 32'hffffffff, 32'h0, "unmapped 0x038 after a write");
    expect_register(12'hFFC, 32'hffffffff, 32'h0, "unmapped 0xFFC");
    csr_write(ID, 32'h12345678);
    check_identity();
    csr_write(TILE_BASE_LO, 32'hffffffff);
    expect_register(TILE_BASE_LO, 32'hffffffff, 32'hffffe000, "TILE_BASE_LO low bits");
    csr_write(SPLIT, 32'h0);
    expect_register(SPLIT, 32'h1ff, 32'h0, "SPLIT 0");
    csr_write(IRQ_ENABLE, 32'h5);
    expect_register(IRQ_ENABLE, 32'hf, 32'h5, "IRQ_ENABLE");
    csr_write(STATUS, 32'hffffffff);
    expect_register(STATUS, 32'h3f, 32'h0, "STATUS is read-only");
  endtask

  // RUNS
  task automatic test_workload();
    real figure;
    real per_tuple;
    set_watchdog(2000000);
    quiet_traffic();
    setup_case("workload");
    csr_write(IRQ_ENABLE, IRQ_DONE | IRQ_BAD | IRQ_ABORTED);
    run_job(1500000);
    figure = 1000.0 * real'(job_probes) / (real'(job_cycles) * 4.0 * real'(contexts));
    per_tuple = u_scoreboard.received == 0 ? 0.0 : real'(job_probes) / real'(u_scoreboard.received);
    $display("FIGURE probes_per_kcycle_per_context %0.1f", figure);
    $display("FIGURE cycles %0d", job_cycles);
    $display("probes per tuple %0.2f (the stream needs more than 7.2)", per_tuple);
    $display("probes per engine %0d %0d %0d %0d", engine_probes[0], engine_probes[1], engine_probes[2], engine_probes[3]);
    // Lanes are not visible at the ports. The model counts the program's lanes, so the probes
    // that odd contexts make in lane 3 in place of lane 1 are counted under lane 1.
    $display("probes per lane (model, program lanes) %0d %0d %0d %0d", u_scoreboard.job_words[5], u_scoreboard.job_words[6],
             u_scoreboard.job_words[7], u_scoreboard.job_words[8]);
    $display("FIGURE job_start_ns %0d", longint'(start_ns));
    $display("FIGURE job_end_ns %0d", longint'(end_ns));
  endtask

  // One context alone: probes of the busy engine over windows of the job. A context has one
  // probe in flight, so no window may exceed one probe in four cycles (plus the one in flight at
  // its start). While it seeks, also across the hand-off between lanes, it must keep that rate:
  // the best window of at least 120 cycles (30 probe slots) may lose at most one slot, so at
  // least 0.245. A hand-off that costs one or two cycles per seek gives about 0.2.
  task automatic test_single();
    longint probe_value [$];
    longint probe_cycle [$];
    longint counter_value [$];
    longint counter_cycle [$];
    logic [31:0] value;
    int active;
    real best;
    longint best_span;
    set_watchdog(300000);
    quiet_traffic();
    setup_case("single");
    csr_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
    clear_interrupts();
    start_job(NO_TILE, NO_TILE);

    active = -1;
    while (active < 0 && !irq) begin
      for (int e = 0; e < 4; e++) begin
        csr_read(PROBES_LO + 12'(16 * e), value);
        if (value != 0 && active < 0) active = e;
      end
    end
    if (active < 0) fail("the job ended before a probe was counted");

    while (!irq) begin
      csr_read(CYCLES_LO, value);
      counter_value.push_back(longint'(value));
      counter_cycle.push_back(cycle);
      csr_read(PROBES_LO + 12'(16 * active), value);
      probe_value.push_back(longint'(value));
      probe_cycle.push_back(cycle);
    end
    wait_job_end(200000);
    check_job(1'b0);

    best = 0.0;
    best_span = 0;
    for (int i = 0; i < probe_value.size(); i++) begin
      for (int j = i + 1; j < probe_value.size(); j++) begin
        longint span;
        longint probes;
        longint counted;
        span = probe_cycle[j] - probe_cycle[i];
        probes = probe_value[j] - probe_value[i];
        counted = counter_value[j] - counter_value[i];
        if (counted < span - 2 || counted > span + 2) begin
          fail($sformatf("CYCLES advanced %0d over %0d bench cycles", counted, span));
        end
        if (4 * probes > span + 4) fail($sformatf("%0d probes in %0d cycles from one context", probes, span));
        if (span >= 120 && real'(probes) / real'(span) > best) begin
          best = real'(probes) / real'(span);
          best_span = span;
        end
      end
    end
    $display("single context: engine %0d, %0d samples, best rate %0.3f probes per cycle over %0d cycles, job average %0.3f",
             active, probe_value.size(), best, best_span, real'(job_probes) / real'(job_cycles));
    if (best < 0.245) fail($sformatf("one context reaches only %0.3f probes per cycle, expected 0.25 while it seeks", best));

    // SPLIT 0 acts as 1, the case's own value
    csr_write(SPLIT, 32'h0);
    expect_register(SPLIT, 32'h1ff, 32'h0, "SPLIT 0");
    run_job(200000);

    // A ring unit that starts beyond root 127
    setup_case("wide");
    run_job(200000);
  endtask

  // Stream stalls: one-cycle gaps, a stall that fills the result queue, then flow at one
  // result per cycle, a single-cycle gap in that flow, and random stalls to the end.
  task automatic sustained(input int count, input string what);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      if (!(m_axis_tvalid && m_axis_tready)) fail($sformatf("%s: no result in cycle %0d of %0d", what, i, count));
    end
  endtask

  // Holds the stream until the result queue stops filling, and returns the results taken into
  // the top and not yet sent.
  task automatic fill_result_queue(output longint held);
    longint taken;
    longint held_before;
    longint stable;
    logic [31:0] value;
    @(negedge clk);
    sink_stall = 1'b1;
    held_before = -1;
    stable = 0;
    while (stable < 4) begin
      wait_cycles(64);
      taken = 0;
      for (int e = 0; e < 4; e++) begin
        csr_read(TUPLES_LO + 12'(16 * e), value);
        taken += longint'(value);
      end
      held = taken - u_scoreboard.received;
      if (held > 520) fail($sformatf("%0d results taken and not sent, more than the queue holds", held));
      stable = (held == held_before) ? stable + 1 : 0;
      held_before = held;
    end
  endtask

  task automatic test_stall();
    longint held;
    set_watchdog(1500000);
    quiet_traffic();
    // Read latencies spread from 5 to 125 cycles give this run a schedule of its own, unlike the
    // workload run on the same case.
    @(negedge clk);
    latency_min = 5;
    latency_max = 125;
    setup_case("workload");
    csr_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
    @(negedge clk);
    sink_mode = 2;
    clear_interrupts();
    start_job(NO_TILE, NO_TILE);

    while (u_scoreboard.received < u_scoreboard.expected_total / 5) begin
      @(negedge clk);
      if (irq) fail("job ended before the stall");
    end
    if (u_scoreboard.missing() < 700) fail("the case leaves too few tuples to fill the result queue");

    fill_result_queue(held);
    $display("stall: result queue holds %0d results", held);
    if (held < 500) fail($sformatf("the result queue stopped filling at %0d", held));

    @(negedge clk);
    sink_mode = 0;
    sink_stall = 1'b0;
    @(posedge clk);
    sustained(100, "after the stall");
    @(negedge clk);
    sink_stall = 1'b1;
    @(negedge clk);
    sink_stall = 1'b0;
    @(posedge clk);
    sustained(300, "after a one-cycle gap");

    @(negedge clk);
    sink_mode = 1;
    sink_percent = 70;
    wait_job_end(1500000);
    check_job(1'b0);
  endtask

  function automatic int rereads();
    int count;
    count = 0;
    foreach (u_memory.tile_reads[t]) begin
      if (u_memory.tile_reads[t] > 1) count++;
    end
    return count;
  endfunction

  // The skewed case whole, then its heaviest tile as a job of one tile. The engine that gets
  // that tile can hand units only to the next engine of the ring (0, 1, 2, 3, 0), which cannot
  // pass them on, so probes counted in exactly two neighbouring engines show the crossing.
  task automatic test_ring();
    int heavy;
    logic [3:0] probing;
    set_watchdog(1000000);
    quiet_traffic();
    setup_case("ring");
    csr_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
    run_job(800000);
    $display("ring: %0d of %0d tiles read more than once", rereads(), u_scoreboard.case_tiles);

    heavy = 0;
    for (int t = 1; t < u_scoreboard.case_tiles; t++) begin
      if (u_scoreboard.tile_probes(t) > u_scoreboard.tile_probes(heavy)) heavy = t;
    end
    u_scoreboard.set_window(heavy, 1);
    @(negedge clk);
    tile_first = heavy;
    configure_job(random_base(), 24'd1);
    run_job(400000);
    for (int e = 0; e < 4; e++) probing[e] = (engine_probes[e] != 0);
    $display("ring: tile %0d alone, probes in engines %b, read %0d times", heavy, probing, u_memory.tile_reads[0]);
    if ($countones(probing) < 2) fail($sformatf("no work unit of tile %0d crossed the ring", heavy));
    if (!(probing inside {4'b0011, 4'b0110, 4'b1100, 4'b1001})) begin
      fail($sformatf("probes in engines %b for one tile: a unit went beyond the next engine of the ring", probing));
    end

    // The same tile as further jobs of one tile, until the engine that holds it is engine 3. Its
    // units then cross to engine 0, which has asked for a tile and got none, so engine 0 loads
    // the tile by name and keeps it while the units wait for its contexts.
    for (int k = 0; k < 3 && probing != 4'b1001; k++) begin
      configure_job(random_base(), 24'd1);
      run_job(400000);
      for (int e = 0; e < 4; e++) probing[e] = (engine_probes[e] != 0);
      $display("ring: tile %0d alone again, probes in engines %b", heavy, probing);
      if (!(probing inside {4'b0011, 4'b0110, 4'b1100, 4'b1001})) begin
        fail($sformatf("probes in engines %b for one tile: a unit went beyond the next engine of the ring", probing));
      end
    end

    // Each tile of the tail case ends with a heavy unit that runs on alone while its engine loads
    // the next tiles, so the tile's set must stay resident until that last context is done.
    @(negedge clk);
    tile_first = 0;
    setup_case("tail");
    run_job(400000);
  endtask

  // Waits for read bursts in flight, or for a quarter of the job's tuples, then a random delay
  task automatic wait_mid_traffic(input bit bursts);
    longint deadline;
    deadline = cycle + 100000;
    if (bursts) begin
      while (outstanding == 0 || u_memory.beats_read == 0) begin
        @(negedge clk);
        if (cycle > deadline) fail("no read burst in flight");
      end
      wait_cycles($urandom_range(60, 0));
    end else begin
      while (u_scoreboard.received < u_scoreboard.expected_total / 4) begin
        @(negedge clk);
        if (cycle > deadline) fail("too few tuples before the reset");
      end
      wait_cycles($urandom_range(300, 0));
    end
    if (u_scoreboard.end_seen) fail("the job ended before the reset");
  endtask

  task automatic core_reset_pulse();
    while (!ctrl_phase) @(negedge clk);
    rst_n = 1'b0;
    u_scoreboard.abandon_job();
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Core reset alone, twice: once in mid-burst and checked at rest, once in mid-stream and
  // followed by an access and a start in the first cycle after release.
  task automatic test_reset_core();
    longint held;
    logic [31:0] status;
    logic [31:0] pending;
    logic [31:0] read_data;
    bit after_reset;
    set_watchdog(600000);
    quiet_traffic();
    setup_case("small");
    csr_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED | IRQ_CORE_RESET);
    clear_interrupts();
    start_job(NO_TILE, NO_TILE);
    wait_mid_traffic(1'b1);
    core_reset_pulse();
    repeat (12) @(posedge clk);
    if (!irq) fail("no core-reset interrupt");
    csr_read(STATUS, status);
    if (!status[CORE_RESET] || status[BUSY] || status[DONE]) fail($sformatf("STATUS %h after a core reset", status));
    csr_read(IRQ_STATUS, pending);
    if (pending[3:0] != IRQ_CORE_RESET[3:0]) fail($sformatf("IRQ_STATUS %h after a core reset", pending));
    read_counter(CYCLES_LO, job_cycles);
    if (job_cycles != 0) fail($sformatf("CYCLES %0d after a core reset", job_cycles));
    wait_cycles(2000);                  // no end beat may come for the lost job
    clear_interrupts();

    start_job(NO_TILE, NO_TILE);
    wait_mid_traffic(1'b0);
    core_reset_pulse();
    // ctrl_phase was high when rst_n fell and 8 cycles have passed, so the first clk edge after
    // release is a rising edge of the 400 MHz clock, where the master starts both transfers.
    u_memory.clear_statistics();
    u_scoreboard.begin_job(32'hffffffff, 32'hffffffff);
    start_call_cycle = cycle;
    fork
      u_master.write(CTRL, 32'h1, after_reset);
      u_master.read(STATUS, read_data, after_reset);
    join
    start_return_cycle = cycle;
    if (!read_data[CORE_RESET] && !read_data[BUSY]) fail($sformatf("STATUS %h right after the core reset", read_data));
    csr_read(IRQ_STATUS, pending);
    if (pending[3:0] != IRQ_CORE_RESET[3:0]) fail($sformatf("IRQ_STATUS %h after the second core reset", pending));
    csr_write(IRQ_STATUS, IRQ_CORE_RESET);
    wait_job_end(400000);
    check_job(1'b0);

    // A core reset while the stream is held and the engines wait for room, then a whole job
    setup_case("workload");
    clear_interrupts();
    start_job(NO_TILE, NO_TILE);
    while (u_scoreboard.received < 64) @(negedge clk);
    fill_result_queue(held);
    core_reset_pulse();
    @(negedge clk);
    sink_stall = 1'b0;
    wait_cycles(200);
    $display("reset_core: reset with %0d results held in the top", held);
    setup_case("small");
    run_job(400000);

    reset_at_drain_end();
  endtask

  // CORE RESET AT THE END OF A TILE LOAD
  // A tile reaches its engine as 256 words in 256 cycles after both of its bursts are complete.
  // A job of one tile is reset in each cycle from 256 to 271 after its last read beat, which
  // covers the last words on the tile write bus. The next job, on the following tile at another
  // base, is already pending and starts after the reset, and is checked in full.
  localparam int DRAIN_FIRST = 256;
  localparam int DRAIN_OFFSETS = 16;

  int     bursts_done;
  longint last_beat_cycle;

  always @(posedge clk) begin
    if (m_axi_rvalid && m_axi_rready && m_axi_rlast) begin
      bursts_done <= bursts_done + 1;
      last_beat_cycle <= cycle;
    end
  end

  task automatic reset_at_drain_end();
    logic [31:0] status;
    logic [39:0] base;
    longint target;
    quiet_traffic();
    load_case("narrow");
    csr_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
    for (int k = 0; k < DRAIN_OFFSETS; k++) begin
      int first;
      first = k % (u_scoreboard.case_tiles - 1);
      @(negedge clk);
      tile_first = first;
      u_scoreboard.set_window(first, 1);
      configure_job(random_base(), 24'd1);
      clear_interrupts();
      bursts_done = 0;
      start_job(NO_TILE, NO_TILE);
      while (bursts_done < 2) @(negedge clk);
      target = last_beat_cycle + DRAIN_FIRST + k;

      @(negedge clk);
      base = random_base();
      tile_base = base;
      tile_first = first + 1;
      csr_write(TILE_BASE_LO, base[31:0]);
      csr_write(TILE_BASE_HI, {24'h0, base[39:32]});
      csr_write(CTRL, 32'h1);
      csr_read(STATUS, status);
      if (!status[BUSY] || !status[START_PENDING]) fail($sformatf("STATUS %h before the reset at the end of a tile load", status));
      if (cycle >= target) fail("the next job was not pending in time for the reset");
      while (cycle < target) @(negedge clk);
      rst_n = 1'b0;
      u_scoreboard.abandon_job();
      repeat (RESET_CYCLES) @(negedge clk);
      rst_n = 1'b1;

      u_scoreboard.set_window(first + 1, 1);
      u_scoreboard.begin_job(32'hffffffff, 32'hffffffff);
      u_memory.clear_statistics();
      drop_first = NO_TILE;
      drop_second = NO_TILE;
      bad_tile_irq_seen = 1'b0;
      start_call_cycle = cycle;
      start_return_cycle = cycle;
      wait_job_end(100000);
      check_job(1'b0);
    end
    $display("reset_core: %0d core resets from %0d to %0d cycles after the last read beat of a tile, each followed by a pending job",
             DRAIN_OFFSETS, DRAIN_FIRST, DRAIN_FIRST + DRAIN_OFFSETS - 1);
    @(negedge clk);
    tile_first = 0;
  endtask

  // Control reset alone: in mid-job, then in every clk cycle of a write and of a read, with the
  // release falling at both phases of ctrl_phase.
  int releases_by_phase [2];

  task automatic control_reset_pulse();
    ctrl_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    ctrl_rst_n = 1'b1;
    releases_by_phase[ctrl_phase]++;
  endtask

  task automatic test_reset_ctrl();
    int abandoned;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] value;
    bit after_reset;
    set_watchdog(600000);
    releases_by_phase[0] = 0;
    releases_by_phase[1] = 0;
    quiet_traffic();
    setup_case("small");
    csr_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
    clear_interrupts();
    start_job(NO_TILE, NO_TILE);
    wait_mid_traffic(1'b0);
    control_reset_pulse();
    u_master.read(STATUS, status, after_reset);
    $display("reset_ctrl: STATUS %h after the control reset", status);
    while (status[BUSY]) begin
      csr_read(STATUS, status);
    end
    wait_end_beat(100000);
    if (outstanding != 0) fail("read bursts still open after the aborted job");
    $display("reset_ctrl: aborted job sent %0d of %0d tuples", u_scoreboard.received, u_scoreboard.expected_total);
    expect_control_reset_values();

    // A transfer open when the reset arrives is abandoned by both sides, and its register holds
    // its reset value. Accesses offered in the first cycle after release wait for the slave.
    abandoned = 0;
    for (int k = 0; k < 16; k++) begin
      bit write_abandoned;
      bit later_abandoned;
      value = 32'h00010000 + k;
      fork
        u_master.write(TILE_COUNT, value, write_abandoned);
        begin
          while (!s_axil_awvalid) @(negedge clk);
          repeat (k) @(negedge clk);
          control_reset_pulse();
          fork
            u_master.read(ID, data, later_abandoned);
            u_master.write(TILE_COUNT, value + 32'h100, later_abandoned);
          join
          if (data[31:8] != 24'h4C544A) fail($sformatf("ID %h read in the first cycle after a reset", data));
        end
      join
      expect_register(TILE_COUNT, 32'hffffffff, value + 32'h100, $sformatf("TILE_COUNT written after a reset %0d cycles into a write", k));
      abandoned += write_abandoned;
    end
    for (int k = 0; k < 16; k++) begin
      bit read_abandoned;
      bit later_abandoned;
      csr_write(TILE_COUNT, 32'h00020000 + k);
      fork
        u_master.read(TILE_COUNT, data, read_abandoned);
        begin
          while (!s_axil_arvalid) @(negedge clk);
          repeat (k) @(negedge clk);
          control_reset_pulse();
          fork
            u_master.write(IRQ_ENABLE, 32'h4, later_abandoned);
            u_master.read(TILE_COUNT, value, later_abandoned);
          join
          if (value != 32'h0) fail($sformatf("TILE_COUNT %h read in the first cycle after a reset", value));
        end
      join
      if (!read_abandoned && data != 32'h00020000 + k) fail($sformatf("TILE_COUNT %h read %0d cycles before a reset", data, k));
      expect_register(IRQ_ENABLE, 32'hffffffff, 32'h4, "IRQ_ENABLE written in the first cycle after a reset");
      abandoned += read_abandoned;
    end
    $display("reset_ctrl: 32 control resets around transfers, %0d transfers abandoned", abandoned);
    $display("reset_ctrl: released %0d times with ctrl_phase low and %0d times high", releases_by_phase[0], releases_by_phase[1]);
    if (abandoned < 4) fail("too few transfers were open when the reset came");
    if (releases_by_phase[0] == 0 || releases_by_phase[1] == 0) fail("the control reset was not released at both phases");

    setup_case("small");
    csr_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
    run_job(400000);
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    set_watchdog(600000);
    random_traffic();
    setup_case("small");
    csr_write(IRQ_ENABLE, $urandom_range(15, 0));
    clear_interrupts();
    start_job(NO_TILE, NO_TILE);
    for (int i = 0; i < 6; i++) begin
      case ($urandom_range(4, 0))
        0: csr_write(SPLIT, $urandom_range(300, 0));
        1: csr_write(PROGRAM, $urandom());
        2: csr_write(IRQ_ENABLE, $urandom_range(15, 0));
        3: csr_write(TILE_COUNT, $urandom_range(64, 0));
        default: csr_read(STATUS, value);
      endcase
    end
    repeat ($urandom_range(1200, 1)) @(negedge clk);
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    u_scoreboard.abandon_job();
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    check_identity();
    expect_control_reset_values();
    expect_register(STATUS, 32'h21, 32'h0, "STATUS busy and start_pending after both resets");
    read_counters();
    if (job_cycles != 0 || job_probes != 0) fail("counters not cleared by the core reset");
    wait_cycles(1000);

    quiet_traffic();
    setup_case("small");
    csr_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
    run_job(400000);
  endtask

  task automatic test_errors();
    int first;
    int last;
    set_watchdog(800000);
    quiet_traffic();
    load_case("small");
    first = -1;
    last = -1;
    for (int t = 0; t < u_scoreboard.case_tiles; t++) begin
      if (u_scoreboard.tile_tuples(t) != 0) begin
        if (first < 0) first = t;
        last = t;
      end
    end
    if (first < 0 || first == last) fail("the small case needs two tiles with tuples");
    configure_job(random_base(), u_scoreboard.case_tiles[23:0]);
    @(negedge clk);
    error_enable = 2'b11;
    error_tile = {last[23:0], first[23:0]};
    error_beat = {8'($urandom_range(255, 0)), 8'($urandom_range(255, 0))};
    error_resp = {2'b11, 2'b10};
    csr_write(IRQ_ENABLE, IRQ_DONE | IRQ_BAD | IRQ_ABORTED);
    clear_interrupts();
    start_job(first, last);
    wait_job_end(600000);
    if (!bad_tile_irq_seen) fail("no bad-tile interrupt before the end of the job");
    check_job(1'b0);
    $display("errors: SLVERR in tile %0d beat %0d, DECERR in tile %0d beat %0d", first, error_beat[7:0], last, error_beat[15:8]);

    @(negedge clk);
    error_enable = 2'b00;
    run_job(600000);
  endtask

  task automatic test_abort();
    longint held;
    logic [31:0] status;
    logic [31:0] status_after;
    set_watchdog(800000);
    quiet_traffic();
    setup_case("small");
    csr_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
    clear_interrupts();
    start_job(NO_TILE, NO_TILE);
    while (u_scoreboard.received < u_scoreboard.expected_total / 3) begin
      @(negedge clk);
      if (irq) fail("job ended before the abort");
    end
    csr_write(CTRL, 32'h2);
    wait_job_end(200000);
    check_job(1'b1);
    $display("abort: %0d of %0d tuples sent before the end beat", u_scoreboard.received, u_scoreboard.expected_total);

    run_job(600000);

    // an abort with no job running is ignored
    csr_read(STATUS, status);
    csr_write(CTRL, 32'h2);
    wait_cycles(200);
    csr_read(STATUS, status_after);
    if (status_after != status) fail($sformatf("STATUS %h became %h after an abort with no job", status, status_after));

    // Abort while the stream is held and the result queue is full. The engines' end beats then
    // wait for room behind the results already taken.
    setup_case("workload");
    clear_interrupts();
    start_job(NO_TILE, NO_TILE);
    while (u_scoreboard.received < 64) @(negedge clk);
    fill_result_queue(held);
    csr_write(CTRL, 32'h2);
    wait_cycles(1000);
    @(negedge clk);
    sink_stall = 1'b0;
    wait_job_end(200000);
    check_job(1'b1);
    $display("abort: %0d results held in the top at the abort, %0d of %0d tuples sent", held, u_scoreboard.received,
             u_scoreboard.expected_total);

    setup_case("small");
    run_job(600000);
  endtask

  task automatic test_case(input string name);
    set_watchdog(800000);
    quiet_traffic();
    setup_case(name);
    csr_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
    run_job(600000);
  endtask

  // Four levels twice: the cycle in its own lane order, then with the lanes crossed, so that
  // a lane returns after two levels and another lane joins at level 1 on its whole root range.
  // Then three levels with lane 0 skipping level 1, whose one-node child ranges are opened from
  // restored stack rows. Last, four levels whose first two have four and three cursors, so that
  // the third and fourth cursors of a level just opened often meet its maximum with no seek.
  task automatic test_fourlevel();
    test_case("fourlevel");
    setup_case("crossed");
    run_job(600000);
    setup_case("skip");
    run_job(200000);
    setup_case("fourway");
    run_job(200000);
  endtask

  task automatic test_empty();
    test_case("empty");
    if (u_scoreboard.received != 0) fail("the empty case sent tuples");

    // a job of no tiles ends at once with its end beat
    configure_job(random_base(), 24'h0);
    clear_interrupts();
    drop_first = NO_TILE;
    drop_second = NO_TILE;
    u_memory.clear_statistics();
    u_scoreboard.set_window(0, 0);
    u_scoreboard.begin_job(32'hffffffff, 32'hffffffff);
    start_call_cycle = cycle;
    csr_write(CTRL, 32'h1);
    start_return_cycle = cycle;
    wait_job_end(20000);
    check_job(1'b0);

    // Ranges of one node: a level can end at its open with no further probe. The second job
    // moves S to lane 3 and its copy to lane 1 and the units' patterns on by one, so that other
    // contexts, odd ones in lane 1 among them, meet a range that opens at its end.
    setup_case("narrow");
    run_job(200000);
    setup_case("narrow_swapped");
    run_job(200000);
  endtask

  task automatic test_small();
    logic [31:0] status;
    longint held_cycles;
    longint held_end_cycle;
    longint released_cycle;
    longint cycles_again;
    longint deadline;
    set_watchdog(1000000);
    register_checks();
    random_traffic();
    setup_case("small");
    csr_write(IRQ_ENABLE, IRQ_DONE | IRQ_BAD | IRQ_ABORTED);
    run_job(600000);
    random_traffic();
    @(negedge clk);
    tile_base = random_base();
    configure_job(tile_base, u_scoreboard.case_tiles[23:0]);
    run_job(600000);

    // abort at a random point, from the first tile load on
    random_traffic();
    clear_interrupts();
    start_job(NO_TILE, NO_TILE);
    wait_cycles($urandom_range(4000, 0));
    csr_write(CTRL, 32'h2);
    wait_job_end(600000);
    csr_read(STATUS, status);
    check_job(status[ABORTED]);
    run_job(600000);

    // A start written while a job runs waits for the job's end and for its end beat to leave.
    // The sink holds the end beat back from before the end of the job until some time after it.
    clear_interrupts();
    start_job(NO_TILE, NO_TILE);
    while (u_scoreboard.received < u_scoreboard.expected_total / 4) @(negedge clk);
    u_scoreboard.chained = 1'b1;
    csr_write(CTRL, 32'h1);
    csr_read(STATUS, status);
    if (!u_scoreboard.chained) fail("the job ended before the chained start was checked");
    if (!status[START_PENDING] || !(status[BUSY] || status[DONE])) fail($sformatf("STATUS %h after a start during a job", status));
    @(negedge clk);
    sink_stall = 1'b1;
    wait_job_end(600000);
    held_end_cycle = end_irq_cycle;
    start_held = 1'b1;
    if (!u_scoreboard.chained) fail("the end beat left before the stall");
    wait_cycles($urandom_range(200, 20));
    expect_register(STATUS, 32'h3f, 32'h22, "STATUS while the end beat waits with a start pending");
    read_counter(CYCLES_LO, held_cycles);
    clear_interrupts();
    wait_cycles($urandom_range(200, 20));
    expect_register(STATUS, 32'h3f, 32'h22, "STATUS while the end beat still waits");
    read_counter(CYCLES_LO, cycles_again);
    if (held_cycles == 0 || cycles_again != held_cycles) fail($sformatf("CYCLES %0d then %0d while the start waits", held_cycles, cycles_again));
    if (!u_scoreboard.chained) fail("the end beat left during the stall");
    @(negedge clk);
    u_memory.clear_statistics();
    sink_stall = 1'b0;
    deadline = cycle + 20000;
    while (u_scoreboard.chained) begin
      @(negedge clk);
      if (cycle > deadline) fail("the end beat did not leave after the stall");
    end
    start_held = 1'b0;

    // The job counts from the end beat's cycle at the earliest
    released_cycle = end_beat_cycle;
    start_call_cycle = released_cycle;
    start_return_cycle = released_cycle;
    wait_job_end(600000);
    check_job(1'b0);
    $display("chained start: end beat held %0d cycles after the end of the job, next job %0d cycles counted, %0d from that end beat to its interrupt",
             released_cycle - held_end_cycle, job_cycles, end_irq_cycle - released_cycle);
  endtask

  // SPLIT ABOVE 256
  // The whole case has two tiles of 180 roots and SPLIT 300, so each tile is one work unit.
  // Further jobs write 257, 384 and 511, which also act as 256: a field cut to eight bits would
  // split the tiles and change the probe count.
  task automatic test_split();
    logic [31:0] values [3] = '{32'd257, 32'd384, 32'd511};
    set_watchdog(200000);
    quiet_traffic();
    setup_case("whole");
    if (u_scoreboard.job_words[2] <= 256) fail("the whole case needs SPLIT above 256");
    csr_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
    run_job(100000);
    foreach (values[i]) begin
      csr_write(SPLIT, values[i]);
      expect_register(SPLIT, 32'h1ff, values[i], "SPLIT above 256");
      run_job(100000);
    end
  endtask

  // RESETS AT THE MINIMUM LENGTH
  localparam int RESET_CORE = 1;
  localparam int RESET_CONTROL = 2;
  localparam int RESET_BOTH = 3;

  function automatic string reset_name(input int kind);
    case (kind)
      RESET_CORE: return "core";
      RESET_CONTROL: return "control";
      default: return "both";
    endcase
  endfunction

  // Cycles in which the master first offers a write or read address
  logic   awvalid_before;
  logic   arvalid_before;
  longint write_offer_cycle;
  longint read_offer_cycle;

  always @(posedge clk) begin
    awvalid_before <= s_axil_awvalid;
    arvalid_before <= s_axil_arvalid;
    if (s_axil_awvalid && !awvalid_before) write_offer_cycle <= cycle;
    if (s_axil_arvalid && !arvalid_before) read_offer_cycle <= cycle;
  end

  task automatic wait_offer(input bit read);
    while (!(read ? s_axil_arvalid : s_axil_awvalid)) @(negedge clk);
  endtask

  // Each reset of the kind for exactly RESET_CYCLES cycles, the control reset starting offset
  // cycles after the core reset. Returns at the negedge where the last one rises, so that an
  // access posted then is offered in the first cycle after release.
  task automatic minimum_resets(input int kind, input int offset);
    int core_from;
    int control_from;
    int first;
    int last;
    core_from = 0;
    control_from = (kind == RESET_BOTH) ? offset : 0;
    first = (control_from < core_from) ? control_from : core_from;
    last = (control_from > core_from) ? control_from : core_from;
    for (int i = first; i < last + RESET_CYCLES; i++) begin
      bit core_low;
      bit control_low;
      core_low = kind[0] && i >= core_from && i < core_from + RESET_CYCLES;
      control_low = kind[1] && i >= control_from && i < control_from + RESET_CYCLES;
      if (core_low && rst_n) u_scoreboard.abandon_job();
      if (!control_low && !ctrl_rst_n) releases_by_phase[ctrl_phase]++;
      rst_n = !core_low;
      ctrl_rst_n = !control_low;
      @(negedge clk);
    end
    if (!ctrl_rst_n) releases_by_phase[ctrl_phase]++;
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
  endtask

  // A read of STATUS and a write of IRQ_ENABLE, both offered in the first cycle after release
  task automatic access_after_release();
    logic [31:0] status;
    bit read_abandoned;
    bit write_abandoned;
    fork
      u_master.read(STATUS, status, read_abandoned);
      u_master.write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED | IRQ_CORE_RESET, write_abandoned);
    join
    if (read_abandoned || write_abandoned) fail("an access after release was abandoned");
  endtask

  // The resets k cycles after the master offers a write (or read) address, then an access
  task automatic resets_into_transfer(input int kind, input int k, input bit read);
    wait_offer(read);
    repeat (k) @(negedge clk);
    minimum_resets(kind, 0);
    access_after_release();
  endtask

  // Control registers after a control reset, IRQ_ENABLE aside
  task automatic expect_job_registers_reset();
    expect_register(TILE_BASE_LO, 32'hffffffff, 32'h0, "TILE_BASE_LO after reset");
    expect_register(PROGRAM, 32'hffffffff, 32'h0, "PROGRAM after reset");
  endtask

  task automatic zero_tile_job();
    configure_job(random_base(), 24'h0);
    csr_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
    u_scoreboard.set_window(0, 0);
    run_job(20000);
  endtask

  // The same job checked by its interrupt, STATUS and end beat alone. TILE_COUNT must be 0.
  task automatic short_job();
    longint deadline;
    csr_write(IRQ_ENABLE, IRQ_DONE);
    clear_interrupts();
    u_scoreboard.begin_job(32'hffffffff, 32'hffffffff);
    csr_write(CTRL, 32'h1);
    deadline = cycle + 2000;
    while (!irq) begin
      @(negedge clk);
      if (cycle > deadline) fail("a job of no tiles did not end");
    end
    expect_register(STATUS, 32'h3f, 32'h2, "STATUS after a job of no tiles");
    wait_end_beat(2000);
  endtask

  // A job of no tiles carries the start request into the core and its done event back to the
  // control side within a few tens of cycles. A reset k cycles after the CTRL write is offered,
  // for every k up to the job's interrupt, meets every cycle of both transfers. The stream is
  // held until the outcome is read from the registers, so the end beat can only leave after.
  task automatic sweep_start(input int kind, input int span);
    int outcomes [4];                      // lost, ended before, taken after, no job
    for (int i = 0; i < 4; i++) outcomes[i] = 0;
    for (int k = 0; k < span; k++) begin
      logic [31:0] status;
      logic [31:0] pending;
      logic [31:0] counted_low;
      longint counted;
      bit abandoned;
      bit optional;
      @(negedge clk);
      sink_stall = 1'b1;
      clear_interrupts();
      u_scoreboard.begin_job(32'hffffffff, 32'hffffffff);
      fork
        u_master.write(CTRL, 32'h1, abandoned);
        resets_into_transfer(kind, k, 1'b0);
      join
      wait_cycles(24);
      csr_read(STATUS, status);
      csr_read(IRQ_STATUS, pending);
      csr_read(CYCLES_LO, counted_low);
      counted = longint'(counted_low);
      if (status[BUSY] || status[START_PENDING]) fail($sformatf("%s reset %0d cycles into a start: STATUS %h", reset_name(kind), k, status));

      // Outcomes that the specification allows for each kind
      optional = 1'b0;
      case (kind)
        RESET_CORE: begin
          if (status[CORE_RESET]) begin
            // taken before the reset and lost
            if (status[DONE] || status[ABORTED] || counted != 0 || pending[3:0] != IRQ_CORE_RESET[3:0]) begin
              fail($sformatf("core reset %0d cycles into a start: lost job with STATUS %h IRQ_STATUS %h CYCLES %0d", k, status, pending, counted));
            end
            outcomes[0]++;
          end else if (status[DONE] && !status[ABORTED] && pending[3:0] == IRQ_DONE[3:0]) begin
            // ended before the reset, its end beat lost with the queue, or taken after it
            optional = (counted != 0);
            if (optional) u_scoreboard.begin_job(32'hffffffff, 32'hffffffff);
            outcomes[optional ? 2 : 1]++;
          end else begin
            fail($sformatf("core reset %0d cycles into a start: STATUS %h IRQ_STATUS %h", k, status, pending));
          end
        end
        RESET_CONTROL: begin
          if (status[CORE_RESET] || (status[DONE] && status[ABORTED]) || pending[3]) begin
            fail($sformatf("control reset %0d cycles into a start: STATUS %h IRQ_STATUS %h", k, status, pending));
          end
          expect_job_registers_reset();
        end
        default: begin
          if (status[DONE] || status[ABORTED] || counted != 0 || pending[2:0] != 0) begin
            fail($sformatf("both resets %0d cycles into a start: STATUS %h IRQ_STATUS %h CYCLES %0d", k, status, pending, counted));
          end
          expect_job_registers_reset();
          outcomes[3]++;
        end
      endcase

      @(negedge clk);
      sink_stall = 1'b0;
      wait_cycles(30);
      if (kind == RESET_CONTROL) begin
        if (u_scoreboard.end_seen) begin
          outcomes[status[ABORTED] ? 0 : 1]++;
        end else begin
          if (status[DONE] || status[ABORTED]) fail($sformatf("control reset %0d cycles into a start: STATUS %h and no end beat", k, status));
          u_scoreboard.withdraw_job();
          outcomes[3]++;
        end
      end else if (optional && !u_scoreboard.end_seen) begin
        fail($sformatf("core reset %0d cycles into a start: the start taken after it sent no end beat", k));
      end
      short_job();
    end
    if (kind == RESET_CONTROL) begin
      $display("reset_crossing: control reset in %0d cycles of a start: %0d jobs aborted, %0d ended, %0d starts cleared",
               span, outcomes[0], outcomes[1], outcomes[3]);
    end else if (kind == RESET_CORE) begin
      $display("reset_crossing: core reset in %0d cycles of a start: %0d jobs lost, %0d ended before it, %0d started after it",
               span, outcomes[0], outcomes[1], outcomes[2]);
    end
  endtask

  // The counters count on clk and are read on ctrl_clk. A reset in each cycle of a read of
  // CYCLES_LO: the read gives the count of the last job or, after a core reset, 0.
  task automatic sweep_counter_read(input int kind, input int span);
    for (int k = 0; k < span; k++) begin
      logic [31:0] status;
      logic [31:0] low;
      logic [31:0] high;
      longint held;
      longint after;
      bit abandoned;
      read_counter(CYCLES_LO, held);
      if (held == 0) fail("CYCLES reads 0 after a job");
      fork
        u_master.read(CYCLES_LO, low, abandoned);
        resets_into_transfer(kind, k, 1'b1);
      join
      if (!abandoned) begin
        csr_read(CYCLES_LO + 12'h4, high);
        if (high != 0 || (longint'(low) != held && (kind == RESET_CONTROL || low != 0))) begin
          fail($sformatf("%s reset %0d cycles into a read of CYCLES: %0d:%0d, the job counted %0d", reset_name(kind), k, high, low, held));
        end
      end
      read_counter(CYCLES_LO, after);
      if (after != ((kind == RESET_CONTROL) ? held : 0)) begin
        fail($sformatf("%s reset %0d cycles into a read of CYCLES: then %0d, the job counted %0d", reset_name(kind), k, after, held));
      end

      // no job ran, so none was lost
      csr_read(STATUS, status);
      if (status[CORE_RESET] || status[BUSY]) fail($sformatf("%s reset with no job running: STATUS %h", reset_name(kind), status));
      short_job();
    end
  endtask

  // The abort is a one-cycle strobe from ctrl_clk into the core. A reset in each cycle of the
  // CTRL write and the strobe, while read bursts of a job of one tile are in flight.
  task automatic sweep_abort(input int kind, input int span, input int tile);
    for (int k = 0; k < span; k++) begin
      logic [31:0] status;
      logic [31:0] pending;
      bit abandoned;
      bit drained;
      @(negedge clk);
      tile_first = tile;
      u_scoreboard.set_window(tile, 1);
      if (k == 0 || kind[1]) configure_job(random_base(), 24'd1);
      clear_interrupts();
      start_job(NO_TILE, NO_TILE);
      wait_mid_traffic(1'b1);
      fork
        u_master.write(CTRL, 32'h2, abandoned);
        resets_into_transfer(kind, k, 1'b0);
      join
      drained = (outstanding == 0);
      if (kind == RESET_CONTROL) wait_end_beat(20000);
      wait_cycles(40);
      csr_read(STATUS, status);
      csr_read(IRQ_STATUS, pending);
      if (status[BUSY] || status[START_PENDING] || status[DONE]) fail($sformatf("%s reset %0d cycles into an abort: STATUS %h", reset_name(kind), k, status));
      case (kind)
        RESET_CORE: begin
          if (status[CORE_RESET] == status[ABORTED]) fail($sformatf("core reset %0d cycles into an abort: STATUS %h", k, status));
        end
        RESET_CONTROL: begin
          // bursts still open once the control side answers again: the job ends after that
          if (status[CORE_RESET] || (!drained && (!status[ABORTED] || !pending[2]))) begin
            fail($sformatf("control reset %0d cycles into an abort: STATUS %h IRQ_STATUS %h", k, status, pending));
          end
        end
        default: begin
          if (status[ABORTED] || pending[2:0] != 0) fail($sformatf("both resets %0d cycles into an abort: STATUS %h IRQ_STATUS %h", k, status, pending));
        end
      endcase
      if (outstanding != 0) fail($sformatf("%0d read bursts still open after the reset", outstanding));
    end
    @(negedge clk);
    configure_job(random_base(), 24'd1);
    csr_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
    run_job(100000);
  endtask

  // Spans of the transfers are measured on clean accesses first, so that the sweeps cover them
  // whatever the control path's latency.
  task automatic test_reset_crossing();
    int start_span;
    int read_span;
    int abort_span;
    int heavy;
    longint written;
    set_watchdog(600000);
    releases_by_phase[0] = 0;
    releases_by_phase[1] = 0;
    quiet_traffic();
    load_case("small");
    zero_tile_job();
    start_span = int'(end_irq_cycle - start_call_cycle) + 2;
    csr_write(IRQ_STATUS, 32'h0);
    written = cycle;
    abort_span = int'(written - write_offer_cycle) + 6;
    expect_register(STATUS, 32'h3f, 32'h2, "STATUS after a job of no tiles");
    read_span = int'(cycle - read_offer_cycle) + 2;
    $display("reset_crossing: spans %0d cycles for a start, %0d for a read, %0d for an abort", start_span, read_span, abort_span);

    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) sweep_start(kind, start_span);
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) sweep_counter_read(kind, read_span);
    heavy = 0;
    for (int t = 1; t < u_scoreboard.case_tiles; t++) begin
      if (u_scoreboard.tile_probes(t) > u_scoreboard.tile_probes(heavy)) heavy = t;
    end
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) sweep_abort(kind, abort_span, heavy);
    $display("reset_crossing: %0d resets, released %0d times with ctrl_phase low and %0d times high",
             3 * (start_span + read_span + abort_span), releases_by_phase[0], releases_by_phase[1]);
    if (releases_by_phase[0] == 0 || releases_by_phase[1] == 0) fail("the control reset was not released at both phases");
  endtask

  // Resets at a random cycle of a job under random traffic: each reset alone and both together,
  // the control reset also a few cycles before or after the core reset. Every reset is followed
  // by a clean job, checked in full.
  task automatic test_reset_random();
    int count [4];
    set_watchdog(1000000);
    load_case("small");
    for (int i = 0; i < 4; i++) count[i] = 0;
    for (int round = 0; round < 6; round++) begin
      logic [31:0] status;
      int kind;
      int offset;
      int first;
      int tiles;
      longint target;
      longint deadline;
      random_traffic();
      tiles = $urandom_range(2, 1);
      first = $urandom_range(u_scoreboard.case_tiles - tiles, 0);
      tile_first = first;
      u_scoreboard.set_window(first, tiles);
      configure_job(random_base(), 24'(tiles));
      csr_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
      clear_interrupts();
      start_job(NO_TILE, NO_TILE);
      status = '0;
      while (status[START_PENDING] || !(status[BUSY] || status[DONE])) csr_read(STATUS, status);

      kind = (round % 3) + 1;
      offset = 0;
      if (round == 5) offset = $urandom_range(1, 0) ? int'($urandom_range(7, 1)) : -int'($urandom_range(7, 1));
      // after a random share of the tuples, so that most resets meet the stream in flight
      target = $urandom_range(u_scoreboard.expected_total, 0);
      while (u_scoreboard.received < target && !u_scoreboard.end_seen) @(negedge clk);
      wait_cycles($urandom_range(200, 0));
      $display("reset_random: round %0d, %s reset (control offset %0d) in cycle %0d of a job of tiles %0d to %0d, %0d of %0d tuples sent",
               round, reset_name(kind), offset, cycle - start_call_cycle, first, first + tiles - 1, u_scoreboard.received,
               u_scoreboard.expected_total);
      minimum_resets(kind, offset);
      access_after_release();
      count[kind]++;

      // A control reset alone aborts a running job, which still ends with its end beat
      if (kind == RESET_CONTROL) wait_end_beat(200000);
      deadline = cycle + 200000;
      csr_read(STATUS, status);
      while (status[BUSY]) begin
        if (cycle > deadline) fail("the job did not end after the reset");
        csr_read(STATUS, status);
      end
      if (status[START_PENDING]) fail($sformatf("STATUS %h after the reset", status));
      case (kind)
        RESET_CORE: begin
          if (status[CORE_RESET] == status[DONE]) fail($sformatf("STATUS %h after a core reset", status));
          if (status[DONE] && u_scoreboard.end_seen && u_scoreboard.missing() != 0) fail("tuples missing before the end beat");
        end
        RESET_CONTROL: begin
          if (status[CORE_RESET] || (status[DONE] && status[ABORTED])) fail($sformatf("STATUS %h after a control reset", status));
          if (status[DONE] && u_scoreboard.missing() != 0) fail("tuples missing from a job that was done");
        end
        default: begin
          // apart, the job may end or be lost before the second reset
          if (offset == 0 && (status[DONE] || status[ABORTED])) fail($sformatf("STATUS %h after both resets", status));
        end
      endcase
      if (kind[1]) expect_job_registers_reset();
      if (kind[0]) begin
        read_counters();
        if (job_cycles != 0 || job_probes != 0) fail("counters not cleared by the core reset");
      end
      wait_cycles(100);

      // clean job on the same tiles
      quiet_traffic();
      configure_job(random_base(), 24'(tiles));
      csr_write(IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
      run_job(400000);
    end
    $display("reset_random: %0d core, %0d control and %0d joint resets", count[RESET_CORE], count[RESET_CONTROL], count[RESET_BOTH]);
  endtask

  `include "ltj_tb_ring_wait.svh"
  `include "ltj_tb_ring_order.svh"
  `include "ltj_tb_reset_end.svh"

  // MAIN
  function automatic void parse_test_list(input string list, ref string names [$]);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == "+") begin
        if (i > from) names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  initial begin
    string test;
    string tests [$];
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test = "workload";
    void'($value$plusargs("test=%s", test));

    cycle = 0;
    set_watchdog(100000);
    ctrl_phase = 1'($urandom_range(1, 0));
    control_gate = 1'b0;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    tile_base = '0;
    tile_count = '0;
    tile_first = 0;
    start_held = 1'b0;
    end_beat_cycle = -1;
    error_enable = 2'b00;
    error_tile = '0;
    error_beat = '0;
    error_resp = '0;
    delay_tile = -1;
    delay_cycles = 0;
    sink_stall = 1'b0;
    latency_min = 40;
    latency_max = 40;
    arready_percent = 100;
    gap_percent = 0;
    interleave = 1'b0;
    sink_mode = 0;
    sink_percent = 100;
    master_ready_percent = 100;
    master_idle_percent = 0;
    master_skew = 1'b0;

    // power-up reset at the minimum length
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    check_identity();
    $display("test %s, seed %0d, %0d contexts per engine", test, seed, contexts);

    // A run may chain tests, as in +test=errors+abort
    parse_test_list(test, tests);
    foreach (tests[i]) begin
      $display("test %s from cycle %0d", tests[i], cycle);
      case (tests[i])
        "workload": test_workload();
        "single": test_single();
        "stall": test_stall();
        "ring": test_ring();
        "reset_core": test_reset_core();
        "reset_ctrl": test_reset_ctrl();
        "reset_both": test_reset_both();
        "errors": test_errors();
        "abort": test_abort();
        "fourlevel": test_fourlevel();
        "empty": test_empty();
        "small": test_small();
        "split": test_split();
        "reset_crossing": test_reset_crossing();
        "reset_random": test_reset_random();
        "ring_wait": test_ring_wait();
        "ring_order": test_ring_order();
        "reset_end": test_reset_end();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
    end

    wait_cycles(100);
    $display("BENCH PASS");
    $finish;
  end

endmodule
