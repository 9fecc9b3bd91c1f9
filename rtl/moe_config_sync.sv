module moe_config_sync (
  input  logic         pclk,
  input  logic         preset,
  input  logic [7:0]   pub_assignments,
  input  logic [8:0]   pub_slices,
  input  logic [127:0] pub_scale,
  input  logic [7:0]   pub_gen,
  input  logic         pub_pending,
  output logic         pub_taken,
  output logic [7:0]   status_core_gen,
  output logic         status_core_valid,
  output logic [7:0]   status_batches_done,

  input  logic         clk,
  input  logic         reset,
  input  logic [7:0]   batches_done,
  output logic         cfg_valid,
  output logic [7:0]   cfg_assignments,
  output logic [8:0]   cfg_slices,
  output logic [127:0] cfg_scale
);

  localparam int SNAP_WIDTH   = 8 + 9 + 128 + 8 + 1;
  localparam int STATUS_WIDTH = 8 + 1 + 8;

  logic                    req;
  logic                    req_sync;
  logic                    ack;
  logic                    ack_sync;
  logic [SNAP_WIDTH-1:0]   snapshot;
  logic [STATUS_WIDTH-1:0] status_hold;
  logic [7:0]              snap_assignments;
  logic [8:0]              snap_slices;
  logic [127:0]            snap_scale;
  logic [7:0]              snap_gen;
  logic                    snap_pending;
  logic [7:0]              cfg_gen;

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
  assign pub_taken = req_sync & ~ack;

  always_ff @(posedge pclk) begin
    if (preset) begin
      ack <= 1'b0;
    end else if (pub_taken) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // the snapshot and status are held from one handshake to the next and are read
  // across the crossing only while the other side's request or acknowledge is high
  always_ff @(posedge pclk) begin
    if (pub_taken) begin
      snapshot <= {pub_pending, pub_gen, pub_scale, pub_slices, pub_assignments};
    end
  end

  always_ff @(posedge pclk) begin
    if (preset) begin
      status_core_gen     <= 8'd0;
      status_core_valid   <= 1'b0;
      status_batches_done <= 8'd0;
    end else if (pub_taken) begin
      {status_core_valid, status_core_gen, status_batches_done} <= status_hold;
    end
  end

  // clk side
  assign {snap_pending, snap_gen, snap_scale, snap_slices, snap_assignments} = snapshot;

  always_ff @(posedge clk) begin
    if (reset) begin
      req       <= 1'b0;
      cfg_valid <= 1'b0;
    end else if (!req && !ack_sync) begin
      req <= 1'b1;
    end else if (req && ack_sync) begin
      req       <= 1'b0;
      cfg_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!req && !ack_sync) begin
      status_hold <= {cfg_valid, cfg_gen, batches_done};
    end
  end

  // after a core reset the first answer is always taken, later ones only when newly committed
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_assignments <= 8'd0;
      cfg_slices      <= 9'd0;
      cfg_scale       <= 128'd0;
      cfg_gen         <= 8'd0;
    end else if (req && ack_sync && (!cfg_valid || snap_pending)) begin
      cfg_assignments <= snap_assignments;
      cfg_slices      <= snap_slices;
      cfg_scale       <= snap_scale;
      cfg_gen         <= snap_gen;
    end
  end

endmodule
