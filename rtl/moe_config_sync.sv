module moe_config_sync (
  input  logic         pclk,
  input  logic         preset,
  input  logic [7:0]   pub_assignments,
  input  logic [8:0]   pub_slices,
  input  logic [127:0] pub_scale,
  input  logic [7:0]   pub_gen,
  input  logic         pub_pending,
  input  logic         pub_committed,
  output logic         pub_taken,
  output logic [7:0]   status_core_gen,
  output logic         status_core_valid,
  output logic [7:0]   status_batches_done,

  input  logic         clk,
  input  logic         reset,
  input  logic [7:0]   batches_done,
  input  logic         cfg_consume,
  output logic         cfg_valid,
  output logic         cfg_loaded,
  output logic [7:0]   cfg_assignments,
  output logic [8:0]   cfg_slices,
  output logic [127:0] cfg_scale
);

  localparam int SNAP_WIDTH   = 1 + 8 + 128 + 9 + 8;
  localparam int STATUS_WIDTH = 1 + 1 + 1 + 8 + 8;
  localparam int GUARD_CYCLES = 32;

  logic                    req;
  logic                    req_sync;
  logic                    ack;
  logic                    ack_sync;
  logic                    answer;
  logic                    capture;
  logic                    hand_over;
  logic                    confirmed;
  logic                    in_flight;
  logic                    report_took;
  logic                    report_loaded;
  logic                    report_valid;
  logic [7:0]              report_gen;
  logic [7:0]              report_done;
  logic [SNAP_WIDTH-1:0]   snapshot;
  logic [STATUS_WIDTH-1:0] status_hold;
  logic                    snap_take;
  logic [7:0]              snap_assignments;
  logic [8:0]              snap_slices;
  logic [127:0]            snap_scale;
  logic [7:0]              snap_gen;
  logic [7:0]              cfg_gen;
  logic                    accept;
  logic                    took;
  logic                    raise;
  logic [4:0]              guard;
  logic                    guard_done;

  moe_sync u_req_sync (
    .clk (pclk),
    .d   (req),
    .q   (req_sync)
  );

  moe_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // pclk side
  // The core's status is captured first and the hand-over is decided a cycle later from those flops, so that
  // the pending flag and the snapshot's take bit follow one resolved value. A hand-over frees the pending
  // setup only when the core's next report says that it took the snapshot. A core reset between the decision
  // and the take then leaves the setup pending, to be handed over again after the reset.
  assign capture   = req_sync & ~ack & ~answer;
  assign confirmed = report_took & in_flight;
  assign hand_over = ~report_valid & ((pub_pending & ~confirmed) | (~report_loaded & pub_committed));
  assign pub_taken = answer & confirmed;

  always_ff @(posedge pclk) begin
    if (preset) begin
      ack       <= 1'b0;
      answer    <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      answer <= capture;
      if (answer) begin
        ack       <= 1'b1;
        in_flight <= hand_over & pub_pending & ~confirmed;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (preset) begin
      report_took   <= 1'b0;
      report_loaded <= 1'b0;
      report_valid  <= 1'b0;
      report_gen    <= 8'd0;
      report_done   <= 8'd0;
    end else if (capture) begin
      {report_took, report_loaded, report_valid, report_gen, report_done} <= status_hold;
    end
  end

  // STATUS shows the report in the cycle in which a confirmed hand-over frees the pending setup
  always_ff @(posedge pclk) begin
    if (preset) begin
      status_core_valid   <= 1'b0;
      status_core_gen     <= 8'd0;
      status_batches_done <= 8'd0;
    end else if (answer) begin
      status_core_valid   <= report_valid;
      status_core_gen     <= report_gen;
      status_batches_done <= report_done;
    end
  end

  // the snapshot is held from one handshake to the next and is read across the crossing only while the
  // synchronized acknowledge is high
  always_ff @(posedge pclk) begin
    if (answer) begin
      snapshot <= {hand_over, pub_gen, pub_scale, pub_slices, pub_assignments};
    end
  end

  // clk side
  assign {snap_take, snap_gen, snap_scale, snap_slices, snap_assignments} = snapshot;
  assign accept = req & ack_sync & snap_take & ~cfg_valid;

  // A core reset drops req without an acknowledge, while the APB side may still capture the held status.
  // The status is therefore held through the reset, and req stays low for 32 more cycles, so that any late
  // capture and its acknowledge have passed before new status is loaded. This covers pclk periods up to
  // about 7 ns. Only the held take bit is cleared by the reset, as the take that it reports is undone: a
  // report captured after the reset has taken hold then confirms nothing, and the pending setup stays
  // pending. A capture on the edge at which the bit clears may take either value, and the report flop is
  // read one pclk cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      guard <= 5'd0;
    end else if (!guard_done) begin
      guard <= guard + 5'd1;
    end
  end

  assign guard_done = guard == 5'(GUARD_CYCLES - 1);
  assign raise      = ~reset & guard_done & ~req & ~ack_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      req <= 1'b0;
    end else if (raise) begin
      req <= 1'b1;
    end else if (req && ack_sync) begin
      req <= 1'b0;
    end
  end

  // took reports a snapshot taken since the last report
  always_ff @(posedge clk) begin
    if (reset) begin
      took <= 1'b0;
    end else if (accept) begin
      took <= 1'b1;
    end else if (raise) begin
      took <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (raise) begin
      status_hold <= {took, cfg_loaded, cfg_valid, cfg_gen, batches_done};
    end else if (reset) begin
      status_hold[STATUS_WIDTH-1] <= 1'b0;
    end
  end

  // one setup held for the next batch, taken by its first assignment
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid  <= 1'b0;
      cfg_loaded <= 1'b0;
    end else if (accept) begin
      cfg_valid  <= 1'b1;
      cfg_loaded <= 1'b1;
    end else if (cfg_consume) begin
      cfg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_assignments <= 8'd0;
      cfg_slices      <= 9'd0;
      cfg_scale       <= 128'd0;
      cfg_gen         <= 8'd0;
    end else if (accept) begin
      cfg_assignments <= snap_assignments;
      cfg_slices      <= snap_slices;
      cfg_scale       <= snap_scale;
      cfg_gen         <= snap_gen;
    end
  end

  // a hand-over only reaches a core that asked for it empty
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (req && ack_sync && snap_take) |-> !cfg_valid);

endmodule
