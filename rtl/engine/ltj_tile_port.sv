// Tile port: bank-set ownership, tile requests, the dispatcher's answers and tile loads.
module ltj_tile_port (
  input  logic          clk,
  input  logic          rst,
  input  logic          flush,
  input  logic          run,
  input  logic [2:0]    leader_mask,

  // TILE WRITE
  input  logic          tw_valid,
  input  logic          tw_set,
  input  logic [7:0]    tw_addr,
  input  logic [255:0]  tw_data,
  input  logic          tw_last,
  input  logic          tw_error,
  output logic          tw_accept,

  // TILE REQUEST
  input  logic          tr_ready,
  output logic          tr_send,
  output logic [23:0]   tr_tile,
  output logic          tr_set,

  // DISPATCHER ANSWER
  input  logic          wu_valid,
  input  logic [1:0]    wu_kind,
  input  logic [23:0]   wu_tile,

  // SET STATE
  input  logic [1:0]    set_busy,
  input  logic [1:0]    set_queued,
  output logic [1:0]    set_known,
  output logic [1:0]    set_resident,
  output logic [1:0]    set_idle,
  output logic [47:0]   set_tile,

  // WORK QUEUE
  input  logic          need_valid,
  input  logic [23:0]   need_tile,
  output logic          assign_valid,
  output logic          assign_set,
  output logic          run_valid,
  output logic          run_set,
  output logic [7:0]    run_lo,
  output logic [8:0]    run_end,
  output logic          drop_valid,
  output logic          drop_set,

  output logic          busy
);

  // The assertions hold from the first reset on: the partition may power up
  // in any state, and its reset reaches it through the top some cycles
  // later. reset_seen drives no logic, so synthesis removes it.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (rst) reset_seen <= 1'b1;

  localparam logic [1:0] SET_IDLE = 2'd0;
  localparam logic [1:0] SET_PENDING = 2'd1;
  localparam logic [1:0] SET_RESIDENT = 2'd2;

  logic [1:0]  set_state [2];
  logic [23:0] tile [2];
  logic [1:0]  next_tile;        // the set was asked for the next tile of the job
  logic        outstanding;
  logic        request_set;
  logic        no_tile_left;
  logic [7:0]  leader_lo;
  logic [8:0]  leader_end;

  for (genvar s = 0; s < 2; s++) begin : g_set_out
    assign set_resident[s] = set_state[s] == SET_RESIDENT;
    assign set_idle[s] = set_state[s] == SET_IDLE;
    assign set_tile[24*s +: 24] = tile[s];
  end

  assign busy = outstanding;

  // REQUEST
  logic        can_request;
  logic        request_named;
  logic        target_set;

  assign target_set = !set_idle[0];
  assign request_named = need_valid;
  assign can_request = run && !flush && !outstanding && tr_ready && (set_idle != 2'b00)
                       && (need_valid || !no_tile_left);
  assign tr_send = can_request;
  assign tr_tile = request_named ? need_tile : 24'hFFFFFF;
  assign tr_set = target_set;

  // ANSWER AND LOAD
  logic        answer;
  logic [1:0]  answer_kind;
  logic        last_word;
  logic [1:0]  leader;
  logic [31:0] leader_node;
  logic [15:0] leader_start;
  logic [15:0] leader_count;
  logic [16:0] leader_sum;

  assign answer_kind = wu_kind;
  assign answer = wu_valid && !flush && outstanding && next_tile[request_set]
                  && (set_state[request_set] == SET_PENDING)
                  && ((answer_kind == 2'd1) || (answer_kind == 2'd2));
  assign tw_accept = tw_valid && !flush && (set_state[tw_set] == SET_PENDING);
  assign last_word = tw_accept && tw_last;

  assign assign_valid = can_request && request_named;
  assign assign_set = target_set;

  always_comb begin
    if (leader_mask[0]) begin
      leader = 2'd0;
    end else if (leader_mask[1]) begin
      leader = 2'd1;
    end else if (leader_mask[2]) begin
      leader = 2'd2;
    end else begin
      leader = 2'd3;
    end
  end

  assign leader_node = tw_data[64*leader+32 +: 32];
  assign leader_start = leader_node[15:0];
  assign leader_count = leader_node[31:16];
  assign leader_sum = {1'b0, leader_start} + {1'b0, leader_count};

  always_ff @(posedge clk) begin
    if (tw_accept && (tw_addr == 8'd0)) begin
      if ((leader_count != 16'd0) && (leader_sum <= 17'd256)) begin
        leader_lo <= leader_start[7:0];
        leader_end <= leader_sum[8:0];
      end else begin
        leader_lo <= 8'd0;
        leader_end <= 9'd0;
      end
    end
  end

  assign run_valid = last_word && !tw_error && next_tile[tw_set];
  assign run_set = tw_set;
  assign run_lo = leader_lo;
  assign run_end = leader_end;
  assign drop_valid = last_word && tw_error;
  assign drop_set = tw_set;

  // SET STATES
  for (genvar s = 0; s < 2; s++) begin : g_set
    always_ff @(posedge clk) begin
      if (rst || flush) begin
        set_state[s] <= SET_IDLE;
        set_known[s] <= 1'b0;
      end else if (can_request && (target_set == s[0])) begin
        set_state[s] <= SET_PENDING;
        set_known[s] <= request_named;
      end else if (answer && (request_set == s[0]) && (answer_kind == 2'd2)) begin
        set_state[s] <= SET_IDLE;
        set_known[s] <= 1'b0;
      end else if (answer && (request_set == s[0])) begin
        set_known[s] <= 1'b1;
      end else if (last_word && (tw_set == s[0])) begin
        set_state[s] <= tw_error ? SET_IDLE : SET_RESIDENT;
        set_known[s] <= !tw_error;
      end else if (set_resident[s] && !set_busy[s] && !set_queued[s]) begin
        set_state[s] <= SET_IDLE;
        set_known[s] <= 1'b0;
      end
      if (can_request && (target_set == s[0])) begin
        tile[s] <= need_tile;
        next_tile[s] <= !request_named;
      end else if (answer && (request_set == s[0])) begin
        tile[s] <= wu_tile;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      outstanding <= 1'b0;
    end else if (can_request) begin
      outstanding <= 1'b1;
    end else if ((answer && (answer_kind == 2'd2)) || (last_word && (tw_set == request_set))) begin
      outstanding <= 1'b0;
    end
    if (can_request) begin
      request_set <= target_set;
    end
  end

  // The answer "no tile left" holds until the job ends.
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      no_tile_left <= 1'b0;
    end else if (answer && (answer_kind == 2'd2)) begin
      no_tile_left <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !tw_accept || outstanding);

endmodule
