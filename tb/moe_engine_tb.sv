module moe_engine_tb;

  import moe_pkg::*;

  localparam int BEATS_PER_SLOT = COLS / 4;
  localparam int MAX_BATCHES    = 64;
  localparam int MAX_BEATS      = MAX_BATCHES * SLOTS * BEATS_PER_SLOT;

  localparam logic [11:0] ADDR_CTRL    = 12'h000;
  localparam logic [11:0] ADDR_BATCH   = 12'h004;
  localparam logic [11:0] ADDR_SCALE01 = 12'h008;
  localparam logic [11:0] ADDR_STATUS  = 12'h020;

  localparam logic [31:0] BATCH_RESET = 32'h0020_0080;
  localparam logic [31:0] SCALE_RESET = 32'h3F80_3F80;

  // reset timing at the ports
  localparam int READY_DROP_CYCLES  = 4;
  localparam int CORE_WAKE_CYCLES   = 6;
  localparam int PREADY_DROP_CYCLES = 3;
  localparam int PREADY_HOLD_CYCLES = 3;

  // single-cycle core resets, counted from the last activation beat of their batch
  localparam int PULSE_FIRST        = 30;
  localparam int PULSE_SWEEP        = 24;

  // setup protocol
  localparam int COMMIT_HOLD_CYCLES = 300;
  localparam int ACCEPT_LIMIT       = 200;
  localparam int PENDING_POLLS      = 20;
  localparam int STARTUP_POLLS      = 10;
  localparam int APB_RESET_HELD     = 2;
  localparam real PCLK_HALF_NS      = 2.5;

  // core resets that meet a commit
  localparam int PENDING_TRIES      = 80;
  localparam int PENDING_LEAD_PCLK  = 60;
  localparam int PENDING_LONGEST    = 16;
  localparam int COMMIT_TRIES       = 80;
  localparam int COMMIT_SHORTEST    = 8;
  localparam int COMMIT_LONGEST     = 20;
  localparam real COMMIT_LEAD_NS    = 10.0;
  localparam real COMMIT_EDGE_NS    = 3.0 * PCLK_HALF_NS;
  localparam real RESET_MARGIN_NS   = 1.0;
  localparam real PCLK_NS           = 2.0 * PCLK_HALF_NS;
  localparam int COMMIT_ATTEMPTS    = 25;
  localparam int SETTLE_PCLK        = 45;
  localparam int EXCHANGE_PCLK      = 20;

  // core resets that meet the report of a take
  localparam int TAKE_TRIES         = 96;
  localparam real TAKE_LEAD_NS      = 15.0;
  localparam real TAKE_SPAN_NS      = 100.0;
  localparam int TAKE_SHORTEST      = 24;
  localparam int TAKE_LONGEST       = 39;
  localparam int TAKE_ATTEMPTS      = 60;
  localparam int TAKE_SETTLE_PCLK   = 60;

  // the specification's throughput target
  localparam int BATCH_CYCLES_LIMIT = 4700;

  // watchdogs
  localparam int STALL_LIMIT = 20000;
  localparam int COPY_POLLS  = 100;
  localparam int APB_WAITS   = 50;

  logic                   clk       = 1'b0;
  logic                   rst_n     = 1'b0;
  logic                   pclk      = 1'b0;
  logic                   presetn   = 1'b0;
  logic                   asg_valid = 1'b0;
  logic                   asg_ready;
  logic [ASG_WIDTH-1:0]   asg_data  = '0;
  logic                   act_valid = 1'b0;
  logic                   act_ready;
  logic [ACT_WIDTH-1:0]   act_data  = '0;
  logic                   wgt_valid = 1'b0;
  logic                   wgt_ready;
  logic [WGT_WIDTH-1:0]   wgt_data  = '0;
  logic                   res_valid;
  logic                   res_ready = 1'b0;
  logic [RES_WIDTH-1:0]   res_data;
  logic [11:0]            paddr     = '0;
  logic                   psel      = 1'b0;
  logic                   penable   = 1'b0;
  logic                   pwrite    = 1'b0;
  logic [31:0]            pwdata    = '0;
  logic [31:0]            prdata;
  logic                   pready;
  logic                   pslverr;
  logic                   scan_en   = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in   = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  moe_engine dut (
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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Runs are made of segments, each one test mode on one case file, with both resets between segments.
  string       segment_tests   [$];
  string       segment_cases   [$];
  int          segment_total   = 0;
  int          segment_index   = 0;
  bit          restart_request = 1'b0;

  // test selection
  string       test_name       = "workload";
  string       case_name       = "";
  int unsigned seed            = 1;
  real         period_ns       = 0.941;
  int          asg_gap_pct     = 0;
  int          act_gap_pct     = 0;
  int          wgt_gap_pct     = 0;
  int          gap_max         = 4;
  int          res_stall_pct   = 0;
  int          mismatch_limit  = 10;
  bit          drain_hold      = 1'b0;
  int          act_slice_pause = 0;
  bit          act_holdback    = 1'b0;
  int          idle_gap        = 0;
  bit          core_reset_test = 1'b0;
  bit          apb_reset_test  = 1'b0;
  bit          register_test   = 1'b0;
  bit          early_setup     = 1'b0;
  bit          eager_sender    = 1'b0;
  bit          try_refused     = 1'b0;
  bit          core_pulse_test = 1'b0;
  bit          pending_sweep   = 1'b0;
  bit          commit_sweep    = 1'b0;
  bit          take_sweep      = 1'b0;
  bit          measure_batches = 1'b0;
  bit          measure_total   = 1'b0;

  // case file contents
  int                   batch_total = 0;
  int                   batch_size   [MAX_BATCHES];
  int                   batch_slices [MAX_BATCHES];
  int                   batch_mode   [MAX_BATCHES];
  logic [31:0]          batch_seed   [MAX_BATCHES];
  logic [15:0]          batch_scale  [MAX_BATCHES][EXPERTS];
  logic [ASG_WIDTH-1:0] batch_asg    [MAX_BATCHES][SLOTS];
  int                   batch_runs   [MAX_BATCHES];
  int                   batch_count  [MAX_BATCHES][EXPERTS];
  int                   beat_first   [MAX_BATCHES];
  int                   beat_count   [MAX_BATCHES];
  logic [RES_WIDTH-1:0] expected_beats [MAX_BEATS];
  int                   expected_total = 0;

  // progress shared between the processes
  int  cycle                = 0;
  int  pclk_count           = 0;
  int  cycle_limit          = 0;
  int  last_progress_cycle  = 0;
  int  first_asg_cycle      = -1;
  int  last_beat_cycle      [MAX_BATCHES];
  int  wgt_beats_taken      [MAX_BATCHES];
  int  asg_started          = 0;
  int  asg_finished         = 0;
  int  results_finished     = 0;
  int  result_batch         = 0;
  int  result_beat          = 0;
  int  result_errors        = 0;
  int  batches_since_reset  = 0;

  // core reset control
  int  core_epoch           = 0;
  int  resume_batch         = 0;
  bit  driver_hold          = 1'b0;
  bit  core_in_reset        = 1'b1;
  bit  core_reset_settled   = 1'b1;
  bit  core_reset_request   = 1'b0;
  bit  core_release_request = 1'b0;
  bit  core_reset_done      = 1'b0;
  bit  apb_reset_done       = 1'b0;
  int  core_reset_batch     = 0;
  int  resend_batch         = -1;
  int  core_reset_cycle     = 0;
  int  core_release_cycle   = -1;
  int  pulse_batch          = -1;
  int  pulse_beat_cycle     = -1;
  int  pulse_count          = 0;
  bit  pulse_active         = 1'b0;
  bit  short_reset          = 1'b0;
  int  reset_hold_cycles    = 8;
  int  ready_check_from     = 10;
  int  ready_check_pclk     = 0;
  bit  ready_check_open     = 1'b1;

  // register shadows
  logic [31:0] shadow_batch = BATCH_RESET;
  logic [31:0] shadow_scale [4];

  // Software's view of the setups. gen_latest is the generation of the last commit, and gen_before the one
  // before it, which the core may still hold while the last one is pending.
  int          commit_gen         = 0;
  int          gen_latest         = -1;
  int          gen_before         = -1;
  int          commits_made       = 0;
  int          staged_batch       = -1;
  int          refused_batch      = -1;
  int          refused_commits    = 0;
  int          core_setup_batch   = -1;
  real         transfer_edge      = 0.0;
  real         commit_time        [MAX_BATCHES];
  int          commit_cycle       [MAX_BATCHES];
  int          first_accept_cycle [MAX_BATCHES];
  bit          commit_hold        [MAX_BATCHES];

  // first assignments held back by a missing commit
  int          asg_offer_batch    = -1;
  bit          hold_open          = 1'b0;
  int          hold_batch_number  = -1;
  int          hold_count         = 0;
  int          accept_batch       = -1;
  int          accept_from        = -1;

  int unsigned asg_random = 0;
  int unsigned act_random = 0;
  int unsigned wgt_random = 0;
  int unsigned res_random = 0;

  // the failing process stops here, so that nothing it would print later follows BENCH FAIL
  task automatic fail(input string message);
    if (case_name == "") begin
      $display("%s", message);
    end else begin
      $display("%s on %s, cycle %0d: %s", test_name, case_name, cycle, message);
    end
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  function automatic logic [31:0] lowbias32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int unsigned draw(inout int unsigned state);
    state = lowbias32(state + 32'h9E3779B9);
    return state;
  endfunction

  function automatic int draw_gap(inout int unsigned state, input int percent);
    if (percent == 0) begin
      return 0;
    end
    if (draw(state) % 100 >= percent) begin
      return 0;
    end
    return 1 + int'(draw(state) % gap_max);
  endfunction

  // stream data by the convention of the case files
  function automatic logic [7:0] data_byte(input int kind, input int batch, input int slice, input int index,
                                           input int row);
    logic [31:0] key;
    logic [31:0] hash;
    key = (32'(kind) << 28) | (32'(batch & 255) << 20) | (32'(slice & 255) << 12) | (32'(index & 127) << 5)
        | 32'(row & 31);
    hash = lowbias32(batch_seed[batch] ^ key);
    case (batch_mode[batch])
      0: return hash[7:0];
      1: return 8'h80;
      2: return (kind == 0) ? 8'h7F : 8'h80;
      default: return {6'd0, hash[1:0]};
    endcase
  endfunction

  function automatic logic [ACT_WIDTH-1:0] activation_beat(input int batch, input int slice, input int run);
    logic [ACT_WIDTH-1:0] beat;
    for (int row = 0; row < ROWS; row++) begin
      beat[8*row +: 8] = data_byte(0, batch, slice, run, row);
    end
    return beat;
  endfunction

  function automatic logic [WGT_WIDTH-1:0] weight_beat(input int batch, input int slice, input int expert,
                                                       input int column);
    logic [WGT_WIDTH-1:0] beat;
    for (int row = 0; row < ROWS; row++) begin
      beat[8*row +: 8] = data_byte(1, batch, slice, expert * 16 + column, row);
    end
    return beat;
  endfunction

  function automatic int batch_groups(input int batch);
    int groups;
    groups = 0;
    for (int expert = 0; expert < EXPERTS; expert++) begin
      if (batch_count[batch][expert] != 0) begin
        groups++;
      end
    end
    return groups;
  endfunction

  function automatic bit known_test(input string name);
    case (name)
      "workload", "stalls", "shapes", "slices", "tokens128", "extremes", "reset_core", "reset_apb", "dr4", "idle",
      "handover", "apb", "setups", "setups_stalls", "reset_pending", "reset_commit", "reset_take": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic split_list(input string text, output string items[$]);
    int start;
    items.delete();
    start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        items.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
    end
  endtask

  // One mode takes every listed case, or the modes and cases pair up in order. Without +case each mode runs
  // on its own case.
  task automatic plan_segments();
    string text;
    if (!$value$plusargs("test=%s", text)) begin
      text = "workload";
    end
    split_list(text, segment_tests);
    if ($value$plusargs("case=%s", text)) begin
      split_list(text, segment_cases);
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("mismatches=%d", mismatch_limit));

    segment_total = segment_tests.size();
    if (segment_cases.size() != 0 && segment_tests.size() == 1) begin
      segment_total = segment_cases.size();
    end else if (segment_cases.size() != 0 && segment_cases.size() != segment_tests.size()) begin
      fail($sformatf("%0d tests and %0d cases do not pair up", segment_tests.size(), segment_cases.size()));
    end
    foreach (segment_tests[index]) begin
      if (!known_test(segment_tests[index])) begin
        fail($sformatf("unknown test %s", segment_tests[index]));
      end
    end
    foreach (segment_cases[index]) begin
      if (segment_cases[index] == "") begin
        fail("empty case name");
      end
    end
  endtask

  task automatic configure(input int segment);
    test_name       = segment_tests[(segment_tests.size() == 1) ? 0 : segment];
    case_name       = "";
    asg_gap_pct     = 0;
    act_gap_pct     = 0;
    wgt_gap_pct     = 0;
    res_stall_pct   = 0;
    drain_hold      = 1'b0;
    act_slice_pause = 0;
    act_holdback    = 1'b0;
    idle_gap        = 0;
    core_reset_test = 1'b0;
    apb_reset_test  = 1'b0;
    register_test   = 1'b0;
    early_setup     = 1'b0;
    eager_sender    = 1'b0;
    try_refused     = 1'b0;
    core_pulse_test = 1'b0;
    pending_sweep   = 1'b0;
    commit_sweep    = 1'b0;
    take_sweep      = 1'b0;
    measure_batches = 1'b0;
    measure_total   = 1'b0;

    case (test_name)
      "workload": begin
        case_name       = "workload";
        measure_batches = 1'b1;
      end
      "stalls": begin
        case_name     = "stalls";
        asg_gap_pct   = 30;
        act_gap_pct   = 30;
        wgt_gap_pct   = 30;
        res_stall_pct = 30;
        drain_hold    = 1'b1;
      end
      "shapes": begin
        case_name       = "shapes";
        act_slice_pause = 40;
        early_setup     = 1'b1;
      end
      "slices": begin
        case_name = "slices";
      end
      "tokens128": begin
        case_name     = "tokens128";
        measure_total = 1'b1;
      end
      "extremes": begin
        case_name     = "extremes";
        res_stall_pct = 20;
      end
      "reset_core": begin
        case_name       = "resets";
        core_reset_test = 1'b1;
      end
      "reset_apb": begin
        case_name      = "resets";
        apb_reset_test = 1'b1;
      end
      "dr4": begin
        case_name    = "dr4";
        act_holdback = 1'b1;
      end
      "idle": begin
        case_name = "idle";
        idle_gap  = 300;
      end
      "handover": begin
        case_name       = "handover";
        core_pulse_test = 1'b1;
      end
      "reset_pending": begin
        case_name     = "resets";
        pending_sweep = 1'b1;
      end
      "reset_commit": begin
        case_name    = "resets";
        commit_sweep = 1'b1;
      end
      "reset_take": begin
        case_name  = "resets";
        take_sweep = 1'b1;
      end
      "apb": begin
        case_name     = "dr4";
        register_test = 1'b1;
      end
      "setups": begin
        case_name    = "shapes";
        eager_sender = 1'b1;
        try_refused  = 1'b1;
      end
      "setups_stalls": begin
        case_name     = "stalls";
        asg_gap_pct   = 30;
        act_gap_pct   = 30;
        wgt_gap_pct   = 30;
        res_stall_pct = 30;
        drain_hold    = 1'b1;
        eager_sender  = 1'b1;
        try_refused   = 1'b1;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (segment_cases.size() != 0) begin
      case_name = segment_cases[segment];
    end

    asg_random = lowbias32(seed ^ 32'h0000_A561);
    act_random = lowbias32(seed ^ 32'h0000_AC70);
    wgt_random = lowbias32(seed ^ 32'h0000_9E70);
    res_random = lowbias32(seed ^ 32'h0000_3E50);
  endtask

  task automatic load_case();
    string       path;
    string       line;
    int          file;
    int          fields;
    int          batch;
    int          line_number;
    int          assignments;
    logic [31:0] kind;
    logic [31:0] value [12];

    path = {"tests/cases/", case_name, ".txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
    end

    batch = -1;
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      kind = '1;
      if ($sscanf(line, "%h", kind) != 1) begin
        continue;
      end
      case (kind)
        1: begin
          fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h", kind, value[0], value[1], value[2],
                           value[3], value[4], value[5], value[6], value[7], value[8], value[9], value[10],
                           value[11]);
          if (fields != 13) begin
            fail($sformatf("%s line %0d: batch header has %0d fields", path, line_number, fields));
          end
          if (batch >= 0 && beat_count[batch] != batch_size[batch] * BEATS_PER_SLOT) begin
            fail($sformatf("%s: batch %0d has %0d result beats", path, batch, beat_count[batch]));
          end
          batch++;
          if (batch >= MAX_BATCHES) begin
            fail($sformatf("%s: more than %0d batches", path, MAX_BATCHES));
          end
          batch_size[batch]   = int'(value[0]);
          batch_slices[batch] = int'(value[1]);
          batch_mode[batch]   = int'(value[2]);
          batch_seed[batch]   = value[3];
          for (int expert = 0; expert < EXPERTS; expert++) begin
            batch_scale[batch][expert] = value[4 + expert][15:0];
            batch_count[batch][expert] = 0;
          end
          if (batch_size[batch] < 1 || batch_size[batch] > SLOTS || batch_slices[batch] < 1
              || batch_slices[batch] > MAX_SLICES || batch_mode[batch] > 3) begin
            fail($sformatf("%s line %0d: batch setup out of range", path, line_number));
          end
          batch_runs[batch] = 0;
          beat_first[batch] = expected_total;
          beat_count[batch] = 0;
          assignments = 0;
        end
        2: begin
          fields = $sscanf(line, "%h %h %h %h", kind, value[0], value[1], value[2]);
          if (fields != 4 || batch < 0 || assignments >= batch_size[batch] || value[0] >= SLOTS
              || value[1] >= EXPERTS || value[2] > 32'hFFFF) begin
            fail($sformatf("%s line %0d: bad assignment", path, line_number));
          end
          batch_asg[batch][assignments] = {value[0][6:0], value[1][2:0], value[2][15:0]};
          batch_count[batch][value[1]]++;
          if (assignments == 0 || batch_asg[batch][assignments - 1][25:19] != value[0][6:0]) begin
            batch_runs[batch]++;
          end
          assignments++;
        end
        3: begin
          fields = $sscanf(line, "%h %h %h %h %h %h %h", kind, value[0], value[1], value[2], value[3], value[4],
                           value[5]);
          if (fields != 7 || batch < 0 || assignments != batch_size[batch]
              || beat_count[batch] >= batch_size[batch] * BEATS_PER_SLOT) begin
            fail($sformatf("%s line %0d: bad result record", path, line_number));
          end
          if (value[0][6:0] != batch_asg[batch][beat_count[batch] / BEATS_PER_SLOT][25:19]
              || value[1] != ((beat_count[batch] == batch_size[batch] * BEATS_PER_SLOT - 1) ? 1 : 0)) begin
            fail($sformatf("%s line %0d: result record out of order", path, line_number));
          end
          expected_beats[expected_total] = {value[1][0], value[0][6:0], value[5][15:0], value[4][15:0],
                                            value[3][15:0], value[2][15:0]};
          expected_total++;
          beat_count[batch]++;
        end
        default: fail($sformatf("%s line %0d: unknown record", path, line_number));
      endcase
    end
    $fclose(file);

    if (batch < 0 || beat_count[batch] != batch_size[batch] * BEATS_PER_SLOT) begin
      fail($sformatf("%s: no batch or a batch without its results", path));
    end
    batch_total = batch + 1;
    core_reset_batch = (batch_total > 1) ? 1 : 0;
    pulse_batch = batch_total - 1;

    // generous ceiling on the run length
    cycle_limit = 50000;
    for (int index = 0; index < batch_total; index++) begin
      cycle_limit += 3 * (batch_slices[index] * (batch_size[index] + batch_groups(index) * COLS)
                          + batch_size[index] * BEATS_PER_SLOT + 500 + idle_gap);
    end
    $display("%s on %s: %0d batches, %0d result beats", test_name, case_name, batch_total, expected_total);
  endtask

  // everything that a run starts with, except the stream processes, which follow core_epoch
  task automatic clear_state();
    batch_total          = 0;
    expected_total       = 0;
    cycle                = 0;
    cycle_limit          = 0;
    last_progress_cycle  = 0;
    first_asg_cycle      = -1;
    asg_started          = 0;
    asg_finished         = 0;
    results_finished     = 0;
    result_batch         = 0;
    result_beat          = 0;
    result_errors        = 0;
    batches_since_reset  = 0;

    resume_batch         = 0;
    driver_hold          = 1'b0;
    core_in_reset        = 1'b1;
    core_reset_settled   = 1'b1;
    core_reset_request   = 1'b0;
    core_release_request = 1'b0;
    core_reset_done      = 1'b0;
    apb_reset_done       = 1'b0;
    core_reset_batch     = 0;
    resend_batch         = -1;
    core_reset_cycle     = 0;
    core_release_cycle   = -1;
    pulse_batch          = -1;
    pulse_beat_cycle     = -1;
    pulse_count          = 0;
    pulse_active         = 1'b0;
    short_reset          = 1'b0;
    reset_hold_cycles    = 8;
    ready_check_from     = 10;
    ready_check_pclk     = 0;
    ready_check_open     = 1'b1;

    shadow_batch = BATCH_RESET;
    for (int pair = 0; pair < 4; pair++) begin
      shadow_scale[pair] = SCALE_RESET;
    end

    commit_gen        = 0;
    gen_latest        = -1;
    gen_before        = -1;
    commits_made      = 0;
    staged_batch      = -1;
    refused_batch     = -1;
    refused_commits   = 0;
    core_setup_batch  = -1;
    transfer_edge     = 0.0;
    asg_offer_batch   = -1;
    hold_open         = 1'b0;
    hold_batch_number = -1;
    hold_count        = 0;
    accept_batch      = -1;
    accept_from       = -1;
    for (int batch = 0; batch < MAX_BATCHES; batch++) begin
      last_beat_cycle[batch]    = 0;
      wgt_beats_taken[batch]    = 0;
      commit_time[batch]        = 0.0;
      commit_cycle[batch]       = -1;
      first_accept_cycle[batch] = -1;
      commit_hold[batch]        = 1'b0;
    end
  endtask

  task automatic start_segment(input int segment);
    clear_state();
    configure(segment);
    load_case();
  endtask

  // clocks
  initial begin : core_clock
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // apb clock starts out of phase with clk
  initial begin : apb_clock
    #1.7;
    forever begin
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
      #2.5;
    end
  end

  always @(negedge pclk) begin
    pclk_count = pclk_count + 1;
  end

  // APB master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output int waits);

    // a call while pclk is high would lose the setup phase
    if (pclk !== 1'b0) begin
      @(negedge pclk);
    end
    paddr   = address;
    pwrite  = write;
    pwdata  = write ? data : 32'h0;
    psel    = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    while (pready !== 1'b1) begin
      if (pready !== 1'b0) begin
        fail($sformatf("pready is %b in a transfer to 0x%03h", pready, address));
      end
      waits++;
      if (waits > APB_WAITS) begin
        fail($sformatf("transfer to 0x%03h never completes", address));
      end
      @(negedge pclk);
    end
    read_data     = prdata;
    error         = pslverr;
    transfer_edge = $realtime + PCLK_HALF_NS;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;

    // STATUS polls do not count as progress, so that a stalled engine still trips the watchdog
    if (write) begin
      last_progress_cycle = cycle;
    end
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    logic error;
    int   waits;
    apb_transfer(write, address, data, read_data, error, waits);
    if (error !== 1'b0) begin
      fail($sformatf("%s of 0x%03h ends with pslverr %b", write ? "write" : "read", address, error));
    end
    if (waits != 0) begin
      fail($sformatf("%s of 0x%03h took %0d wait states", write ? "write" : "read", address, waits));
    end
    if (!write && $isunknown(read_data)) begin
      fail($sformatf("read of 0x%03h returns %h", address, read_data));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("read of 0x%03h: expected %08h, actual %08h", address, expected, data));
    end
  endtask

  task automatic reg_refused(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    apb_transfer(write, address, data, read_data, error, waits);
    if (error !== 1'b1) begin
      fail($sformatf("%s of 0x%03h (%08h) completes without pslverr", write ? "write" : "read", address, data));
    end
    if (!write && read_data !== 32'h0) begin
      fail($sformatf("refused read of 0x%03h returns %08h", address, read_data));
    end
  endtask

  task automatic expect_registers();
    reg_expect(ADDR_BATCH, shadow_batch);
    for (int pair = 0; pair < 4; pair++) begin
      reg_expect(ADDR_SCALE01 + 12'(4 * pair), shadow_scale[pair]);
    end
  endtask

  task automatic stage_setup(input int batch);
    logic [31:0] value;
    value = (32'(batch_slices[batch]) << 16) | 32'(batch_size[batch]);
    reg_write(ADDR_BATCH, value);
    shadow_batch = value;
    for (int pair = 0; pair < 4; pair++) begin
      value = {batch_scale[batch][2 * pair + 1], batch_scale[batch][2 * pair]};
      reg_write(ADDR_SCALE01 + 12'(4 * pair), value);
      shadow_scale[pair] = value;
    end
    staged_batch = batch;
  endtask

  task automatic note_commit(input int batch);
    commit_gen           = (commit_gen + 1) % 256;
    gen_before           = gen_latest;
    gen_latest           = commit_gen;
    commit_time[batch]   = transfer_edge;
    commit_cycle[batch]  = cycle;
    commits_made         = batch + 1;
  endtask

  task automatic commit_batch(input int batch);
    reg_write(ADDR_CTRL, 32'h1);
    note_commit(batch);
  endtask

  // Every read is held to what software knows. COMMIT_GEN counts its commits. A core that holds a setup
  // while the last commit is no longer pending must hold that commit. While it is pending, the core holds
  // the one before it, or has just taken the last one and COMMIT_FREE has not risen yet.
  task automatic read_status(output logic [31:0] status);
    bit known;
    reg_read(ADDR_STATUS, status);
    if (status[7:0] != 8'(commit_gen)) begin
      fail($sformatf("STATUS %08h: COMMIT_GEN is %0d after %0d commits", status, status[7:0], commit_gen));
    end
    if (status[23:18] != 6'h00) begin
      fail($sformatf("STATUS %08h: reserved bits set", status));
    end
    if (status[16]) begin
      known = gen_latest >= 0 && status[15:8] == 8'(gen_latest);
      if (!status[17]) begin
        known = known || (gen_before >= 0 && status[15:8] == 8'(gen_before));
      end
      if (!known) begin
        fail($sformatf("STATUS %08h: the core holds generation %0d with COMMIT_FREE %0d, last commits %0d and %0d",
                       status, status[15:8], status[17], gen_before, gen_latest));
      end
      core_setup_batch = (status[15:8] == 8'(gen_latest)) ? commits_made - 1 : commits_made - 2;
    end
  endtask

  task automatic wait_core_setup(input string reason);
    logic [31:0] status;
    for (int poll = 0; ; poll++) begin
      read_status(status);
      if (status[16] && status[17] && status[15:8] == 8'(gen_latest)) begin
        break;
      end
      if (poll == COPY_POLLS) begin
        fail($sformatf("%s: the core never takes generation %0d (STATUS %08h)", reason, gen_latest, status));
      end
    end
  endtask

  task automatic expect_pending(input string reason);
    logic [31:0] status;
    for (int poll = 0; poll < PENDING_POLLS; poll++) begin
      read_status(status);
      if (status[17] !== 1'b0 || status[16] !== 1'b1 || status[15:8] != 8'(gen_before)) begin
        fail($sformatf("%s: STATUS %08h, expected COMMIT_FREE 0, CORE_VALID 1 and CORE_GEN %0d", reason, status,
                       gen_before));
      end
    end
  endtask

  // A commit written without reading COMMIT_FREE first, or after it read 0. It is refused while the last
  // commit is pending, and taken if COMMIT_FREE has risen since.
  task automatic try_commit(input int batch);
    logic [31:0] data;
    logic [31:0] status;
    logic        error;
    int          waits;
    apb_transfer(1'b1, ADDR_CTRL, 32'h1, data, error, waits);
    if (waits != 0) begin
      fail($sformatf("commit took %0d wait states", waits));
    end
    if (error === 1'b1) begin
      refused_commits++;
    end else if (error === 1'b0) begin
      note_commit(batch);
    end else begin
      fail($sformatf("commit ends with pslverr %b", error));
    end
    read_status(status);
  endtask

  // Software commits one setup a batch, in batch order, as soon as COMMIT_FREE allows.
  task automatic software_commit(input int batch);
    logic [31:0] status;
    if (staged_batch != batch) begin
      stage_setup(batch);
    end
    if (try_refused && refused_batch != batch) begin
      refused_batch = batch;
      try_commit(batch);
      return;
    end
    read_status(status);
    if (status[17]) begin
      commit_batch(batch);
    end else if (try_refused) begin
      try_commit(batch);
    end
  endtask

  // The batch's first assignment is offered with its pair free and no setup in the core, and must wait
  // for the commit.
  task automatic hold_commit(input int batch);
    logic [31:0] status;
    if (staged_batch != batch) begin
      stage_setup(batch);
    end
    while (!(asg_offer_batch == batch && (batch == 0 || first_accept_cycle[batch - 1] >= 0)
             && results_finished >= batch - 1)) begin
      read_status(status);
    end
    hold_batch_number = batch;
    hold_count        = 0;
    hold_open         = 1'b1;
    while (hold_count < COMMIT_HOLD_CYCLES) begin
      read_status(status);
    end
    read_status(status);
    if (status[17] !== 1'b1 || status[16] !== 1'b0) begin
      fail($sformatf("STATUS %08h with every commit taken, expected COMMIT_FREE 1 and CORE_VALID 0", status));
    end
    $display("cycle %0d: batch %0d offered for %0d cycles without a commit and not taken", cycle, batch, hold_count);
    hold_open    = 1'b0;
    accept_batch = batch;
    accept_from  = -1;
    commit_batch(batch);
    accept_from  = cycle;
    commit_hold[batch] = 1'b0;
  endtask

  function automatic bit release_allowed(input int batch);
    if (!eager_sender && batch >= commits_made) begin
      return 1'b0;
    end
    if (idle_gap != 0 && batch != 0
        && !(results_finished >= batch && cycle >= last_beat_cycle[batch - 1] + idle_gap)) begin
      return 1'b0;
    end
    if (apb_reset_test && !apb_reset_done && batch >= APB_RESET_HELD) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic release_batches();
    while (asg_started < batch_total && release_allowed(asg_started)) begin
      asg_started++;
    end
  endtask

  // After a core reset the core takes the last commit again for the restarted batch, so later commits wait
  // until that batch has started.
  function automatic bit commit_allowed(input int batch);
    if (resend_batch >= 0) begin
      return 1'b0;
    end
    if (core_reset_test && !core_reset_done && batch > core_reset_batch) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // stream drivers
  task automatic idle_cycles(input int count, input int epoch, output bit lost);
    lost = 1'b0;
    repeat (count) begin
      @(negedge clk);
      if (core_epoch != epoch) begin
        lost = 1'b1;
        return;
      end
    end
  endtask

  task automatic offer_assignment(input int batch, input int index, input int epoch, output bit lost);
    real accept_time;
    asg_valid = 1'b1;
    asg_data  = batch_asg[batch][index];
    if (index == 0) begin
      asg_offer_batch = batch;
    end
    lost = 1'b0;
    while (asg_ready !== 1'b1) begin
      @(negedge clk);
      if (core_epoch != epoch) begin
        asg_valid = 1'b0;
        asg_offer_batch = -1;
        lost = 1'b1;
        return;
      end
    end
    accept_time = $realtime + period_ns / 2.0;
    @(negedge clk);
    asg_valid = 1'b0;
    if (first_asg_cycle < 0) begin
      first_asg_cycle = cycle;
    end
    last_progress_cycle = cycle;

    // a batch starts only on a setup committed for it
    if (index == 0) begin
      asg_offer_batch = -1;
      if (commit_cycle[batch] < 0 || accept_time <= commit_time[batch]) begin
        fail($sformatf("batch %0d: first assignment taken before its setup was committed", batch));
      end
      first_accept_cycle[batch] = cycle;
      if (accept_batch == batch) begin
        accept_batch = -1;
      end
      if (resend_batch == batch) begin
        resend_batch = -1;
      end
    end
  endtask

  task automatic offer_activation(input logic [ACT_WIDTH-1:0] data, input int epoch, output bit lost);
    act_valid = 1'b1;
    act_data  = data;
    lost = 1'b0;
    while (act_ready !== 1'b1) begin
      @(negedge clk);
      if (core_epoch != epoch) begin
        act_valid = 1'b0;
        lost = 1'b1;
        return;
      end
    end
    @(negedge clk);
    act_valid = 1'b0;
    last_progress_cycle = cycle;
  endtask

  task automatic offer_weight(input logic [WGT_WIDTH-1:0] data, input int epoch, output bit lost);
    wgt_valid = 1'b1;
    wgt_data  = data;
    lost = 1'b0;
    while (wgt_ready !== 1'b1) begin
      @(negedge clk);
      if (core_epoch != epoch) begin
        wgt_valid = 1'b0;
        lost = 1'b1;
        return;
      end
    end
    @(negedge clk);
    wgt_valid = 1'b0;
    last_progress_cycle = cycle;
  endtask

  task automatic send_assignments(input int batch, input int epoch, output bit lost);
    lost = 1'b0;
    for (int index = 0; index < batch_size[batch]; index++) begin

      // halfway through, the core must already hold the next batch's setup
      if (early_setup && index > 0 && index == batch_size[batch] / 2 && batch + 1 < batch_total) begin
        while (core_setup_batch < batch + 1) begin
          idle_cycles(1, epoch, lost);
          if (lost) begin
            return;
          end
        end
      end

      idle_cycles(draw_gap(asg_random, asg_gap_pct), epoch, lost);
      if (lost) begin
        return;
      end
      offer_assignment(batch, index, epoch, lost);
      if (lost) begin
        return;
      end
    end
  endtask

  task automatic send_activations(input int batch, input int epoch, output bit lost);
    int pause;
    int target;
    bit pulse_beat;
    lost = 1'b0;

    // hold the batch back until both weight banks are loaded, then send it back to back
    if (act_holdback) begin
      target = batch_slices[batch] * batch_groups(batch) * COLS;
      if (target > 2 * COLS) begin
        target = 2 * COLS;
      end
      while (wgt_beats_taken[batch] < target) begin
        idle_cycles(1, epoch, lost);
        if (lost) begin
          return;
        end
      end
      idle_cycles(60, epoch, lost);
      if (lost) begin
        return;
      end
    end

    for (int slice = 0; slice < batch_slices[batch]; slice++) begin
      for (int run = 0; run < batch_runs[batch]; run++) begin
        pause = draw_gap(act_random, act_gap_pct);
        if (slice == 1 && run == 0) begin
          pause += act_slice_pause;
        end
        idle_cycles(pause, epoch, lost);
        if (lost) begin
          return;
        end

        // the last beat of the pulse batch waits for an otherwise empty engine
        pulse_beat = core_pulse_test && pulse_count < PULSE_SWEEP && batch == pulse_batch
                  && slice == batch_slices[batch] - 1 && run == batch_runs[batch] - 1;
        if (pulse_beat) begin
          target = batch_slices[batch] * batch_groups(batch) * COLS;
          while (results_finished < batch || wgt_beats_taken[batch] < target) begin
            idle_cycles(1, epoch, lost);
            if (lost) begin
              return;
            end
          end
          idle_cycles(20, epoch, lost);
          if (lost) begin
            return;
          end
        end

        offer_activation(activation_beat(batch, slice, run), epoch, lost);
        if (lost) begin
          return;
        end
        if (pulse_beat) begin
          pulse_beat_cycle = cycle;
        end
      end
    end
  endtask

  task automatic send_weights(input int batch, input int epoch, output bit lost);
    lost = 1'b0;
    wgt_beats_taken[batch] = 0;
    for (int slice = 0; slice < batch_slices[batch]; slice++) begin
      for (int expert = 0; expert < EXPERTS; expert++) begin
        if (batch_count[batch][expert] == 0) begin
          continue;
        end
        for (int column = 0; column < COLS; column++) begin
          idle_cycles(draw_gap(wgt_random, wgt_gap_pct), epoch, lost);
          if (lost) begin
            return;
          end
          offer_weight(weight_beat(batch, slice, expert, column), epoch, lost);
          if (lost) begin
            return;
          end
          wgt_beats_taken[batch]++;
        end
      end
    end
  endtask

  // Each stream works through the batches that the sequencer has set up. After a core reset every stream
  // drops what it was sending and starts again at the batch the monitor names.
  initial begin : assignment_stream
    int batch;
    int epoch;
    bit lost;
    batch = 0;
    epoch = 0;
    forever begin
      if (epoch != core_epoch) begin
        while (driver_hold) begin
          @(negedge clk);
        end
        epoch = core_epoch;
        batch = resume_batch;
      end else if (batch < asg_started) begin
        send_assignments(batch, epoch, lost);
        if (!lost) begin
          asg_finished = batch + 1;
          batch++;
        end
        continue;
      end
      @(negedge clk);
    end
  end

  initial begin : activation_stream
    int batch;
    int epoch;
    bit lost;
    batch = 0;
    epoch = 0;
    forever begin
      if (epoch != core_epoch) begin
        while (driver_hold) begin
          @(negedge clk);
        end
        epoch = core_epoch;
        batch = resume_batch;
      end else if (batch < asg_started) begin
        send_activations(batch, epoch, lost);
        if (!lost) begin
          batch++;
        end
        continue;
      end
      @(negedge clk);
    end
  end

  initial begin : weight_stream
    int batch;
    int epoch;
    bit lost;
    batch = 0;
    epoch = 0;
    forever begin
      if (epoch != core_epoch) begin
        while (driver_hold) begin
          @(negedge clk);
        end
        epoch = core_epoch;
        batch = resume_batch;
      end else if (batch < asg_started) begin
        send_weights(batch, epoch, lost);
        if (!lost) begin
          batch++;
        end
        continue;
      end
      @(negedge clk);
    end
  end

  function automatic string beat_text(input logic [RES_WIDTH-1:0] beat);
    return $sformatf("token %02h last %0d values %04h %04h %04h %04h", beat[70:64], beat[71], beat[15:0],
                     beat[31:16], beat[47:32], beat[63:48]);
  endfunction

  // Result monitor and core reset. Both live in one process so that the batch where the results restart
  // is fixed in the same cycle that the reset is applied.
  //
  // A core reset loses every batch that the engine holds. The bench then sends again, from its first
  // assignment, the oldest batch whose results were not all taken, and every later batch. The APB side
  // is not reset and must keep its registers.
  initial begin : result_monitor
    bit                   held_valid;
    logic [RES_WIDTH-1:0] held_data;
    logic [RES_WIDTH-1:0] expected;
    int                   hold_cycles;
    int                   hold_batch;
    int                   hold_point;
    bit                   stream_checks;
    held_valid  = 1'b0;
    held_data   = '0;
    hold_cycles = 0;
    hold_batch  = -1;
    forever begin
      @(negedge clk);

      // The next segment starts from both resets, as the first one does at time 0. A ready that was high
      // before the reset stays high for a few cycles, so the streams wait for the new epoch until the readies
      // have dropped, and then start again at batch 0.
      if (restart_request) begin
        rst_n       = 1'b0;
        presetn     = 1'b0;
        held_valid  = 1'b0;
        hold_cycles = 0;
        hold_batch  = -1;
        start_segment(segment_index);
        driver_hold = 1'b1;
        core_epoch++;
        restart_request = 1'b0;
      end
      cycle = cycle + 1;
      stream_checks = !core_in_reset && core_release_cycle >= 0 && cycle > core_release_cycle + 2;

      // outputs must be known once reset has acted
      if (cycle > 10 && $isunknown({asg_ready, act_ready, wgt_ready, res_valid})) begin
        fail($sformatf("unknown ready or valid: asg %b act %b wgt %b res_valid %b", asg_ready, act_ready,
                       wgt_ready, res_valid));
      end

      // no transfer while the core is in reset or has no setup copy
      if (ready_check_open && cycle >= ready_check_from) begin
        if (asg_ready || act_ready || wgt_ready) begin
          fail($sformatf("ready high %0d cycles after rst_n fell, %0d after it rose (asg %b act %b wgt %b)",
                         cycle - core_reset_cycle, core_in_reset ? -1 : cycle - core_release_cycle, asg_ready,
                         act_ready, wgt_ready));
        end
        if (res_valid) begin
          fail($sformatf("res_valid high %0d cycles after rst_n fell", cycle - core_reset_cycle));
        end
      end
      if (ready_check_open && !core_in_reset && cycle == core_release_cycle + CORE_WAKE_CYCLES) begin
        ready_check_pclk = pclk_count;
      end
      if (ready_check_open && !core_in_reset && cycle > core_release_cycle + CORE_WAKE_CYCLES
          && pclk_count >= ready_check_pclk + 2) begin
        ready_check_open = 1'b0;
      end

      // A short reset can fall inside an exchange of the crossing, whose answer then gives the core its setup
      // without a new request. Only the six cycles of the wake-up are checked after such a reset.
      if (ready_check_open && !core_in_reset && (pulse_active || short_reset)
          && cycle >= core_release_cycle + CORE_WAKE_CYCLES) begin
        ready_check_open = 1'b0;
      end

      // a first assignment without a committed setup is not taken, and is taken soon after the commit
      if (hold_open && asg_valid === 1'b1 && asg_offer_batch == hold_batch_number) begin
        if (asg_ready === 1'b1) begin
          fail($sformatf("batch %0d: first assignment taken with no setup committed for it", hold_batch_number));
        end
        hold_count++;
      end
      if (accept_batch >= 0 && accept_from >= 0 && cycle > accept_from + ACCEPT_LIMIT) begin
        fail($sformatf("batch %0d: first assignment not taken within %0d cycles of its setup", accept_batch,
                       ACCEPT_LIMIT));
      end

      // a result that was not taken must stay
      if (stream_checks && held_valid) begin
        if (res_valid !== 1'b1) begin
          fail($sformatf("res_valid fell without a transfer, batch %0d beat %0d", result_batch, result_beat));
        end
        if (res_data !== held_data) begin
          fail($sformatf("res_data changed while res_ready was low: %s then %s", beat_text(held_data),
                         beat_text(res_data)));
        end
      end

      // result back-pressure, with one long hold near the end of each drain
      if (hold_cycles > 0) begin
        hold_cycles--;
        res_ready = 1'b0;
      end else begin
        hold_point = beat_count[result_batch] - 2 - int'(draw(res_random) % 6);
        if (drain_hold && result_batch < batch_total && result_batch != hold_batch
            && result_beat >= hold_point) begin
          hold_batch  = result_batch;
          hold_cycles = 20 + int'(draw(res_random) % 41) - 1;
          res_ready = 1'b0;
        end else begin
          res_ready = (res_stall_pct == 0) || (draw(res_random) % 100 >= res_stall_pct);
        end
      end
      held_valid = stream_checks && res_valid === 1'b1 && res_ready === 1'b0;
      held_data  = res_data;

      // the transfer at the coming rising edge
      if (!core_in_reset && res_valid === 1'b1 && res_ready === 1'b1) begin
        last_progress_cycle = cycle;
        if (result_batch >= asg_started) begin
          fail($sformatf("result beat with no batch in the engine: %s", beat_text(res_data)));
        end
        expected = expected_beats[beat_first[result_batch] + result_beat];
        if (res_data !== expected) begin
          $display("cycle %0d: batch %0d beat %0d (assignment %0d, columns %0d-%0d) mismatch", cycle,
                   result_batch, result_beat, result_beat / BEATS_PER_SLOT, 4 * (result_beat % BEATS_PER_SLOT),
                   4 * (result_beat % BEATS_PER_SLOT) + 3);
          $display("  expected %s", beat_text(expected));
          $display("  actual   %s", beat_text(res_data));
          result_errors++;
          if (result_errors >= mismatch_limit) begin
            fail("too many result mismatches");
          end
        end
        result_beat++;
        if (result_beat == beat_count[result_batch]) begin
          if (result_errors != 0) begin
            fail($sformatf("batch %0d: %0d result beats differ", result_batch, result_errors));
          end
          last_beat_cycle[result_batch] = cycle;
          result_batch++;
          result_beat = 0;
          results_finished = result_batch;
          batches_since_reset++;
        end
      end

      // Each single-cycle core reset comes one cycle later after the beat than the one before, so that the
      // resets sweep over the cycles in which the lost slot is being accumulated.
      if (core_pulse_test && pulse_beat_cycle >= 0 && cycle == pulse_beat_cycle + PULSE_FIRST + pulse_count) begin
        pulse_active         = 1'b1;
        pulse_beat_cycle     = -1;
        core_reset_request   = 1'b1;
        core_release_request = 1'b1;
      end

      // core reset and release
      if (core_reset_request && !core_in_reset) begin
        rst_n = 1'b0;
        core_reset_request = 1'b0;
        core_in_reset      = 1'b1;
        core_reset_settled = 1'b0;
        core_reset_cycle   = cycle;
        core_epoch++;
        resume_batch        = results_finished;
        resend_batch        = resume_batch;
        asg_offer_batch     = -1;
        result_batch        = resume_batch;
        result_beat         = 0;
        result_errors       = 0;
        asg_started         = resume_batch;
        asg_finished        = resume_batch;
        batches_since_reset = 0;
        driver_hold         = 1'b1;
        ready_check_open    = 1'b1;
        ready_check_from    = cycle + READY_DROP_CYCLES;
        held_valid          = 1'b0;
      end else if (core_in_reset && !core_reset_settled
                   && (pulse_active || cycle >= core_reset_cycle + reset_hold_cycles)) begin
        core_reset_settled = 1'b1;
        driver_hold        = pulse_active;
      end
      if (core_release_request && core_in_reset && core_reset_settled) begin
        rst_n = 1'b1;
        core_release_request = 1'b0;
        core_in_reset        = 1'b0;
        core_release_cycle   = cycle;
      end

      // watchdogs
      if (cycle - last_progress_cycle > STALL_LIMIT) begin
        $display("valid/ready: asg %b/%b act %b/%b wgt %b/%b res %b/%b", asg_valid, asg_ready, act_valid,
                 act_ready, wgt_valid, wgt_ready, res_valid, res_ready);
        $display("batches set up %0d, assignments done %0d, results done %0d (beat %0d)", asg_started,
                 asg_finished, results_finished, result_beat);
        fail($sformatf("no transfer for %0d cycles", STALL_LIMIT));
      end
      if (cycle_limit > 0 && cycle > cycle_limit) begin
        fail($sformatf("run longer than %0d cycles", cycle_limit));
      end
    end
  end

  // The core reset comes halfway through the drain of the reset batch. Later batches are not committed
  // before it, so the setup that the core takes again after the reset is the restarted batch's own.
  task automatic core_reset_due(output bit due);
    due = result_batch > core_reset_batch
       || (result_batch == core_reset_batch && result_beat >= beat_count[core_reset_batch] / 2);
  endtask

  task automatic apply_core_reset();
    logic [31:0] status;
    core_reset_request = 1'b1;
    while (!(core_in_reset && core_reset_settled)) begin
      @(negedge pclk);
    end
    $display("cycle %0d: core reset, results restart at batch %0d", cycle, resume_batch);

    // the registers must not see the core reset
    expect_registers();
    read_status(status);
    if (commits_made != resume_batch + 1) begin
      fail($sformatf("core reset with %0d commits, the restarted batch is %0d", commits_made, resume_batch));
    end

    // release only once every stream offers the restarted batch
    release_batches();
    while (!(asg_valid && act_valid && wgt_valid)) begin
      @(negedge pclk);
    end
    accept_batch = resume_batch;
    accept_from  = -1;
    core_release_request = 1'b1;

    // an APB access in the first pclk cycle after the release
    while (rst_n !== 1'b1) begin
      @(negedge pclk);
    end
    accept_from = core_release_cycle;
    reg_expect(ADDR_BATCH, shadow_batch);
    core_reset_done = 1'b1;
  endtask

  // Batch 0's setup is committed twice before any traffic, so that the core holds the first commit when
  // the reset comes and must take the pending second one after it.
  task automatic pending_core_reset();
    stage_setup(0);
    commit_batch(0);
    wait_core_setup("first commit");
    commit_batch(0);
    expect_pending("second commit with no batch");
    short_reset        = 1'b1;
    core_reset_request = 1'b1;
    while (!(core_in_reset && core_reset_settled)) begin
      @(negedge pclk);
    end
    core_release_request = 1'b1;
    while (rst_n !== 1'b1) begin
      @(negedge pclk);
    end
    wait_core_setup("core reset with a commit pending");
    short_reset = 1'b0;
    $display("cycle %0d: core reset with a commit pending, the core holds generation %0d", cycle, gen_latest);
  endtask

  // The streams stay idle until the core has its setup again, so the restarted batch cannot meet the setup
  // of another batch.
  task automatic finish_core_pulse();
    while (rst_n !== 1'b1) begin
      @(negedge pclk);
    end
    $display("cycle %0d: single-cycle core reset %0d, results restart at batch %0d", cycle,
             pulse_count, resume_batch);
    if (commits_made != resume_batch + 1) begin
      fail($sformatf("core reset with %0d commits, the restarted batch is %0d", commits_made, resume_batch));
    end
    wait_core_setup("single-cycle core reset");
    release_batches();
    wgt_beats_taken[resume_batch] = 0;
    pulse_count++;
    pulse_active = 1'b0;
    driver_hold  = 1'b0;
  endtask

  // core reset of a given length, released by the monitor
  task automatic request_core_reset(input int length);
    reset_hold_cycles    = length;
    short_reset          = 1'b1;
    core_release_request = 1'b1;
    core_reset_request   = 1'b1;
  endtask

  // The sweeps commit one setup after another, and only the last one or two are the case's batches 0 and 1,
  // whose results then show which setup the core kept. The others differ in their BATCH word.
  task automatic stage_sweep_setup(input int index, input int last);
    logic [31:0] value;
    if (index == last) begin
      stage_setup(0);
    end else if (index == last + 1) begin
      stage_setup(1);
    end else begin
      value = (32'(1 + index % 64) << 16) | 32'(1 + (index * 37) % SLOTS);
      reg_write(ADDR_BATCH, value);
      shadow_batch = value;
      staged_batch = -1;
    end
  endtask

  // Every try resets the core while it holds one setup and the next one is pending, and commits again from
  // the first pclk cycle after the release until the commit is taken. The pending setup must reach the core
  // first. The fall of rst_n comes one clk cycle later in every try, counted from the last commit taken, so
  // that the tries sweep over more than one exchange of the crossing. Even tries hold rst_n low for 16
  // cycles, and odd ones run over 1 to 16 cycles.
  task automatic pending_reset_sweep();
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] data;
    logic        error;
    int          waits;
    int          length;
    int          attempts;
    int          release_pclk;
    int          accept_pclk;
    int          refused_first;

    // core holds the first setup, the second is pending
    stage_sweep_setup(0, PENDING_TRIES);
    commit_batch(0);
    wait_core_setup("first commit");
    stage_sweep_setup(1, PENDING_TRIES);
    commit_batch(0);
    accept_pclk = pclk_count;
    expect_pending("second commit with no batch");

    refused_first = 0;
    for (int try_index = 0; try_index < PENDING_TRIES; try_index++) begin
      stage_sweep_setup(try_index + 2, PENDING_TRIES);
      length = (try_index % 2 == 0) ? PENDING_LONGEST : 1 + (try_index / 2) % PENDING_LONGEST;
      while (pclk_count < accept_pclk + PENDING_LEAD_PCLK) begin
        @(negedge pclk);
      end
      repeat (try_index) begin
        @(posedge clk);
      end
      request_core_reset(length);
      wait (rst_n === 1'b0);
      wait (rst_n === 1'b1);
      release_pclk = pclk_count;

      // commits from the first pclk cycle after the release
      for (attempts = 1; ; attempts++) begin
        apb_transfer(1'b1, ADDR_CTRL, 32'h1, data, error, waits);
        if (waits != 0 || $isunknown(error)) begin
          fail($sformatf("commit after a core reset took %0d wait states, pslverr %b", waits, error));
        end
        if (error === 1'b0) begin
          break;
        end
        refused_commits++;
        if (attempts == COMMIT_ATTEMPTS) begin
          fail($sformatf("core reset of %0d cycles with generation %0d pending: %0d commits refused after the release",
                         length, gen_latest, attempts));
        end
      end
      if (attempts > 1) begin
        refused_first++;
      end
      note_commit((try_index + 2 == PENDING_TRIES + 1) ? 1 : 0);
      accept_pclk = pclk_count;

      // the pending setup is in the core and the new one is pending
      while (pclk_count < release_pclk + SETTLE_PCLK || pclk_count < accept_pclk + EXCHANGE_PCLK) begin
        @(negedge pclk);
      end
      read_status(status);
      expected = {8'h00, 6'h00, 2'b01, 8'(gen_before), 8'(gen_latest)};
      if (status !== expected) begin
        fail({$sformatf("core reset of %0d cycles falling %0d cycles into the sweep, generation %0d pending: ",
                        length, try_index, gen_before),
              $sformatf("commit taken at attempt %0d, then STATUS %08h, expected %08h", attempts, status,
                        expected)});
      end
    end
    $display("cycle %0d: %0d core resets with a setup pending, the first commit after the release refused in %0d",
             cycle, PENDING_TRIES, refused_first);
  endtask

  // Every try lets a batch take the core's setup with its first assignment, then commits the next setup
  // with the commit's edge inside a core reset, and reads STATUS back to back until well after the release.
  // The setup that the batch took must not show as held again, and the core must end holding the new one,
  // which the next try's first assignment takes. Even tries hold rst_n low for 20 cycles and commit late in
  // it, with the fall two clk cycles later from try to try, counted from the exchange that reported the
  // batch's take. Odd tries run over 8 to 20 cycles, committing late or early.
  task automatic commit_reset_sweep();
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] data;
    logic        error;
    int          waits;
    int          length;
    int          taken_gen;
    int          period_ps;
    int          posedge_ps;
    int          release_pclk;
    int          commit_pclk;
    int          reads;
    bit          late;
    bit          lost;
    bit          reset_seen;
    string       where;
    real         lock_time;
    real         fall_time;
    real         rise_time;
    real         start_time;
    real         commit_edge;

    stage_sweep_setup(0, COMMIT_TRIES);
    commit_batch(0);
    wait_core_setup("first commit");
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);

    for (int try_index = 0; try_index < COMMIT_TRIES; try_index++) begin
      stage_sweep_setup(try_index + 1, COMMIT_TRIES);

      // a batch takes the core's setup
      @(negedge clk);
      offer_assignment(0, 0, core_epoch, lost);
      if (lost) begin
        fail("first assignment lost without a core reset");
      end
      taken_gen = gen_latest;
      for (int poll = 0; ; poll++) begin
        read_status(status);
        if (status[16] === 1'b0) begin
          break;
        end
        if (poll == COPY_POLLS) begin
          fail($sformatf("STATUS %08h, CORE_VALID stays set after a batch took generation %0d", status, taken_gen));
        end
      end
      if (status[17] !== 1'b1 || status[15:8] != 8'(taken_gen)) begin
        fail($sformatf("STATUS %08h after a batch took generation %0d", status, taken_gen));
      end

      // times of the fall, the release and the start of the commit
      if (try_index % 2 == 0) begin
        length = COMMIT_LONGEST;
        late   = 1'b1;
      end else begin
        length = COMMIT_SHORTEST + (try_index / 2) % (COMMIT_LONGEST - COMMIT_SHORTEST + 1);
        late   = (try_index / 2 / (COMMIT_LONGEST - COMMIT_SHORTEST + 1)) % 2 == 0;
      end
      lock_time  = $realtime;
      posedge_ps = $rtoi((lock_time + COMMIT_LEAD_NS) * 1000.0 + 0.5) - (period_ps - period_ps / 2);
      posedge_ps = (period_ps - period_ps / 2) + (posedge_ps / period_ps + 1 + try_index) * period_ps;
      fall_time  = real'(posedge_ps + period_ps / 2) / 1000.0;
      rise_time  = fall_time + real'(length * period_ps) / 1000.0;
      if (late) begin
        start_time = lock_time + PCLK_NS * $floor((rise_time - RESET_MARGIN_NS - COMMIT_EDGE_NS - lock_time) / PCLK_NS);
      end else begin
        start_time = lock_time + PCLK_NS * $ceil((fall_time + RESET_MARGIN_NS - COMMIT_EDGE_NS - lock_time) / PCLK_NS);
      end

      release_pclk = -1;
      fork
        begin
          #(real'(posedge_ps) / 1000.0 + 0.1 - $realtime);
          request_core_reset(length);
          wait (rst_n === 1'b0);
          fall_time = $realtime;
          wait (rst_n === 1'b1);
          rise_time = $realtime;
          release_pclk = pclk_count;
        end
        begin
          #(start_time - 0.5 - $realtime);
          @(negedge pclk);
          apb_transfer(1'b1, ADDR_CTRL, 32'h1, data, error, waits);
          commit_edge = transfer_edge;
          commit_pclk = pclk_count;
          if (error !== 1'b0 || waits != 0) begin
            fail($sformatf("commit with COMMIT_FREE 1 during a core reset ends with pslverr %b after %0d wait states",
                           error, waits));
          end
          note_commit(0);

          // STATUS from the commit on
          reset_seen = 1'b0;
          for (reads = 1; ; reads++) begin
            read_status(status);
            where = {$sformatf("core reset of %0d cycles falling %.2f ns before a commit, ", length,
                               commit_edge - fall_time),
                     $sformatf("read %0d, %0d pclk cycles after the commit with rst_n %b", reads,
                               pclk_count - commit_pclk, rst_n)};
            if (status[16] && status[15:8] != 8'(gen_latest)) begin
              fail($sformatf("%s: STATUS %08h shows the core holding generation %0d, a batch took it", where, status,
                             status[15:8]));
            end
            if (status[15:8] == 8'h00 || status[15:8] == 8'(gen_latest)) begin
              reset_seen = 1'b1;
            end else if (status[15:8] != 8'(taken_gen)) begin
              fail($sformatf("%s: STATUS %08h, the core never took generation %0d", where, status, status[15:8]));
            end else if (reset_seen) begin
              fail($sformatf("%s: STATUS %08h shows generation %0d again after the reset's report or generation %0d",
                             where, status, taken_gen, gen_latest));
            end
            if (release_pclk >= 0 && pclk_count >= release_pclk + SETTLE_PCLK) begin
              break;
            end
          end
        end
      join
      if (!(fall_time < commit_edge && commit_edge < rise_time)) begin
        fail($sformatf("commit edge at %.3f ns outside the core reset from %.3f to %.3f ns", commit_edge, fall_time,
                       rise_time));
      end

      // the core holds the new setup
      expected = {8'h00, 6'h00, 2'b11, 8'(gen_latest), 8'(gen_latest)};
      if (status !== expected) begin
        fail($sformatf("core reset of %0d cycles with a commit in it: STATUS %08h, expected %08h", length, status,
                       expected));
      end
    end
    $display("cycle %0d: %0d commits inside a core reset after a batch took the setup before", cycle, COMMIT_TRIES);
  endtask

  // Every try commits a setup B into an empty core and resets the core, the fall of rst_n coming later from
  // try to try over two exchanges of the crossing after the commit, with resets of 24 to 39 cycles. From the
  // fall on, software writes the commit of the next setup C back to back until one is taken. The core's
  // reset has taken hold within four clk cycles of the fall (see Core reset). A refused commit whose setup
  // phase comes more than one pclk cycle after that shows B still pending once the reset had taken hold: B
  // must then reach the core after the reset, for the first batch, and C stay pending behind it. Otherwise
  // C was taken with B no longer pending, and the core must end holding C. A try that leaves C pending ends
  // with one more core reset, after which the core takes C, so that every try starts from a core that
  // holds one setup. The last try resets the core at once after the commit of batch 0's setup and commits
  // batch 1's in the reset, and the case's batches then show which setups they ran with.
  task automatic take_reset_sweep();
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] data;
    logic        error;
    int          waits;
    int          length;
    int          attempts;
    int          taken_gen;
    int          kept;
    bit          lost;
    bit          last_try;
    bit          late_refusal;
    real         commit_edge;
    real         fall_time;
    real         hold_time;
    real         setup_edge;
    real         accept_edge;

    stage_sweep_setup(0, 2 * TAKE_TRIES + 1);
    commit_batch(0);
    wait_core_setup("first commit");
    kept = 0;

    for (int try_index = 0; try_index <= TAKE_TRIES; try_index++) begin
      last_try = try_index == TAKE_TRIES;

      // a batch takes the core's setup, which leaves the core empty
      @(negedge clk);
      offer_assignment(0, 0, core_epoch, lost);
      if (lost) begin
        fail("first assignment lost without a core reset");
      end
      taken_gen = gen_latest;
      for (int poll = 0; ; poll++) begin
        read_status(status);
        if (status[16] === 1'b0) begin
          break;
        end
        if (poll == COPY_POLLS) begin
          fail($sformatf("STATUS %08h, CORE_VALID stays set after a batch took generation %0d", status, taken_gen));
        end
      end
      if (status[17] !== 1'b1 || status[15:8] != 8'(taken_gen)) begin
        fail($sformatf("STATUS %08h after a batch took generation %0d", status, taken_gen));
      end

      // B is committed into the empty core, C is staged, and the core is reset
      stage_sweep_setup(2 * try_index + 1, 2 * TAKE_TRIES + 1);
      commit_batch(0);
      commit_edge = transfer_edge;
      length = TAKE_SHORTEST + try_index % (TAKE_LONGEST - TAKE_SHORTEST + 1);
      if (!last_try) begin
        stage_sweep_setup(2 * try_index + 2, 2 * TAKE_TRIES + 1);
        fall_time = commit_edge + TAKE_LEAD_NS + TAKE_SPAN_NS * real'(try_index) / real'(TAKE_TRIES);
        if (fall_time > $realtime) begin
          #(fall_time - $realtime);
        end
      end
      request_core_reset(length);
      wait (rst_n === 1'b0);
      fall_time = $realtime;
      hold_time = fall_time + real'(READY_DROP_CYCLES) * period_ns;
      if (last_try) begin
        stage_setup(1);
      end

      // C back to back
      late_refusal = 1'b0;
      for (attempts = 1; ; attempts++) begin
        apb_transfer(1'b1, ADDR_CTRL, 32'h1, data, error, waits);
        if (waits != 0 || $isunknown(error)) begin
          fail($sformatf("commit around a core reset took %0d wait states, pslverr %b", waits, error));
        end
        if (error === 1'b0) begin
          break;
        end
        refused_commits++;
        setup_edge = transfer_edge - PCLK_NS;
        if (setup_edge > hold_time + PCLK_NS) begin
          late_refusal = 1'b1;
        end
        if (attempts == TAKE_ATTEMPTS) begin
          fail($sformatf("core reset of %0d cycles %.2f ns after the commit of generation %0d: %0d commits refused",
                         length, fall_time - commit_edge, gen_latest, attempts));
        end
      end
      note_commit(last_try ? 1 : 0);
      accept_edge = transfer_edge;
      if (last_try && !late_refusal) begin
        fail($sformatf("core reset at once after the commit of generation %0d: the next commit is taken at attempt %0d",
                       gen_before, attempts));
      end

      // nothing on the streams for a while after the release
      while (rst_n !== 1'b1) begin
        @(negedge pclk);
      end
      repeat (TAKE_SETTLE_PCLK) begin
        @(negedge pclk);
      end
      read_status(status);
      if (late_refusal) begin
        expected = {8'h00, 6'h00, 2'b01, 8'(gen_before), 8'(gen_latest)};
      end else begin
        expected = {8'h00, 6'h00, 2'b11, 8'(gen_latest), 8'(gen_latest)};
      end
      if (status !== expected) begin
        fail({$sformatf("core reset of %0d cycles falling %.2f ns after the commit of generation %0d, ", length,
                        fall_time - commit_edge, gen_before),
              $sformatf("the next commit taken at attempt %0d, %.2f ns after the fall, %s: ", attempts,
                        accept_edge - fall_time,
                        late_refusal ? "one refused after the reset had taken hold" : "none refused after the reset had taken hold"),
              $sformatf("STATUS %08h, expected %08h", status, expected)});
      end

      // the core holds B and C is pending: after one more reset the core takes C
      if (late_refusal) begin
        kept++;
        if (!last_try) begin
          request_core_reset(TAKE_SHORTEST);
          wait (rst_n === 1'b0);
          wait (rst_n === 1'b1);
          wait_core_setup("core reset with a commit pending");
        end
      end
    end
    $display("cycle %0d: %0d core resets after a commit into an empty core, the commit kept for the first batch in %0d",
             cycle, TAKE_TRIES + 1, kept);
  endtask

  // The reset comes in batch 0's drain, while the core holds the setup of the first held batch and the
  // next commit is pending. The pending setup is lost, and software commits it again.
  task automatic apb_reset_due(output bit due);
    due = commits_made == APB_RESET_HELD + 2 && results_finished < asg_started
       && (result_batch > 0 || result_beat >= beat_count[0] / 2);
  endtask

  task automatic apply_apb_reset();
    logic [31:0] data;
    logic [31:0] status;
    logic        error;
    int          waits;
    read_status(status);
    if (status[17] !== 1'b0 || status[16] !== 1'b1 || status[15:8] != 8'(gen_before)) begin
      fail($sformatf("STATUS %08h before the APB reset, expected COMMIT_FREE 0 and CORE_GEN %0d", status,
                     gen_before));
    end
    $display("cycle %0d: APB reset with batches %0d to %0d in the engine and generation %0d pending", cycle,
             results_finished, asg_started - 1, gen_latest);
    presetn = 1'b0;
    for (int edge_count = 1; edge_count <= PREADY_DROP_CYCLES + 2; edge_count++) begin
      @(negedge pclk);
      if (edge_count >= PREADY_DROP_CYCLES && pready !== 1'b0) begin
        fail($sformatf("pready is %b %0d pclk cycles after presetn fell", pready, edge_count));
      end
    end
    presetn = 1'b1;

    // a write in the first cycle after the reset, which pready must hold off
    apb_transfer(1'b1, ADDR_BATCH, 32'h0001_0001, data, error, waits);
    if (error !== 1'b0) begin
      fail("write after the APB reset ends with pslverr");
    end
    if (waits < PREADY_HOLD_CYCLES - 1) begin
      fail($sformatf("write after the APB reset took %0d wait states", waits));
    end
    shadow_batch = 32'h0001_0001;
    for (int pair = 0; pair < 4; pair++) begin
      shadow_scale[pair] = SCALE_RESET;
    end
    staged_batch = -1;
    expect_registers();

    // the pending setup is lost and the core keeps the one it holds
    commit_gen   = 0;
    commits_made = commits_made - 1;
    commit_cycle[commits_made] = -1;
    gen_latest   = gen_before;
    gen_before   = -1;
    read_status(status);
    if (status[17] !== 1'b1) begin
      fail($sformatf("STATUS %08h after the APB reset, expected COMMIT_FREE 1", status));
    end
    for (int poll = 0; !status[16]; poll++) begin
      if (poll == COPY_POLLS) begin
        fail("STATUS.CORE_VALID stays low after the APB reset");
      end
      read_status(status);
    end
    apb_reset_done = 1'b1;
  endtask

  task automatic register_checks();
    logic [31:0] status;
    logic [31:0] patterns [4];
    logic [31:0] bad_batch [6];
    logic [11:0] unmapped [7];

    // reset values
    reg_expect(ADDR_CTRL, 32'h0);
    expect_registers();
    read_status(status);
    if (status[31:24] != 8'h00 || status[17:16] != 2'b10) begin
      fail($sformatf("STATUS after reset is %08h", status));
    end

    // read and write
    reg_write(ADDR_BATCH, 32'h0001_0001);
    reg_expect(ADDR_BATCH, 32'h0001_0001);
    reg_write(ADDR_BATCH, 32'h0100_0080);
    reg_expect(ADDR_BATCH, 32'h0100_0080);
    reg_write(ADDR_BATCH, 32'hFE01_FF10);
    reg_expect(ADDR_BATCH, 32'h0001_0010);
    shadow_batch = 32'h0001_0010;
    patterns = '{32'h1234_ABCD, 32'hFEDC_5432, 32'h0000_FFFF, 32'hFFFF_0000};
    for (int pair = 0; pair < 4; pair++) begin
      reg_write(ADDR_SCALE01 + 12'(4 * pair), patterns[pair]);
      shadow_scale[pair] = patterns[pair];
    end
    expect_registers();

    // the two low address bits are ignored
    reg_expect(ADDR_BATCH | 12'h3, shadow_batch);
    reg_write(ADDR_SCALE01 | 12'h2, 32'h4040_C0C0);
    shadow_scale[0] = 32'h4040_C0C0;
    reg_expect(ADDR_SCALE01, shadow_scale[0]);

    // out-of-range setup
    bad_batch = '{32'h0001_0000, 32'h0001_0081, 32'h0001_00FF, 32'h0000_0001, 32'h0101_0001, 32'h01FF_00FF};
    foreach (bad_batch[index]) begin
      reg_refused(1'b1, ADDR_BATCH, bad_batch[index]);
      reg_expect(ADDR_BATCH, shadow_batch);
    end

    // unmapped addresses and STATUS writes
    unmapped = '{12'h018, 12'h01C, 12'h024, 12'h028, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      reg_refused(1'b0, unmapped[index], 32'h0);
      reg_refused(1'b1, unmapped[index], 32'hFFFF_FFFF);
    end
    reg_refused(1'b1, ADDR_STATUS, 32'hFFFF_FFFF);
    expect_registers();
    read_status(status);

    // a CTRL write without COMMIT commits nothing
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'h0);
    read_status(status);
    if (status[17:16] != 2'b10) begin
      fail($sformatf("STATUS %08h before the first commit, expected COMMIT_FREE 1 and CORE_VALID 0", status));
    end

    // with no batch running, the core takes the first commit and the second stays pending
    stage_setup(0);
    commit_batch(0);
    reg_expect(ADDR_CTRL, 32'h0);
    wait_core_setup("first commit");
    stage_setup(1);
    commit_batch(1);
    expect_pending("second commit with no batch");

    // a commit while COMMIT_FREE is 0 is refused and leaves the pending setup as it was
    for (int pair = 0; pair < 4; pair++) begin
      reg_write(ADDR_SCALE01 + 12'(4 * pair), patterns[pair]);
      shadow_scale[pair] = patterns[pair];
    end
    reg_write(ADDR_BATCH, 32'h0001_0010);
    shadow_batch = 32'h0001_0010;
    staged_batch = -1;
    reg_refused(1'b1, ADDR_CTRL, 32'h1);
    refused_commits++;
    reg_expect(ADDR_CTRL, 32'h0);
    expect_registers();
    expect_pending("refused commit");
  endtask

  task automatic finish_segment();
    logic [31:0] status;
    real         mean;
    int          mean_cycles;

    repeat (40) begin
      @(negedge pclk);
    end
    for (int poll = 0; ; poll++) begin
      read_status(status);
      if (status[31:24] == 8'(batches_since_reset)) begin
        break;
      end
      if (poll == COPY_POLLS) begin
        fail($sformatf("STATUS.BATCHES_DONE is %0d, expected %0d", status[31:24], batches_since_reset));
      end
    end

    // every commit has served its batch, so none is left in the core or pending
    for (int poll = 0; !(status[17] && !status[16]); poll++) begin
      if (poll == COPY_POLLS) begin
        fail($sformatf("STATUS %08h after the last batch, a setup is left over", status));
      end
      read_status(status);
    end

    if (core_reset_test && !core_reset_done) begin
      fail("the core reset was never applied");
    end
    if (apb_reset_test && !apb_reset_done) begin
      fail("the APB reset was never applied");
    end
    if (core_pulse_test && pulse_count != PULSE_SWEEP) begin
      fail($sformatf("%0d of %0d single-cycle core resets applied", pulse_count, PULSE_SWEEP));
    end
    if (try_refused || register_test) begin
      if (refused_commits == 0) begin
        fail("no commit was written while COMMIT_FREE was 0");
      end
      $display("%0d commits written while COMMIT_FREE was 0 were refused", refused_commits);
    end
    if (measure_batches) begin
      if (batch_total < 5) begin
        fail("the workload needs at least five batches");
      end
      mean = real'(last_beat_cycle[batch_total - 1] - last_beat_cycle[0]) / real'(batch_total - 1);
      mean_cycles = $rtoi(mean + 0.5);
      $display("FIGURE batch_cycles %0d", mean_cycles);
      if (mean_cycles > BATCH_CYCLES_LIMIT) begin
        fail($sformatf("batch_cycles %0d is above the specification's %0d", mean_cycles, BATCH_CYCLES_LIMIT));
      end
    end
    if (measure_total) begin
      $display("%s cycles %0d", test_name, last_beat_cycle[batch_total - 1] - first_asg_cycle);
    end
    $display("%s on %s: %0d batches checked in %0d cycles", test_name, case_name, batch_total, cycle);
  endtask

  task automatic run_segment();
    bit          due;
    logic [31:0] status;

    if (apb_reset_test && batch_total < APB_RESET_HELD + 2) begin
      fail($sformatf("the APB reset needs %0d batches", APB_RESET_HELD + 2));
    end

    // The sender offers every batch from the start. The first commit is held back, and so is the last one
    // where the batches before it leave pending commits to be refused.
    if (eager_sender) begin
      commit_hold[0] = 1'b1;
      if (batch_total >= 5) begin
        commit_hold[batch_total - 1] = 1'b1;
      end
    end

    // both resets together at the start
    // The readies may stay high for up to four cycles after rst_n falls, so nothing is offered before
    // the resets have been held for four pclk cycles.
    repeat (4) begin
      @(negedge pclk);
    end
    if (eager_sender) begin
      asg_started = batch_total;
    end
    driver_hold = 1'b0;
    presetn = 1'b1;
    core_release_request = 1'b1;
    repeat (PREADY_HOLD_CYCLES + 2) begin
      @(negedge pclk);
    end

    // nothing is committed yet, so the core holds no setup
    for (int poll = 0; poll < STARTUP_POLLS; poll++) begin
      read_status(status);
      if (status[17] !== 1'b1 || status[16] !== 1'b0) begin
        fail($sformatf("STATUS %08h after reset, expected COMMIT_FREE 1 and CORE_VALID 0", status));
      end
    end

    if (register_test) begin
      cycle_limit += 20000;
      register_checks();
    end
    if (core_reset_test) begin
      pending_core_reset();
    end
    if (pending_sweep) begin
      cycle_limit += PENDING_TRIES * 800;
      pending_reset_sweep();
    end
    if (commit_sweep) begin
      cycle_limit += COMMIT_TRIES * 800;
      commit_reset_sweep();
    end
    if (take_sweep) begin
      cycle_limit += (TAKE_TRIES + 1) * 1500;
      take_reset_sweep();
    end

    while (results_finished < batch_total) begin
      if (core_reset_test && !core_reset_done) begin
        core_reset_due(due);
        if (due) begin
          apply_core_reset();
          continue;
        end
      end
      if (apb_reset_test && !apb_reset_done) begin
        apb_reset_due(due);
        if (due) begin
          apply_apb_reset();
          continue;
        end
      end
      if (pulse_active) begin
        finish_core_pulse();
        continue;
      end
      release_batches();
      if (commits_made < batch_total && commit_allowed(commits_made)) begin
        if (commit_hold[commits_made]) begin
          hold_commit(commits_made);
        end else begin
          software_commit(commits_made);
        end
      end else begin
        read_status(status);
      end
    end
    finish_segment();
  endtask

  // sequencer
  initial begin : sequencer
    plan_segments();
    start_segment(0);
    for (int segment = 0; segment < segment_total; segment++) begin
      if (segment > 0) begin
        segment_index   = segment;
        restart_request = 1'b1;
        while (restart_request) begin
          @(negedge clk);
        end
      end
      run_segment();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
