// Cursor lane: two trie banks, the cursors of every context and the four-stage probe loop.
module ltj_lane #(
  parameter int CONTEXTS = 8,
  parameter int LANE = 0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          flush,
  input  logic                          scan_en,

  // TILE WRITE
  input  logic                          tw_write,
  input  logic                          tw_set,
  input  logic [7:0]                    tw_addr,
  input  logic [63:0]                   tw_data,
  output logic [1:0]                    root_empty,

  input  logic [CONTEXTS-1:0]           ctx_set,

  // COMMANDS FROM THE SCHEDULER
  input  logic                          cmd_valid,
  input  logic [3:0]                    cmd_ctx,
  input  logic                          cmd_open,
  input  logic                          cmd_part,
  input  logic [1:0]                    cmd_source,
  input  logic                          cmd_set,
  input  logic [7:0]                    cmd_unit_lo,
  input  logic [7:0]                    cmd_unit_hi1,
  input  logic                          cmd_unit_single,
  input  logic                          cmd_start,

  // STACK
  input  logic                          restore_valid,
  input  logic [3:0]                    restore_ctx,
  input  logic [63:0]                   restore_data,
  input  logic [CONTEXTS-1:0]           read_ctx,
  output logic [63:0]                   read_data,

  // HAND-OFF REQUESTS OF ALL LANES
  input  logic [3:0]                    handoff_valid,
  input  logic [3:0][3:0]               handoff_lane,
  input  logic [3:0][CONTEXTS-1:0]      handoff_ctx,
  input  logic [3:0][1:0]               handoff_kind,
  output logic                          next_valid,
  output logic [3:0]                    next_lane,
  output logic [CONTEXTS-1:0]           next_ctx,
  output logic [1:0]                    next_kind,

  // STAGE 1 AND SCHEDULER FETCH
  output logic                          issue_valid,
  output logic [CONTEXTS-1:0]           issue_ctx,
  output logic                          probe,
  input  logic [31:0]                   fetch_target,
  input  logic                          fetch_strict,
  input  logic                          fetch_match_equal,
  input  logic                          fetch_match_greater,
  input  logic [1:0]                    fetch_next_lane,
  input  logic [1:0]                    fetch_post_kind,
  input  logic                          fetch_fold,
  input  logic                          fetch_post_match,

  // EVENTS TO THE SCHEDULER
  output logic                          event_valid,
  output logic [CONTEXTS-1:0]           event_ctx,
  output logic                          event_open,
  output logic                          event_found,
  output logic                          event_exhausted,
  output logic                          event_match,
  output logic                          event_equal,
  output logic [31:0]                   event_key,

  output logic [CONTEXTS-1:0]           child_empty
);

  // The assertions hold from the first reset on: the partition may power up
  // in any state, and its reset reaches it through the top some cycles
  // later. reset_seen drives no logic, so synthesis removes it.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (rst) reset_seen <= 1'b1;

  localparam logic [1:0] KIND_OPEN = 2'd0;
  localparam logic [1:0] KIND_EXAMINE = 2'd1;
  localparam logic [1:0] KIND_FIRST = 2'd2;
  localparam logic [1:0] KIND_CONT = 2'd3;

  localparam logic [1:0] SOURCE_ROOT = 2'd0;
  localparam logic [1:0] SOURCE_CHILD = 2'd2;

  // CURSOR REGISTERS
  logic [31:0] cursor_key [CONTEXTS];
  logic [7:0]  cursor_child_lo [CONTEXTS];
  logic [7:0]  cursor_child_hi1 [CONTEXTS];
  logic        cursor_child_empty [CONTEXTS];
  logic        cursor_met_equal [CONTEXTS];    // key met the target with equality
  logic [7:0]  cursor_pos [CONTEXTS];          // below during a seek
  logic [8:0]  cursor_span [CONTEXTS];         // step while galloping, above while halving
  logic        cursor_halving [CONTEXTS];
  logic [7:0]  cursor_probe_addr [CONTEXTS];   // pos + 1, lo while opening, or the parked probe
  logic        cursor_at_end [CONTEXTS];
  logic [7:0]  cursor_hi1 [CONTEXTS];
  logic [CONTEXTS-1:0] ready;
  logic [CONTEXTS-1:0] ending;                 // seek ended without a probe, event pending
  logic [CONTEXTS-1:0] ending_pick;
  logic                e_event;
  logic [1:0]  ready_kind [CONTEXTS];

  // PIPELINE REGISTERS
  logic                a_valid;
  logic [CONTEXTS-1:0] a_ctx;
  logic [1:0]          a_kind;
  logic [7:0]          a_addr;
  logic                a_set;

  logic                b_valid;
  logic [CONTEXTS-1:0] b_ctx;
  logic [1:0]          b_kind;
  logic [7:0]          b_addr;
  logic                b_set;
  logic [7:0]          b_below;
  logic [8:0]          b_span;
  logic                b_halving;
  logic [7:0]          b_hi1;
  logic                b_at_end;

  logic                d_valid;
  logic [CONTEXTS-1:0] d_ctx;
  logic [1:0]          d_kind;
  logic [7:0]          d_addr;
  logic [7:0]          d_below;
  logic [7:0]          d_hi1;
  logic                d_at_end;
  logic [31:0]         d_stored_key;
  logic                d_stored_equal;
  logic [63:0]         d_data;
  logic [31:0]         d_target;
  logic                d_strict;
  logic                d_match_equal;
  logic                d_match_greater;
  logic [1:0]          d_next_lane;
  logic [1:0]          d_post_kind;
  logic                d_fold;
  logic                d_post_match;
  logic                d_meet_continue;
  logic [7:0]          d_meet_pos;
  logic [7:0]          d_meet_probe;
  logic                d_miss_continue;
  logic                d_miss_found;
  logic                d_miss_exhausted;
  logic [7:0]          d_miss_pos;
  logic [7:0]          d_miss_probe;
  logic [8:0]          d_miss_span;
  logic                d_miss_halving;
  logic [7:0]          d_rest_probe;

  logic                e_valid;
  logic [CONTEXTS-1:0] e_ctx;
  logic                e_write_key;
  logic [31:0]         e_key;
  logic [7:0]          e_child_lo;
  logic [7:0]          e_child_hi1;
  logic                e_child_empty;
  logic                e_child_single;
  logic                e_met_equal;
  logic [7:0]          e_pos;
  logic [8:0]          e_span;
  logic                e_halving;
  logic [7:0]          e_probe_addr;
  logic [7:0]          e_hi1;
  logic                e_next_request;
  logic [3:0]          e_next_lane;
  logic [1:0]          e_next_kind;
  logic                e_open;
  logic                e_found;
  logic                e_exhausted;
  logic                e_match;
  logic                e_equal;

  // ROOT RANGES OF BOTH SETS
  logic [7:0] root_lo [2];
  logic [7:0] root_hi1 [2];
  logic [1:0] root_single;

  logic [15:0] tw_child_start;
  logic [15:0] tw_child_count;
  logic [16:0] tw_child_end;
  logic        tw_child_valid;

  assign tw_child_start = tw_data[47:32];
  assign tw_child_count = tw_data[63:48];
  assign tw_child_end = {1'b0, tw_child_start} + {1'b0, tw_child_count};
  assign tw_child_valid = (tw_child_count != 16'd0) && (tw_child_end <= 17'd256);

  always_ff @(posedge clk) begin
    if (tw_write && (tw_addr == 8'd0)) begin
      root_lo[tw_set] <= tw_child_valid ? tw_child_start[7:0] : 8'd1;
      root_hi1[tw_set] <= tw_child_valid ? (tw_child_end[7:0] - 8'd1) : 8'd0;
      root_empty[tw_set] <= !tw_child_valid;
      root_single[tw_set] <= tw_child_valid && (tw_child_count == 16'd1);
    end
  end

  // STAGE 4: REQUESTS AND ARBITER
  logic                own_request;
  logic [CONTEXTS-1:0] request;
  logic [CONTEXTS-1:0] grant;
  logic [CONTEXTS-1:0] priority_mask;
  logic [CONTEXTS-1:0] masked_request;
  logic [1:0]          request_kind [CONTEXTS];
  logic [7:0]          request_addr [CONTEXTS];
  logic [CONTEXTS-1:0] ends;            // a seek that starts at the end of its range

  assign own_request = e_valid && e_next_request && e_next_lane[LANE];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic own_hit;
      logic handoff_hit;
      logic handoff_first;
      logic [1:0] handoff_kind_hit;
      own_hit = own_request && e_ctx[c];
      handoff_hit = 1'b0;
      handoff_first = 1'b0;
      handoff_kind_hit = 2'd0;
      for (int l = 0; l < 4; l++) begin
        logic [3:0] target;
        logic [CONTEXTS-1:0] from;
        target = handoff_lane[l];
        from = handoff_ctx[l];
        if ((l != LANE) && handoff_valid[l] && target[LANE] && from[c]) begin
          handoff_hit = 1'b1;
          handoff_first = handoff_first | (handoff_kind[l] == KIND_FIRST);
          handoff_kind_hit = handoff_kind_hit | handoff_kind[l];
        end
      end
      if (own_hit) begin
        request_kind[c] = e_next_kind;
      end else if (handoff_hit) begin
        request_kind[c] = handoff_kind_hit;
      end else begin
        request_kind[c] = ready_kind[c];
      end
      // A context's own continuation never meets a hand-off or a parked request.
      ends[c] = cursor_at_end[c] && (handoff_first || (ready[c] && (ready_kind[c] == KIND_FIRST)));
      request[c] = (ready[c] || handoff_hit || own_hit) && !ends[c];
      request_addr[c] = own_hit ? e_probe_addr : cursor_probe_addr[c];
    end
  end

  // Round robin: the lowest request above the last grant, else the lowest.
  assign masked_request = request & priority_mask;

  always_comb begin
    if (masked_request != '0) begin
      grant = masked_request & (~masked_request + 1'b1);
    end else begin
      grant = request & (~request + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '0;
    end else if (grant != '0) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

  logic [1:0] grant_kind;
  logic [7:0] grant_addr;
  logic       grant_set;

  always_comb begin
    grant_kind = 2'd0;
    grant_addr = 8'd0;
    grant_set = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      grant_kind = grant_kind | (grant[c] ? request_kind[c] : 2'd0);
      grant_addr = grant_addr | (grant[c] ? request_addr[c] : 8'd0);
      grant_set = grant_set | (grant[c] & ctx_set[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= grant != '0;
    end
    a_ctx <= grant;
    a_kind <= grant_kind;
    a_addr <= grant_addr;
    a_set <= grant_set;
  end

  // Parked requests wait here until the arbiter takes them.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ready
    logic start_hit;
    assign start_hit = cmd_valid && cmd_start && (cmd_ctx == c[3:0]);

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        ready[c] <= 1'b0;
        ending[c] <= 1'b0;
      end else begin
        ready[c] <= start_hit || (request[c] && !grant[c]);
        ending[c] <= ends[c] || (ending[c] && !ending_pick[c]);
      end
      if (start_hit) begin
        ready_kind[c] <= cmd_open ? KIND_OPEN : KIND_FIRST;
      end else begin
        ready_kind[c] <= request_kind[c];
      end
    end
  end

  // STAGE 1: BANKS AND CURSOR FETCH
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [63:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b] = a_valid && (a_kind != KIND_EXAMINE) && (a_set == b[0]);
    assign bank_write[b] = tw_write && (tw_set == b[0]);

    ltj_trie_bank u_bank (
      .clk        (clk),
      .enable     (bank_read[b] || bank_write[b]),
      .write      (bank_write[b]),
      .address    (bank_write[b] ? tw_addr : a_addr),
      .write_data (tw_data),
      .read_data  (bank_data[b])
    );
  end

  assign issue_valid = a_valid;
  assign issue_ctx = a_ctx;
  assign probe = a_valid && (a_kind != KIND_EXAMINE);

  logic [7:0]  fetch_pos;
  logic [8:0]  fetch_span;
  logic        fetch_halving;
  logic [7:0]  fetch_hi1;
  logic        fetch_at_end;

  always_comb begin
    fetch_pos = 8'd0;
    fetch_span = 9'd0;
    fetch_halving = 1'b0;
    fetch_hi1 = 8'd0;
    fetch_at_end = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      fetch_pos = fetch_pos | (a_ctx[c] ? cursor_pos[c] : 8'd0);
      fetch_span = fetch_span | (a_ctx[c] ? cursor_span[c] : 9'd0);
      fetch_halving = fetch_halving | (a_ctx[c] & cursor_halving[c]);
      fetch_hi1 = fetch_hi1 | (a_ctx[c] ? cursor_hi1[c] : 8'd0);
      fetch_at_end = fetch_at_end | (a_ctx[c] & cursor_at_end[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
    b_ctx <= a_ctx;
    b_kind <= a_kind;
    b_addr <= a_addr;
    b_set <= a_set;
    b_below <= fetch_pos;
    b_span <= (a_kind == KIND_FIRST) ? 9'd1 : fetch_span;
    b_halving <= (a_kind == KIND_FIRST) ? 1'b0 : fetch_halving;
    b_hi1 <= fetch_hi1;
    b_at_end <= fetch_at_end;
  end

  // STAGE 2: READ DATA, TARGET AND SEEK CANDIDATES
  logic [31:0] stored_key;
  logic        stored_equal;

  always_comb begin
    stored_key = 32'd0;
    stored_equal = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      stored_key = stored_key | (b_ctx[c] ? cursor_key[c] : 32'd0);
      stored_equal = stored_equal | (b_ctx[c] & cursor_met_equal[c]);
    end
  end

  // Both outcomes of the probe are formed here, so stage 3 only compares and selects.
  logic [8:0] hi;
  logic [8:0] addr9;
  logic [8:0] below9;
  logic [7:0] mid_below;
  logic [7:0] mid_hi;
  logic [7:0] mid_above;
  logic [9:0] gallop_next;
  logic       meet_continue;
  logic       miss_continue;
  logic       miss_found;
  logic       miss_exhausted;
  logic [8:0] miss_span;
  logic       miss_halving;
  logic [7:0] miss_next;

  assign hi = {1'b0, b_hi1} + 9'd1;
  assign addr9 = {1'b0, b_addr};
  assign below9 = {1'b0, b_below};
  assign mid_below = 8'((below9 + addr9) >> 1);
  assign mid_hi = 8'((addr9 + hi) >> 1);
  assign mid_above = 8'((addr9 + b_span) >> 1);
  assign gallop_next = {2'b00, b_addr} + {b_span, 1'b0};
  assign meet_continue = (addr9 - below9) > 9'd1;

  always_comb begin
    miss_continue = 1'b1;
    miss_found = 1'b0;
    miss_exhausted = 1'b0;
    miss_span = b_span;
    miss_halving = 1'b1;
    miss_next = mid_above;
    if (!b_halving) begin
      if (gallop_next <= {2'b00, b_hi1}) begin
        miss_span = {b_span[7:0], 1'b0};
        miss_halving = 1'b0;
        miss_next = gallop_next[7:0];
      end else if (b_addr < b_hi1) begin
        miss_span = hi;
        miss_next = mid_hi;
      end else begin
        miss_continue = 1'b0;
        miss_exhausted = 1'b1;
      end
    end else if ((b_span - addr9) <= 9'd1) begin
      miss_continue = 1'b0;
      miss_exhausted = b_span == hi;
      miss_found = b_span != hi;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= b_valid;
    end
    d_ctx <= b_ctx;
    d_kind <= b_kind;
    d_addr <= b_addr;
    d_below <= b_below;
    d_hi1 <= b_hi1;
    d_at_end <= b_at_end;
    d_stored_key <= stored_key;
    d_stored_equal <= stored_equal;
    if (b_kind == KIND_EXAMINE) begin
      d_data <= {32'd0, stored_key};
    end else begin
      d_data <= b_set ? bank_data[1] : bank_data[0];
    end
    d_target <= fetch_target;
    d_strict <= fetch_strict;
    d_match_equal <= fetch_match_equal;
    d_match_greater <= fetch_match_greater;
    d_next_lane <= fetch_next_lane;
    d_post_kind <= fetch_post_kind;
    d_fold <= fetch_fold;
    d_post_match <= fetch_post_match;
    d_meet_continue <= meet_continue;
    d_meet_pos <= meet_continue ? b_below : b_addr;
    d_meet_probe <= meet_continue ? mid_below : b_addr + 8'd1;
    d_miss_continue <= miss_continue;
    d_miss_found <= miss_found;
    d_miss_exhausted <= miss_exhausted;
    d_miss_pos <= miss_continue ? b_addr : b_span[7:0];
    d_miss_probe <= miss_continue ? miss_next : b_span[7:0] + 8'd1;
    d_miss_span <= miss_span;
    d_miss_halving <= miss_halving;
    d_rest_probe <= b_below + 8'd1;
  end

  // STAGE 3: COMPARE AND SELECT
  logic [31:0] key;
  logic [15:0] child_start;
  logic [15:0] child_count;
  logic [16:0] child_end;
  logic        child_valid;
  logic        meets;
  logic        equal;

  assign key = d_data[31:0];
  assign child_start = d_data[47:32];
  assign child_count = d_data[63:48];
  assign child_end = {1'b0, child_start} + {1'b0, child_count};
  assign child_valid = (child_count != 16'd0) && (child_end <= 17'd256);
  assign meets = d_strict ? (key > d_target) : (key >= d_target);
  assign equal = key == d_target;

  // CONT and FIRST probes move the seek; EXAMINE and a folded OPEN check the key in place.
  logic       seek_op;
  logic       compare_op;
  logic       seek_continue;
  logic       found;
  logic       found_stored;
  logic       exhausted;
  logic       own_first;
  logic       found_equal;
  logic       match;

  assign seek_op = (d_kind == KIND_FIRST) || (d_kind == KIND_CONT);
  assign compare_op = (d_kind == KIND_EXAMINE) || ((d_kind == KIND_OPEN) && d_fold);
  assign seek_continue = seek_op && (meets ? d_meet_continue : d_miss_continue);
  assign found_stored = seek_op && !meets && d_miss_found;

  always_comb begin
    found = 1'b0;
    exhausted = 1'b0;
    own_first = 1'b0;
    if (seek_op) begin
      found = meets ? !d_meet_continue : d_miss_found;
      exhausted = !meets && d_miss_exhausted;
    end else if (compare_op) begin
      found = meets;
      exhausted = !meets && d_at_end;
      own_first = !meets && !d_at_end;
    end
  end

  assign found_equal = found_stored ? d_stored_equal : equal;
  assign match = found && (found_equal ? d_match_equal : d_match_greater);

  logic       next_request;
  logic [3:0] next_lane_new;
  logic [1:0] next_kind_new;

  always_comb begin
    next_request = 1'b0;
    next_lane_new = 4'b0001 << d_next_lane;
    next_kind_new = d_post_kind;
    if (seek_continue) begin
      next_request = 1'b1;
      next_lane_new = 4'b0001 << LANE;
      next_kind_new = KIND_CONT;
    end else if (own_first) begin
      next_request = 1'b1;
      next_lane_new = 4'b0001 << LANE;
      next_kind_new = KIND_FIRST;
    end else if (found) begin
      next_request = !match;
    end else if ((d_kind == KIND_OPEN) && !d_fold) begin
      next_request = !d_post_match;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
    e_ctx <= d_ctx;
    e_write_key <= (d_kind == KIND_OPEN) || (seek_op && meets);
    e_key <= found_stored ? d_stored_key : key;
    e_child_lo <= child_valid ? child_start[7:0] : 8'd1;
    e_child_hi1 <= child_valid ? (child_end[7:0] - 8'd1) : 8'd0;
    e_child_empty <= !child_valid;
    e_child_single <= child_valid && (child_count == 16'd1);
    e_met_equal <= equal;
    if (seek_op) begin
      e_pos <= meets ? d_meet_pos : d_miss_pos;
      e_probe_addr <= meets ? d_meet_probe : d_miss_probe;
    end else begin
      e_pos <= d_below;
      e_probe_addr <= d_rest_probe;
    end
    e_span <= meets ? {1'b0, d_addr} : d_miss_span;
    e_halving <= meets || d_miss_halving;
    e_hi1 <= d_hi1;
    e_next_request <= next_request;
    e_next_lane <= next_lane_new;
    e_next_kind <= next_kind_new;
    e_open <= d_kind == KIND_OPEN;
    e_found <= found;
    e_exhausted <= exhausted;
    e_match <= match || ((d_kind == KIND_OPEN) && d_post_match);
    e_equal <= found_equal;
  end

  // STAGE 4: EVENTS AND HAND-OFF
  assign next_valid = e_valid && e_next_request;
  assign next_lane = e_next_lane;
  assign next_ctx = e_ctx;
  assign next_kind = e_next_kind;

  // A seek that starts at the end of its range reports in a cycle free of stage-4 events.

  assign e_event = e_valid && (e_open || e_found || e_exhausted);
  assign ending_pick = e_event ? '0 : (ending & (~ending + 1'b1));

  assign event_valid = e_event || (ending != '0);
  assign event_ctx = e_event ? e_ctx : ending_pick;
  assign event_open = e_event && e_open;
  assign event_found = e_event && e_found;
  assign event_exhausted = !e_event || e_exhausted;
  assign event_match = e_event && e_match;
  assign event_equal = e_equal;
  assign event_key = e_key;

  // CURSOR WRITES
  logic [7:0] open_lo;
  logic [7:0] open_hi1;
  logic       open_single;
  logic [7:0] restore_pos;
  logic [7:0] restore_hi1;
  logic [7:0] restore_child_lo;
  logic [7:0] restore_child_hi1;
  logic       e_at_end;

  always_comb begin
    if (cmd_source == SOURCE_ROOT) begin
      open_lo = root_lo[cmd_set];
      open_hi1 = root_hi1[cmd_set];
      open_single = root_single[cmd_set];
    end else begin
      open_lo = cmd_unit_lo;
      open_hi1 = cmd_unit_hi1;
      open_single = cmd_unit_single;
    end
  end

  assign restore_pos = restore_data[39:32];
  assign restore_hi1 = restore_data[47:40];
  assign restore_child_lo = restore_data[55:48];
  assign restore_child_hi1 = restore_data[63:56];
  assign e_at_end = e_pos == e_hi1;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_cursor
    logic event_hit;
    logic restore_hit;
    logic open_hit;
    logic open_child;
    logic key_enable;
    logic state_enable;
    logic key_clk;
    logic state_clk;

    assign event_hit = e_valid && e_ctx[c];
    assign restore_hit = restore_valid && (restore_ctx == c[3:0]);
    assign open_hit = cmd_valid && cmd_open && cmd_part && (cmd_ctx == c[3:0]);
    assign open_child = cmd_source == SOURCE_CHILD;
    assign key_enable = (event_hit && e_write_key) || restore_hit;
    assign state_enable = event_hit || restore_hit || open_hit;

    ltj_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_enable),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    ltj_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_enable),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    logic [31:0] key_q;
    logic [7:0]  child_lo_q;
    logic [7:0]  child_hi1_q;
    logic        child_empty_q;
    logic        child_single_q;
    logic        met_equal_q;
    logic [7:0]  pos_q;
    logic [8:0]  span_q;
    logic        halving_q;
    logic [7:0]  probe_addr_q;
    logic        at_end_q;
    logic [7:0]  hi1_q;

    always_ff @(posedge key_clk) begin
      if (restore_hit) begin
        key_q <= restore_data[31:0];
        child_lo_q <= restore_child_lo;
        child_hi1_q <= restore_child_hi1;
        child_empty_q <= restore_child_hi1 < restore_child_lo;
        child_single_q <= restore_child_hi1 == restore_child_lo;
      end else begin
        key_q <= e_key;
        child_lo_q <= e_child_lo;
        child_hi1_q <= e_child_hi1;
        child_empty_q <= e_child_empty;
        child_single_q <= e_child_single;
      end
      met_equal_q <= e_met_equal;
    end

    always_ff @(posedge state_clk) begin
      if (restore_hit) begin
        pos_q <= restore_pos;
        probe_addr_q <= restore_pos + 8'd1;
        at_end_q <= restore_pos == restore_hi1;
        hi1_q <= restore_hi1;
      end else if (open_hit) begin
        pos_q <= open_child ? child_lo_q : open_lo;
        probe_addr_q <= open_child ? child_lo_q : open_lo;
        at_end_q <= open_child ? child_single_q : open_single;
        hi1_q <= open_child ? child_hi1_q : open_hi1;
      end else begin
        pos_q <= e_pos;
        probe_addr_q <= e_probe_addr;
        at_end_q <= e_at_end;
        hi1_q <= e_hi1;
      end
      span_q <= e_span;
      halving_q <= e_halving;
    end

    assign cursor_key[c] = key_q;
    assign cursor_child_lo[c] = child_lo_q;
    assign cursor_child_hi1[c] = child_hi1_q;
    assign cursor_child_empty[c] = child_empty_q;
    assign cursor_met_equal[c] = met_equal_q;
    assign cursor_pos[c] = pos_q;
    assign cursor_span[c] = span_q;
    assign cursor_halving[c] = halving_q;
    assign cursor_probe_addr[c] = probe_addr_q;
    assign cursor_at_end[c] = at_end_q;
    assign cursor_hi1[c] = hi1_q;

    assign child_empty[c] = cursor_child_empty[c];

    // One writer per context and cycle
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
      $onehot0({event_hit, restore_hit, open_hit}));
  end

  // PUSH READ PORT
  always_comb begin
    read_data = 64'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      read_data = read_data | (read_ctx[c] ? {cursor_child_hi1[c], cursor_child_lo[c], cursor_hi1[c], cursor_pos[c], cursor_key[c]} : 64'd0);
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(bank_read[0] && bank_write[0]) && !(bank_read[1] && bank_write[1]));

  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    $onehot0(grant));

  // The arbiter never idles while a context has a probe ready
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    (request == '0) || (grant != '0));

endmodule
