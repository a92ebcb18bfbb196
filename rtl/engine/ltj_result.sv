// Result builder: a short tuple queue in front of the result port and the end-of-job beat.
module ltj_result (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         scan_en,
  input  logic         run,

  input  logic         emit_valid,
  input  logic [127:0] emit_tuple,
  output logic         emit_room,

  input  logic         res_ready,
  output logic         send,
  output logic [127:0] send_data,
  output logic         send_last,

  output logic         held
);

  // The assertions hold from the first reset on: the partition may power up
  // in any state, and its reset reaches it through the top some cycles
  // later. reset_seen drives no logic, so synthesis removes it.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (rst) reset_seen <= 1'b1;

  localparam int DEPTH = 2;

  logic [127:0] entry [DEPTH];
  logic         head;
  logic         tail;
  logic [1:0]   count;
  logic         run_before;
  logic         end_pending;
  logic         send_tuple;

  // Room counts the tuple that the scheduler has already granted.
  assign emit_room = (count + {1'b0, emit_valid}) <= 2'd1;
  assign send_tuple = res_ready && (count != 2'd0);
  assign send = send_tuple || (res_ready && end_pending);
  assign send_data = send_tuple ? entry[head] : 128'd0;
  assign send_last = !send_tuple;
  assign held = (count != 2'd0) || emit_valid || end_pending;

  // QUEUE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write;
    logic entry_clk;

    assign write = emit_valid && (tail == i[0]);

    ltj_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [127:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= emit_tuple;
    end

    assign entry[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head <= 1'b0;
      tail <= 1'b0;
      count <= 2'd0;
    end else begin
      if (emit_valid) begin
        tail <= !tail;
      end
      if (send_tuple) begin
        head <= !head;
      end
      count <= count + {1'b0, emit_valid} - {1'b0, send_tuple};
    end
  end

  // END BEAT
  // The end beat survives an abort, because the job's end follows it.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_before <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      run_before <= run;
      if (run_before && !run) begin
        end_pending <= 1'b1;
      end else if (res_ready && end_pending && (count == 2'd0)) begin
        end_pending <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(emit_valid && (count == 2'd2) && !send_tuple));

endmodule
