module moe_engine_xcheck_tb;
  import moe_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int TIMEOUT_CYCLES = 2000;

  logic                   clk = 1'b0;
  logic                   pclk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   presetn = 1'b0;
  logic                   asg_valid = 1'b0;
  logic                   asg_ready;
  logic [ASG_WIDTH-1:0]   asg_data = '0;
  logic                   act_valid = 1'b0;
  logic                   act_ready;
  logic [ACT_WIDTH-1:0]   act_data = '0;
  logic                   wgt_valid = 1'b0;
  logic                   wgt_ready;
  logic [WGT_WIDTH-1:0]   wgt_data = '0;
  logic                   res_valid;
  logic                   res_ready = 1'b1;
  logic [RES_WIDTH-1:0]   res_data;
  logic [11:0]            paddr = '0;
  logic                   psel = 1'b0;
  logic                   penable = 1'b0;
  logic                   pwrite = 1'b0;
  logic [31:0]            pwdata = '0;
  logic [31:0]            prdata;
  logic                   pready;
  logic                   pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  int core_unknown = 0;
  int apb_unknown = 0;
  int core_cycles = 0;
  int apb_cycles = 0;
  int result_beats = 0;

  always #0.4705 clk = ~clk;
  always #2.5 pclk = ~pclk;

  moe_engine u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .asg_valid (asg_valid),
    .asg_ready (asg_ready),
    .asg_data  (asg_data),
    .act_valid (act_valid),
    .act_ready (act_ready),
    .act_data  (act_data),
    .wgt_valid (wgt_valid),
    .wgt_ready (wgt_ready),
    .wgt_data  (wgt_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // control outputs, every cycle after each reset
  always @(negedge clk) begin
    if (core_checked) begin
      core_cycles++;
      if ($isunknown({asg_ready, act_ready, wgt_ready, res_valid})) begin
        if (core_unknown < 5)
          $display("%t: unknown core control: asg_ready %b act_ready %b wgt_ready %b res_valid %b", $time,
                   asg_ready, act_ready, wgt_ready, res_valid);
        core_unknown++;
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      apb_cycles++;
      if ($isunknown({pready, pslverr})) begin
        if (apb_unknown < 5) $display("%t: unknown APB control: pready %b pslverr %b", $time, pready, pslverr);
        apb_unknown++;
      end
    end
  end

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready) result_beats++;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge pclk);
    paddr = address;
    pwdata = data;
    pwrite = write;
    psel = 1'b1;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1) @(negedge pclk);
    read_data = prdata;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // streams: 0 assignments, 1 activations, 2 weights
  function automatic logic ready_of(input int stream);
    return stream == 0 ? asg_ready : stream == 1 ? act_ready : wgt_ready;
  endfunction

  task automatic send(input int stream);
    int waited = 0;
    @(negedge clk);
    {wgt_valid, act_valid, asg_valid} = 3'b001 << stream;
    while (ready_of(stream) !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    {wgt_valid, act_valid, asg_valid} = 3'b000;
    if (waited >= TIMEOUT_CYCLES) $display("%t: no handshake on stream %0d", $time, stream);
  endtask

  // resets of both domains, from an unknown state
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
        apb_checked = 1'b1;
      end
    join
  end

  // one batch of one assignment over one slice, then idle
  initial begin
    int waited;
    logic [31:0] status;
    wait (core_checked && apb_checked);
    apb_access(1'b1, 12'h004, 32'h0001_0001, status);
    apb_access(1'b1, 12'h000, 32'h0000_0001, status);

    // the core must hold the committed setup before the batch starts
    waited = 0;
    do begin
      apb_access(1'b0, 12'h020, '0, status);
      waited++;
    end while (status[15:8] !== 8'd1 && waited < 100);
    asg_data = {7'd0, 3'd0, 16'h3F80};
    send(0);
    act_data = {ROWS{8'h01}};
    send(1);
    for (int column = 0; column < COLS; column++) begin
      wgt_data = {ROWS{8'(column + 1)}};
      send(2);
    end
    waited = 0;
    while (result_beats < COLS / 4 && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    repeat (IDLE_CYCLES) @(posedge pclk);
    $display("core: %0d cycles checked, %0d unknown, %0d result beats", core_cycles, core_unknown, result_beats);
    $display("apb: %0d cycles checked, %0d unknown", apb_cycles, apb_unknown);
    if (core_unknown || apb_unknown || result_beats != COLS / 4) $error("XCHECK FAIL");
    else $display("XCHECK PASS");
    $finish;
  end

endmodule
