// Join-engine partition: four cursor lanes, the context scheduler, the cursor stack and the port registers.
module ltj_engine #(
  parameter int CONTEXTS = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]    scan_out,

  input  logic          tw_valid,
  input  logic          tw_set,
  input  logic [7:0]    tw_addr,
  input  logic [255:0]  tw_data,
  input  logic          tw_last,
  input  logic          tw_error,

  output logic          tr_valid,
  input  logic          tr_ready,
  output logic [23:0]   tr_tile,
  output logic          tr_set,

  input  logic          wu_valid,
  output logic          wu_ready,
  input  logic [63:0]   wu_data,

  input  logic          ring_in_valid,
  output logic          ring_in_ready,
  input  logic [63:0]   ring_in_data,

  output logic          ring_out_valid,
  input  logic          ring_out_ready,
  output logic [63:0]   ring_out_data,

  output logic          res_valid,
  input  logic          res_ready,
  output logic [127:0]  res_data,
  output logic          res_last,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]    cfg_engine,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [27:0]   cfg_program,
  input  logic [8:0]    cfg_split,
  input  logic          cfg_run,
  input  logic          cfg_abort,

  output logic          st_idle,
  output logic [2:0]    st_probes,
  output logic          st_drop
);

  // Scan chains are stitched by the flow.
  assign scan_out = 4'd0;

  // INPUT REGISTERS
  logic         rst_n_q;
  logic         tw_valid_q;
  logic         tw_set_q;
  logic [7:0]   tw_addr_q;
  logic [255:0] tw_data_q;
  logic         tw_last_q;
  logic         tw_error_q;
  logic         tr_ready_q;
  logic         wu_valid_q;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]  wu_data_q;      // reserved bits unused
  logic         ring_in_valid_q;
  logic [63:0]  ring_in_data_q;
  // verilator lint_on UNUSEDSIGNAL
  logic         ring_out_ready_q;
  logic         res_ready_q;
  logic [27:0]  cfg_program_q;
  logic [8:0]   cfg_split_q;
  logic         cfg_run_q;
  logic         cfg_abort_q;
  logic         rst;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = !rst_n_q;

  // The assertions hold from the first reset on: the partition may power up
  // in any state, and its reset reaches it through the top some cycles
  // later. reset_seen drives no logic, so synthesis removes it.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (rst) reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      tw_valid_q <= 1'b0;
      tr_ready_q <= 1'b0;
      wu_valid_q <= 1'b0;
      ring_in_valid_q <= 1'b0;
      ring_out_ready_q <= 1'b0;
      res_ready_q <= 1'b0;
      cfg_run_q <= 1'b0;
      cfg_abort_q <= 1'b0;
    end else begin
      tw_valid_q <= tw_valid;
      tr_ready_q <= tr_ready;
      wu_valid_q <= wu_valid;
      ring_in_valid_q <= ring_in_valid;
      ring_out_ready_q <= ring_out_ready;
      res_ready_q <= res_ready;
      cfg_run_q <= cfg_run;
      cfg_abort_q <= cfg_abort;
    end
    tw_set_q <= tw_set;
    tw_addr_q <= tw_addr;
    tw_data_q <= tw_data;
    tw_last_q <= tw_last;
    tw_error_q <= tw_error;
    wu_data_q <= wu_data;
    ring_in_data_q <= ring_in_data;
    cfg_program_q <= cfg_program;
    cfg_split_q <= cfg_split;
  end

  logic flush;

  assign flush = cfg_abort_q;

  // UNITS
  logic                     tw_accept;
  logic                     tr_send;
  logic [23:0]              tr_send_tile;
  logic                     tr_send_set;
  logic [1:0]               set_known;
  logic [1:0]               set_resident;
  logic [1:0]               set_idle;
  logic [47:0]              set_tile;
  logic [1:0]               set_busy;
  logic [1:0]               set_queued;
  logic                     need_valid;
  logic [23:0]              need_tile;
  logic                     assign_valid;
  logic                     assign_set;
  logic                     run_valid;
  logic                     run_set;
  logic [7:0]               run_lo;
  logic [8:0]               run_end;
  logic                     drop_valid;
  logic                     drop_set;
  logic                     port_busy;

  logic                     ring_in_ready_next;
  logic                     ring_out_send;
  logic [63:0]              ring_out_send_data;
  logic                     offer_valid;
  logic                     offer_set;
  logic [7:0]               offer_lo;
  logic [7:0]               offer_hi1;
  logic                     offer_empty;
  logic                     take;
  logic                     queued;

  logic [CONTEXTS-1:0]      ctx_busy;
  logic [CONTEXTS-1:0]      ctx_set;
  logic                     any_free;

  logic                     cmd_valid;
  logic [3:0]               cmd_ctx;
  logic                     cmd_open;
  logic [3:0]               cmd_part;
  logic [3:0][1:0]          cmd_source;
  logic                     cmd_set;
  logic [7:0]               cmd_unit_lo;
  logic [7:0]               cmd_unit_hi1;
  logic                     cmd_unit_single;
  logic [3:0]               cmd_start;

  logic                     push_valid;
  logic [3:0]               push_ctx;
  logic [CONTEXTS-1:0]      push_select;
  logic [1:0]               push_level;
  logic [255:0]             push_data;
  logic                     pop_valid;
  logic [3:0]               pop_ctx;
  logic [1:0]               pop_level;
  logic                     pop_accept;
  logic                     restore_valid;
  logic [3:0]               restore_ctx;
  logic [255:0]             restore_data;

  logic                     emit_valid;
  logic [127:0]             emit_tuple;
  logic                     emit_room;
  logic                     send;
  logic [127:0]             send_data;
  logic                     send_last;
  logic                     result_held;

  logic [3:0]               issue_valid;
  logic [3:0][CONTEXTS-1:0] issue_ctx;
  logic [3:0]               probe;
  logic [3:0][31:0]         fetch_target;
  logic [3:0]               fetch_strict;
  logic [3:0]               fetch_match_equal;
  logic [3:0]               fetch_match_greater;
  logic [3:0][1:0]          fetch_next_lane;
  logic [3:0][1:0]          fetch_post_kind;
  logic [3:0]               fetch_fold;
  logic [3:0]               fetch_post_match;
  logic [3:0]               event_valid;
  logic [3:0][CONTEXTS-1:0] event_ctx;
  logic [3:0]               event_open;
  logic [3:0]               event_found;
  logic [3:0]               event_exhausted;
  logic [3:0]               event_match;
  logic [3:0]               event_equal;
  logic [3:0][31:0]         event_key;
  logic [3:0][CONTEXTS-1:0] child_empty;
  logic [3:0][1:0]          root_empty;
  logic [3:0]               next_valid;
  logic [3:0][3:0]          next_lane;
  logic [3:0][CONTEXTS-1:0] next_ctx;
  logic [3:0][1:0]          next_kind;

  ltj_tile_port u_tile_port (
    .clk          (clk),
    .rst          (rst),
    .flush        (flush),
    .run          (cfg_run_q),
    .leader_mask  (cfg_program_q[6:4]),
    .tw_valid     (tw_valid_q),
    .tw_set       (tw_set_q),
    .tw_addr      (tw_addr_q),
    .tw_data      (tw_data_q),
    .tw_last      (tw_last_q),
    .tw_error     (tw_error_q),
    .tw_accept    (tw_accept),
    .tr_ready     (tr_ready_q),
    .tr_send      (tr_send),
    .tr_tile      (tr_send_tile),
    .tr_set       (tr_send_set),
    .wu_valid     (wu_valid_q),
    .wu_kind      (wu_data_q[63:62]),
    .wu_tile      (wu_data_q[23:0]),
    .set_busy     (set_busy),
    .set_queued   (set_queued),
    .set_known    (set_known),
    .set_resident (set_resident),
    .set_idle     (set_idle),
    .set_tile     (set_tile),
    .need_valid   (need_valid),
    .need_tile    (need_tile),
    .assign_valid (assign_valid),
    .assign_set   (assign_set),
    .run_valid    (run_valid),
    .run_set      (run_set),
    .run_lo       (run_lo),
    .run_end      (run_end),
    .drop_valid   (drop_valid),
    .drop_set     (drop_set),
    .busy         (port_busy)
  );

  ltj_workq u_workq (
    .clk            (clk),
    .rst            (rst),
    .flush          (flush),
    .scan_en        (scan_en),
    .run            (cfg_run_q),
    .split          (cfg_split_q),
    .ring_in_valid  (ring_in_valid_q),
    .ring_in_kind   (ring_in_data_q[63:62]),
    .ring_in_unit   (ring_in_data_q[40:0]),
    .ring_in_ready  (ring_in_ready_next),
    .ring_out_ready (ring_out_ready_q),
    .ring_out_send  (ring_out_send),
    .ring_out_data  (ring_out_send_data),
    .any_free       (any_free),
    .set_known      (set_known),
    .set_tile       (set_tile),
    .set_resident   (set_resident),
    .set_idle       (set_idle),
    .assign_valid   (assign_valid),
    .assign_set     (assign_set),
    .run_valid      (run_valid),
    .run_set        (run_set),
    .run_lo         (run_lo),
    .run_end        (run_end),
    .drop_valid     (drop_valid),
    .drop_set       (drop_set),
    .need_valid     (need_valid),
    .need_tile      (need_tile),
    .set_queued     (set_queued),
    .offer_valid    (offer_valid),
    .offer_set      (offer_set),
    .offer_lo       (offer_lo),
    .offer_hi1      (offer_hi1),
    .offer_empty    (offer_empty),
    .take           (take),
    .queued         (queued)
  );

  always_comb begin
    set_busy = 2'b00;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (ctx_busy[c]) begin
        set_busy[ctx_set[c]] = 1'b1;
      end
    end
  end

  ltj_sched #(
    .CONTEXTS (CONTEXTS)
  ) u_sched (
    .clk                 (clk),
    .rst                 (rst),
    .flush               (flush),
    .scan_en             (scan_en),
    .query               (cfg_program_q),
    .offer_valid         (offer_valid),
    .offer_set           (offer_set),
    .offer_lo            (offer_lo),
    .offer_hi1           (offer_hi1),
    .offer_empty         (offer_empty),
    .take                (take),
    .issue_valid         (issue_valid),
    .issue_ctx           (issue_ctx),
    .fetch_target        (fetch_target),
    .fetch_strict        (fetch_strict),
    .fetch_match_equal   (fetch_match_equal),
    .fetch_match_greater (fetch_match_greater),
    .fetch_next_lane     (fetch_next_lane),
    .fetch_post_kind     (fetch_post_kind),
    .fetch_fold          (fetch_fold),
    .fetch_post_match    (fetch_post_match),
    .event_valid         (event_valid),
    .event_ctx           (event_ctx),
    .event_open          (event_open),
    .event_found         (event_found),
    .event_exhausted     (event_exhausted),
    .event_match         (event_match),
    .event_equal         (event_equal),
    .event_key           (event_key),
    .child_empty         (child_empty),
    .root_empty          (root_empty),
    .cmd_valid           (cmd_valid),
    .cmd_ctx             (cmd_ctx),
    .cmd_open            (cmd_open),
    .cmd_part            (cmd_part),
    .cmd_source          (cmd_source),
    .cmd_set             (cmd_set),
    .cmd_unit_lo         (cmd_unit_lo),
    .cmd_unit_hi1        (cmd_unit_hi1),
    .cmd_unit_single     (cmd_unit_single),
    .cmd_start           (cmd_start),
    .push_valid          (push_valid),
    .push_ctx            (push_ctx),
    .push_select         (push_select),
    .push_level          (push_level),
    .pop_valid           (pop_valid),
    .pop_ctx             (pop_ctx),
    .pop_level           (pop_level),
    .pop_accept          (pop_accept),
    .emit_valid          (emit_valid),
    .emit_tuple          (emit_tuple),
    .emit_room           (emit_room),
    .ctx_busy            (ctx_busy),
    .ctx_set             (ctx_set),
    .any_free            (any_free)
  );

  ltj_stack u_stack (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .push_valid    (push_valid),
    .push_ctx      (push_ctx),
    .push_level    (push_level),
    .push_data     (push_data),
    .pop_valid     (pop_valid),
    .pop_ctx       (pop_ctx),
    .pop_level     (pop_level),
    .pop_accept    (pop_accept),
    .restore_valid (restore_valid),
    .restore_ctx   (restore_ctx),
    .restore_data  (restore_data)
  );

  for (genvar l = 0; l < 4; l++) begin : g_lane
    ltj_lane #(
      .CONTEXTS (CONTEXTS),
      .LANE     (l)
    ) u_lane (
      .clk                 (clk),
      .rst                 (rst),
      .flush               (flush),
      .scan_en             (scan_en),
      .tw_write            (tw_accept),
      .tw_set              (tw_set_q),
      .tw_addr             (tw_addr_q),
      .tw_data             (tw_data_q[64*l +: 64]),
      .root_empty          (root_empty[l]),
      .ctx_set             (ctx_set),
      .cmd_valid           (cmd_valid),
      .cmd_ctx             (cmd_ctx),
      .cmd_open            (cmd_open),
      .cmd_part            (cmd_part[l]),
      .cmd_source          (cmd_source[l]),
      .cmd_set             (cmd_set),
      .cmd_unit_lo         (cmd_unit_lo),
      .cmd_unit_hi1        (cmd_unit_hi1),
      .cmd_unit_single     (cmd_unit_single),
      .cmd_start           (cmd_start[l]),
      .restore_valid       (restore_valid),
      .restore_ctx         (restore_ctx),
      .restore_data        (restore_data[64*l +: 64]),
      .read_ctx            (push_select),
      .read_data           (push_data[64*l +: 64]),
      .handoff_valid       (next_valid),
      .handoff_lane        (next_lane),
      .handoff_ctx         (next_ctx),
      .handoff_kind        (next_kind),
      .next_valid          (next_valid[l]),
      .next_lane           (next_lane[l]),
      .next_ctx            (next_ctx[l]),
      .next_kind           (next_kind[l]),
      .issue_valid         (issue_valid[l]),
      .issue_ctx           (issue_ctx[l]),
      .probe               (probe[l]),
      .fetch_target        (fetch_target[l]),
      .fetch_strict        (fetch_strict[l]),
      .fetch_match_equal   (fetch_match_equal[l]),
      .fetch_match_greater (fetch_match_greater[l]),
      .fetch_next_lane     (fetch_next_lane[l]),
      .fetch_post_kind     (fetch_post_kind[l]),
      .fetch_fold          (fetch_fold[l]),
      .fetch_post_match    (fetch_post_match[l]),
      .event_valid         (event_valid[l]),
      .event_ctx           (event_ctx[l]),
      .event_open          (event_open[l]),
      .event_found         (event_found[l]),
      .event_exhausted     (event_exhausted[l]),
      .event_match         (event_match[l]),
      .event_equal         (event_equal[l]),
      .event_key           (event_key[l]),
      .child_empty         (child_empty[l])
    );
  end

  ltj_result u_result (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .scan_en    (scan_en),
    .run        (cfg_run_q),
    .emit_valid (emit_valid),
    .emit_tuple (emit_tuple),
    .emit_room  (emit_room),
    .res_ready  (res_ready_q),
    .send       (send),
    .send_data  (send_data),
    .send_last  (send_last),
    .held       (result_held)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      tr_valid <= 1'b0;
      wu_ready <= 1'b0;
      ring_in_ready <= 1'b0;
      ring_out_valid <= 1'b0;
      res_valid <= 1'b0;
      st_idle <= 1'b0;
      st_probes <= 3'd0;
      st_drop <= 1'b0;
    end else begin
      tr_valid <= tr_send;
      wu_ready <= 1'b1;
      ring_in_ready <= ring_in_ready_next;
      ring_out_valid <= ring_out_send;
      res_valid <= send;
      st_idle <= (ctx_busy == '0) && !queued && !port_busy && !result_held;
      st_probes <= {2'b00, probe[0]} + {2'b00, probe[1]} + {2'b00, probe[2]} + {2'b00, probe[3]};
      st_drop <= drop_valid;
    end
    tr_tile <= tr_send_tile;
    tr_set <= tr_send_set;
    ring_out_data <= ring_out_send_data;
    res_data <= send_data;
    res_last <= send_last;
  end

  // PROBE LOOP CHECKS
  function automatic logic issued(input logic [3:0] valid, input logic [3:0][CONTEXTS-1:0] ctx, input logic [3:0] c);
    logic any;
    any = 1'b0;
    for (int l = 0; l < 4; l++) begin
      logic [CONTEXTS-1:0] row;
      row = ctx[l];
      any = any | (valid[l] & row[c]);
    end
    return any;
  endfunction

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context_check
    // At most one operation of a context in flight
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
      !issued(issue_valid, issue_ctx, 4'(c))
      || (!$past(issued(issue_valid, issue_ctx, 4'(c)), 1) && !$past(issued(issue_valid, issue_ctx, 4'(c)), 2)
          && !$past(issued(issue_valid, issue_ctx, 4'(c)), 3)));

    assert property (@(posedge clk) disable iff (rst || !reset_seen)
      $onehot0({issue_valid[0] & issue_ctx[0][c], issue_valid[1] & issue_ctx[1][c],
                issue_valid[2] & issue_ctx[2][c], issue_valid[3] & issue_ctx[3][c]}));

    for (genvar l = 0; l < 4; l++) begin : g_from
      for (genvar m = 0; m < 4; m++) begin : g_to
        // A stage-3 request that its lane grants issues four cycles after the previous operation.
        assert property (@(posedge clk) disable iff (rst || !reset_seen || flush)
          !($past(next_valid[l] && next_lane[l][m] && next_ctx[l][c]) && issue_valid[m] && issue_ctx[m][c])
          || $past(issue_valid[l] && issue_ctx[l][c], 4));
      end
    end
  end

endmodule
