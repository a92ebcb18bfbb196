// AXI4-Lite slave and control registers on ctrl_clk.
module ltj_csr (
  input  logic         ctrl_clk,
  input  logic         ctrl_ready,

  // AXI4-Lite; address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // job setup to the core
  output logic         start_pending,
  output logic         abort_request,      // one ctrl_clk cycle
  output logic [26:0]  tile_base,          // address bits 39:13
  output logic [23:0]  tile_count,
  output logic [27:0]  query_program,
  output logic [8:0]   split,

  // core state and events
  input  logic         start_take,
  input  logic         busy,
  input  logic         event_done,
  input  logic         event_bad_tile,
  input  logic         event_aborted,
  input  logic         event_core_reset,
  input  logic         bad_tile_valid,
  input  logic [23:0]  bad_tile_index,
  input  logic [575:0] counters            // cycles, probes of engines 0 to 3, tuples of engines 0 to 3
);

  // Contexts per engine, as set by the default of ltj_engine
  localparam logic [7:0] CONTEXTS = 8'd8;

  // Block ID and RTL revision 1.2 in REVISION
  localparam logic [15:0] BLOCK_ID     = 16'h4C54;
  localparam logic [7:0]  RTL_REVISION = 8'h12;

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS  = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h004;
  localparam logic [9:0] ADDR_BASE_LO     = 10'h005;
  localparam logic [9:0] ADDR_BASE_HI     = 10'h006;
  localparam logic [9:0] ADDR_TILE_COUNT  = 10'h007;
  localparam logic [9:0] ADDR_PROGRAM     = 10'h008;
  localparam logic [9:0] ADDR_SPLIT       = 10'h009;
  localparam logic [9:0] ADDR_BAD_TILE    = 10'h00A;
  localparam logic [9:0] ADDR_REVISION    = 10'h00B;
  localparam logic [9:0] ADDR_CYCLES_LO   = 10'h00C;

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;
  logic        irq_q;
  logic        aw_held;
  logic        w_held;
  logic [9:0]  aw_word_q;
  logic [31:0] w_data_q;

  logic        status_done;
  logic        status_bad_tile;
  logic        status_aborted;
  logic        status_core_reset;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [31:0] counter_hold;

  // PORT OUTPUTS
  // The clk-domain ctrl_ready blocks every handshake and irq from the fall of ctrl_rst_n
  // until the registers below have seen four reset edges.
  assign s_axil_awready = awready_q & ctrl_ready;
  assign s_axil_wready  = wready_q & ctrl_ready;
  assign s_axil_bvalid  = bvalid_q & ctrl_ready;
  assign s_axil_arready = arready_q & ctrl_ready;
  assign s_axil_rvalid  = rvalid_q & ctrl_ready;
  assign irq            = irq_q & ctrl_ready;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_rresp   = 2'b00;

  // WRITE CHANNEL
  logic        aw_fire;
  logic        w_fire;
  logic        b_fire;
  logic        have_aw;
  logic        have_w;
  logic        write_now;
  logic [9:0]  write_word;
  logic [31:0] write_data;

  assign aw_fire    = s_axil_awvalid & s_axil_awready;
  assign w_fire     = s_axil_wvalid & s_axil_wready;
  assign b_fire     = s_axil_bvalid & s_axil_bready;
  assign have_aw    = aw_held | aw_fire;
  assign have_w     = w_held | w_fire;
  assign write_now  = have_aw & have_w;
  assign write_word = aw_held ? aw_word_q : s_axil_awaddr[11:2];
  assign write_data = w_held ? w_data_q : s_axil_wdata;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_ready) begin
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
      bvalid_q  <= 1'b0;
      awready_q <= 1'b1;
      wready_q  <= 1'b1;
    end else begin
      aw_held   <= have_aw & !write_now;
      w_held    <= have_w & !write_now;
      bvalid_q  <= write_now | (bvalid_q & !b_fire);
      awready_q <= (b_fire | !(have_aw | bvalid_q)) & !write_now;
      wready_q  <= (b_fire | !(have_w | bvalid_q)) & !write_now;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (aw_fire) begin
      aw_word_q <= s_axil_awaddr[11:2];
    end
    if (w_fire) begin
      w_data_q <= s_axil_wdata;
    end
  end

  // CONFIGURATION REGISTERS
  logic write_ctrl;
  logic write_irq_status;

  assign write_ctrl       = write_now && write_word == ADDR_CTRL;
  assign write_irq_status = write_now && write_word == ADDR_IRQ_STATUS;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_ready) begin
      irq_enable    <= 4'd0;
      tile_base     <= 27'd0;
      tile_count    <= 24'd0;
      query_program <= 28'd0;
      split         <= 9'd0;
    end else if (write_now) begin
      case (write_word)
        ADDR_IRQ_ENABLE: irq_enable            <= write_data[3:0];
        ADDR_BASE_LO:    tile_base[18:0]       <= write_data[31:13];
        ADDR_BASE_HI:    tile_base[26:19]      <= write_data[7:0];
        ADDR_TILE_COUNT: tile_count            <= write_data[23:0];
        ADDR_PROGRAM:    query_program         <= write_data[27:0];
        ADDR_SPLIT:      split                 <= write_data[8:0];
        default: ;
      endcase
    end
  end

  // JOB CONTROL AND STATUS
  // A new start written in the cycle in which the core takes the previous one stays pending.
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_ready) begin
      start_pending <= 1'b0;
      abort_request <= 1'b0;
    end else begin
      start_pending <= (write_ctrl & write_data[0]) | (start_pending & !start_take);
      abort_request <= write_ctrl & write_data[1];
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_ready) begin
      status_done       <= 1'b0;
      status_bad_tile   <= 1'b0;
      status_aborted    <= 1'b0;
      status_core_reset <= 1'b0;
    end else if (start_take) begin
      status_done       <= 1'b0;
      status_bad_tile   <= 1'b0;
      status_aborted    <= 1'b0;
      status_core_reset <= 1'b0;
    end else begin
      status_done       <= status_done | event_done;
      status_bad_tile   <= status_bad_tile | event_bad_tile;
      status_aborted    <= status_aborted | event_aborted;
      status_core_reset <= status_core_reset | event_core_reset;
    end
  end

  // An event arriving with a write-one-to-clear of its bit stays set.
  logic [3:0] irq_events;
  logic [3:0] irq_clear;

  assign irq_events = {event_core_reset, event_aborted, event_bad_tile, event_done};
  assign irq_clear  = write_irq_status ? write_data[3:0] : 4'd0;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_ready) begin
      irq_status <= 4'd0;
      irq_q      <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq_q      <= |(((irq_status & ~irq_clear) | irq_events) & irq_enable);
    end
  end

  // METAL REVISION
  logic [7:0] metal_revision;

  ltj_metal_revision u_metal_revision (
    .metal_revision (metal_revision)
  );

  // READ CHANNEL
  // busy reads 1 until the event that ended the job has reached the status bits,
  // so that software never sees a job that is neither running nor finished.
  logic busy_status;

  assign busy_status = busy | event_done | event_aborted | event_core_reset;

  logic        ar_fire;
  logic        r_fire;
  logic        read_pending;              // address taken, data in the next cycle
  logic [9:0]  read_word;
  logic [31:0] read_data;
  logic [3:0]  counter_index;
  logic        counter_low;
  logic        counter_high;
  logic [63:0] counter_value;

  assign ar_fire = s_axil_arvalid & s_axil_arready;
  assign r_fire  = s_axil_rvalid & s_axil_rready;

  // The read address is registered before the decode, so that the input delay of the port
  // and the counter mux never share one ctrl_clk period. Read data follows a cycle later.
  always_ff @(posedge ctrl_clk) begin
    if (ar_fire) begin
      read_word <= s_axil_araddr[11:2];
    end
  end

  // Counter words: 0x030 cycles, 0x040 + 16 e probes, 0x048 + 16 e tuples
  always_comb begin
    counter_index = 4'd0;
    counter_low   = 1'b0;
    counter_high  = 1'b0;
    if (read_word[9:1] == ADDR_CYCLES_LO[9:1]) begin
      counter_low  = !read_word[0];
      counter_high = read_word[0];
    end else if (read_word[9:4] == 6'd1) begin
      counter_index = {1'b0, read_word[1], read_word[3:2]} + 4'd1;
      counter_low   = !read_word[0];
      counter_high  = read_word[0];
    end
  end

  assign counter_value = counters[64 * counter_index +: 64];

  always_comb begin
    read_data = 32'd0;
    case (read_word)
      ADDR_ID:          read_data = {24'h4C544A, CONTEXTS};
      ADDR_STATUS:      read_data = {26'd0, start_pending, status_core_reset, status_aborted,
                                     status_bad_tile, status_done, busy_status};
      ADDR_IRQ_STATUS:  read_data = {28'd0, irq_status};
      ADDR_IRQ_ENABLE:  read_data = {28'd0, irq_enable};
      ADDR_BASE_LO:     read_data = {tile_base[18:0], 13'd0};
      ADDR_BASE_HI:     read_data = {24'd0, tile_base[26:19]};
      ADDR_TILE_COUNT:  read_data = {8'd0, tile_count};
      ADDR_PROGRAM:     read_data = {4'd0, query_program};
      ADDR_SPLIT:       read_data = {23'd0, split};
      ADDR_BAD_TILE:    read_data = {bad_tile_valid, 7'd0, bad_tile_index};
      ADDR_REVISION:    read_data = {BLOCK_ID, RTL_REVISION, metal_revision};
      default: begin
        if (counter_low) begin
          read_data = counter_value[31:0];
        end else if (counter_high) begin
          read_data = counter_hold;
        end
      end
    endcase
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_ready) begin
      arready_q    <= 1'b1;
      read_pending <= 1'b0;
      rvalid_q     <= 1'b0;
      s_axil_rdata <= 32'd0;
      counter_hold <= 32'd0;
    end else begin
      arready_q    <= r_fire | !(ar_fire | read_pending | rvalid_q);
      read_pending <= ar_fire;
      rvalid_q     <= read_pending | (rvalid_q & !r_fire);
      if (read_pending) begin
        s_axil_rdata <= read_data;
      end
      if (read_pending && counter_low) begin
        counter_hold <= counter_value[63:32];
      end
    end
  end

endmodule
