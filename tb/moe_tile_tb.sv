module moe_tile_tb;

  import moe_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BYTE_BITS = 8 * TILE_ROWS;
  localparam int SUM_BITS = 32 * COLS_PER_TILE;
  localparam int WCOL_BITS = COL_BITS * TILE_ROWS;

  // cycles from a row-0 west input to its east output, to the north input it meets and to column 0 of south_sum
  localparam int EAST_LATENCY = COLS_PER_TILE;
  localparam int NORTH_LATENCY = 2;
  localparam int SOUTH_LATENCY = TILE_ROWS + 2;

  // The gate closes a few cycles after the last beat has left. The hold check waits far longer on purpose.
  localparam int SETTLE_CYCLES = 32;

  localparam int MAX_BEATS = 6000;
  localparam int MAX_CYCLES = 8000;
  localparam int MAX_ERRORS = 20;

  localparam logic [1:0] HOLD_NONE = 2'd0;
  localparam logic [1:0] HOLD_TAKE = 2'd1;
  localparam logic [1:0] HOLD_CHECK = 2'd2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  logic scan_out;

  logic [BYTE_BITS-1:0] west_act = '0;
  logic [BYTE_BITS-1:0] west_wgt = '0;
  logic [TILE_ROWS-1:0] west_valid = '0;
  logic [TILE_ROWS-1:0] west_bank = '0;
  logic [TILE_ROWS-1:0] west_wvalid = '0;
  logic [TILE_ROWS-1:0] west_wbank = '0;
  logic [WCOL_BITS-1:0] west_wcol = '0;
  logic [SUM_BITS-1:0] north_sum = '0;

  logic [BYTE_BITS-1:0] east_act;
  logic [BYTE_BITS-1:0] east_wgt;
  logic [TILE_ROWS-1:0] east_valid;
  logic [TILE_ROWS-1:0] east_bank;
  logic [TILE_ROWS-1:0] east_wvalid;
  logic [TILE_ROWS-1:0] east_wbank;
  logic [WCOL_BITS-1:0] east_wcol;
  logic [SUM_BITS-1:0] south_sum;

  moe_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .west_act    (west_act),
    .west_wgt    (west_wgt),
    .west_valid  (west_valid),
    .west_bank   (west_bank),
    .west_wvalid (west_wvalid),
    .west_wbank  (west_wbank),
    .west_wcol   (west_wcol),
    .east_act    (east_act),
    .east_wgt    (east_wgt),
    .east_valid  (east_valid),
    .east_bank   (east_bank),
    .east_wvalid (east_wvalid),
    .east_wbank  (east_wbank),
    .east_wcol   (east_wcol),
    .north_sum   (north_sum),
    .south_sum   (south_sum)
  );

  // Every beat is a slot, a weight beat, both or neither. The schedule holds the beat whose row 0 enters
  // in each cycle, the level of rst_n and the hold check.
  class tile_schedule;

    logic                 beat_valid  [MAX_BEATS];
    logic                 beat_bank   [MAX_BEATS];
    logic [BYTE_BITS-1:0] beat_act    [MAX_BEATS];
    logic [SUM_BITS-1:0]  beat_north  [MAX_BEATS];
    logic                 beat_wvalid [MAX_BEATS];
    logic                 beat_wbank  [MAX_BEATS];
    logic [COL_BITS-1:0]  beat_wcol   [MAX_BEATS];
    logic [BYTE_BITS-1:0] beat_wgt    [MAX_BEATS];
    logic [SUM_BITS-1:0]  beat_south  [MAX_BEATS];
    int beats;

    int         cycle_beat [MAX_CYCLES];
    logic       rst_level  [MAX_CYCLES];
    logic [1:0] hold_flag  [MAX_CYCLES];
    int         disturbed  [MAX_CYCLES];
    int cycles;

    // weights loaded since the last reset
    logic bank_known [2][COLS_PER_TILE];

    logic [31:0] seed;
    logic [31:0] count;

    function new(input logic [31:0] random_seed);
      seed = random_seed;
      count = '0;
      beats = 0;
      cycles = 0;
      forget();
    endfunction

    // random numbers
    function logic [31:0] lowbias32(input logic [31:0] value);
      logic [31:0] x;
      x = value;
      x = x ^ (x >> 16);
      x = x * 32'h7feb352d;
      x = x ^ (x >> 15);
      x = x * 32'h846ca68b;
      x = x ^ (x >> 16);
      return x;
    endfunction

    function logic [31:0] word();
      count = count + 1;
      return lowbias32(seed ^ lowbias32(count * 32'h9e3779b9));
    endfunction

    function int below(input int limit);
      return int'(word() % limit);
    endfunction

    function logic [BYTE_BITS-1:0] bytes();
      return {word(), word()};
    endfunction

    function logic [SUM_BITS-1:0] sums();
      return {word(), word(), word(), word()};
    endfunction

    function logic [BYTE_BITS-1:0] repeat_byte(input logic [7:0] value);
      return {TILE_ROWS{value}};
    endfunction

    // building
    function void forget();
      for (int bank = 0; bank < 2; bank++)
        for (int column = 0; column < COLS_PER_TILE; column++)
          bank_known[bank][column] = 1'b0;
    endfunction

    function logic bank_ready(input logic bank);
      for (int column = 0; column < COLS_PER_TILE; column++)
        if (!bank_known[bank][column])
          return 1'b0;
      return 1'b1;
    endfunction

    function void next_cycle(input int beat, input logic level, input logic [1:0] hold);
      if (cycles >= MAX_CYCLES)
        $fatal(1, "schedule longer than %0d cycles", MAX_CYCLES);
      cycle_beat[cycles] = beat;
      rst_level[cycles] = level;
      hold_flag[cycles] = hold;
      cycles++;
    endfunction

    function void add_beat(input logic valid, input logic bank, input logic [BYTE_BITS-1:0] act,
                           input logic [SUM_BITS-1:0] north, input logic wvalid, input logic wbank,
                           input logic [COL_BITS-1:0] wcol, input logic [BYTE_BITS-1:0] wgt);
      if (beats >= MAX_BEATS)
        $fatal(1, "more than %0d beats", MAX_BEATS);
      if (wvalid && int'(wcol) < COLS_PER_TILE)
        bank_known[wbank][wcol] = 1'b1;
      if (valid && !bank_ready(bank))
        $fatal(1, "slot on bank %0d before its weights", bank);
      beat_valid[beats] = valid;
      beat_bank[beats] = bank;
      beat_act[beats] = act;
      beat_north[beats] = north;
      beat_wvalid[beats] = wvalid;
      beat_wbank[beats] = wbank;
      beat_wcol[beats] = wcol;
      beat_wgt[beats] = wgt;
      next_cycle(beats, 1'b1, HOLD_NONE);
      beats++;
    endfunction

    function void add_slot(input logic bank, input logic [BYTE_BITS-1:0] act, input logic [SUM_BITS-1:0] north);
      add_beat(1'b1, bank, act, north, 1'b0, 1'b0, '0, '0);
    endfunction

    function void add_random_slot(input logic bank);
      add_slot(bank, bytes(), sums());
    endfunction

    function void add_weight(input logic bank, input int column, input logic [BYTE_BITS-1:0] wgt);
      add_beat(1'b0, 1'b0, '0, '0, 1'b1, bank, COL_BITS'(column), wgt);
    endfunction

    // all sixteen columns of a group; the tile keeps the first COLS_PER_TILE
    function void add_group(input logic bank);
      for (int column = 0; column < COLS; column++)
        add_weight(bank, column, bytes());
    endfunction

    // no beats; with hold set, every output must stay still after the settle time while the data inputs toggle
    function void add_gap(input int length, input logic hold);
      for (int n = 0; n < length; n++) begin
        if (!hold || n < SETTLE_CYCLES)
          next_cycle(-1, 1'b1, HOLD_NONE);
        else
          next_cycle(-1, 1'b1, n == SETTLE_CYCLES ? HOLD_TAKE : HOLD_CHECK);
      end
    endfunction

    // rst_n low for some cycles from now, whatever is in flight, then one cycle high while the tile's
    // own reset stage still holds; the next beat is the first one the tile can take
    function void add_reset(input int low_cycles);
      for (int n = 0; n <= low_cycles; n++)
        next_cycle(-1, n == low_cycles, HOLD_NONE);
      forget();
    endfunction

    // the tile's own reset stage, one flop after rst_n
    function logic tile_in_reset(input int n);
      return n <= 0 || !rst_level[n-1];
    endfunction

    // expected sums in schedule order, where a weight beat lands before the slot of the same beat
    function void prepare();
      logic [BYTE_BITS-1:0] bank_column [2][COLS_PER_TILE];
      int last;
      for (int bank = 0; bank < 2; bank++)
        for (int column = 0; column < COLS_PER_TILE; column++)
          bank_column[bank][column] = '0;

      for (int beat = 0; beat < beats; beat++) begin
        if (!beat_valid[beat]) begin
          beat_bank[beat] = 1'(word());
          beat_act[beat] = bytes();
          beat_north[beat] = sums();
        end
        if (!beat_wvalid[beat]) begin
          beat_wbank[beat] = 1'(word());
          beat_wcol[beat] = COL_BITS'(word());
          beat_wgt[beat] = bytes();
        end
        if (beat_wvalid[beat] && int'(beat_wcol[beat]) < COLS_PER_TILE)
          bank_column[beat_wbank[beat]][beat_wcol[beat]] = beat_wgt[beat];
        beat_south[beat] = '0;
        if (beat_valid[beat]) begin
          for (int column = 0; column < COLS_PER_TILE; column++) begin
            logic [31:0] total;
            total = beat_north[beat][32*column +: 32];
            for (int row = 0; row < TILE_ROWS; row++) begin
              int product;
              product = int'($signed(beat_act[beat][8*row +: 8])) *
                        int'($signed(bank_column[beat_bank[beat]][column][8*row +: 8]));
              total = total + 32'(product);
            end
            beat_south[beat][32*column +: 32] = total;
          end
        end
      end

      // latest cycle at or before n in which the tile was in reset or its inputs were cut
      last = -1;
      for (int n = 0; n < cycles; n++) begin
        if (tile_in_reset(n) || !rst_level[n])
          last = n;
        disturbed[n] = last;
      end
    endfunction

    // tests
    function void basic();
      add_reset(8);

      // both banks, with the tile's columns at the extremes of INT8 in bank 1
      add_group(1'b0);
      add_weight(1'b1, 0, repeat_byte(8'h80));
      add_weight(1'b1, 1, repeat_byte(8'h7f));
      add_weight(1'b1, 2, bytes());
      add_weight(1'b1, 3, {TILE_ROWS/2{16'h7f80}});
      for (int column = COLS_PER_TILE; column < COLS; column++)
        add_weight(1'b1, column, bytes());
      add_slot(1'b1, repeat_byte(8'h80), '0);
      add_slot(1'b1, repeat_byte(8'h7f), '0);
      add_slot(1'b1, repeat_byte(8'h80), {32'h7fffffff, 32'hffffffff, 32'h80000000, 32'h7fffc000});
      for (int slot = 0; slot < 64; slot++)
        add_random_slot(1'(word()));
      add_gap(4, 1'b0);

      // a weight beat reaches each element together with the slot of the same beat
      for (int slot = 0; slot < 48; slot++)
        add_beat(1'b1, 1'(word()), bytes(), sums(), 1'b1, 1'(word()),
                 COL_BITS'(below(COLS_PER_TILE)), bytes());

      // beats for the columns of later tiles pass through and leave the banks alone
      for (int slot = 0; slot < 48; slot++)
        add_beat(1'b1, 1'(slot), bytes(), sums(), 1'b1, 1'(word()),
                 COL_BITS'(COLS_PER_TILE + below(COLS - COLS_PER_TILE)), bytes());

      // back to back groups, with a bubble in each
      for (int group = 0; group < 6; group++) begin
        add_group(1'(group));
        add_gap(1, 1'b0);
        for (int slot = 0; slot < 5 + group; slot++)
          add_random_slot(1'(group));
      end
      add_gap(SETTLE_CYCLES + 8, 1'b1);
    endfunction

    // DR-7: every beat below reaches the tile after its clock has stopped
    function void idle();
      add_reset(8);
      add_gap(SETTLE_CYCLES + 8, 1'b1);

      for (int column = 0; column < COLS_PER_TILE; column++) begin
        add_weight(1'b0, column, bytes());
        add_gap(SETTLE_CYCLES + 4, 1'b1);
      end
      for (int column = 0; column < COLS_PER_TILE; column++) begin
        add_weight(1'b1, COLS_PER_TILE - 1 - column, bytes());
        add_weight(1'b1, COLS_PER_TILE + column, bytes());
        add_gap(SETTLE_CYCLES + 4, 1'b1);
      end

      add_random_slot(1'b0);
      add_gap(SETTLE_CYCLES + 4, 1'b1);
      add_random_slot(1'b1);
      add_gap(SETTLE_CYCLES + 4, 1'b1);

      // a column rewritten alone, then used after another gap
      add_weight(1'b0, 2, bytes());
      add_gap(SETTLE_CYCLES + 4, 1'b1);
      for (int slot = 0; slot < 8; slot++)
        add_random_slot(1'(slot));
      add_gap(SETTLE_CYCLES + 4, 1'b1);

      // gaps on both sides of the moment the clock stops
      for (int gap = 0; gap < 30; gap++) begin
        add_weight(1'(gap), below(COLS_PER_TILE), bytes());
        add_random_slot(1'(gap));
        add_gap(gap, 1'b0);
      end
      add_gap(SETTLE_CYCLES + 8, 1'b1);
    endfunction

    function void reset();
      add_reset(8);
      add_group(1'b0);
      add_group(1'b1);

      // reset in full traffic; the first beat after it comes in the first cycle the tile is out of reset
      for (int beat = 0; beat < 37; beat++)
        add_beat(1'b1, 1'(beat / 4), bytes(), sums(), 1'b1, 1'(word()),
                 COL_BITS'(below(COLS)), bytes());
      add_reset(3);
      add_group(1'b1);
      add_random_slot(1'b1);
      add_group(1'b0);
      for (int slot = 0; slot < 16; slot++)
        add_random_slot(1'(slot));

      // reset while a lone weight load and a slot are in flight
      add_weight(1'b0, 0, bytes());
      add_random_slot(1'b1);
      add_gap(2, 1'b0);
      add_reset(1);
      for (int column = 0; column < COLS_PER_TILE; column++)
        add_weight(1'b0, column, bytes());
      add_random_slot(1'b0);

      // reset while idle, then a held gap, then traffic
      add_gap(SETTLE_CYCLES + 8, 1'b1);
      add_reset(5);
      add_gap(SETTLE_CYCLES + 8, 1'b1);
      add_group(1'b1);
      for (int slot = 0; slot < 12; slot++)
        add_random_slot(1'b1);
      add_gap(SETTLE_CYCLES + 8, 1'b1);
    endfunction

    function void random();
      int total;
      int reset_segment;
      total = 0;
      reset_segment = 4 + below(8);
      add_reset(4 + below(8));
      for (int segment = 0; total < 3000; segment++) begin
        int length;
        int slot_share;
        int weight_share;
        int low_columns;
        length = 1 + below(240);
        slot_share = below(5) * 25;
        weight_share = below(5) * 25;
        low_columns = 50 + below(3) * 25;
        for (int beat = 0; beat < length; beat++) begin
          logic wvalid;
          logic wbank;
          int wcol;
          logic bank;
          wvalid = below(100) < weight_share;
          wbank = 1'(word());
          wcol = below(100) < low_columns ? below(COLS_PER_TILE) : below(COLS);
          if (wvalid && wcol < COLS_PER_TILE)
            bank_known[wbank][wcol] = 1'b1;
          bank = 1'(word());
          if (!bank_ready(bank))
            bank = !bank;
          add_beat(below(100) < slot_share && bank_ready(bank), bank, bytes(), sums(),
                   wvalid, wbank, COL_BITS'(wcol), bytes());
        end
        total += length;
        if (segment == reset_segment)
          add_reset(1 + below(4));
        else if (below(4) == 0)
          add_gap(SETTLE_CYCLES + 2 + below(8), 1'b1);
        else
          add_gap(below(SETTLE_CYCLES), 1'b0);
      end
      add_gap(SETTLE_CYCLES + 8, 1'b1);
    endfunction

    // slots and weight beats every cycle, groups of sixteen slots alternating banks
    function void workload();
      add_reset(8);
      add_group(1'b0);
      for (int group = 0; group < 256; group++)
        for (int column = 0; column < COLS; column++)
          add_beat(1'b1, 1'(group), bytes(), sums(), 1'b1, 1'(group + 1), COL_BITS'(column),
                   bytes());
      add_gap(SETTLE_CYCLES + 8, 1'b1);
    endfunction

  endclass

  tile_schedule schedule;

  string test_name = "basic";
  int errors = 0;
  int checks = 0;
  int slots_checked = 0;
  int cycle = 0;

  // reporting
  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // a beat driven in cycle m shows on the east outputs in cycle m + EAST_LATENCY unless the tile's
  // reset cleared the valid bits on the way
  function automatic int east_beat(input int n, input int row);
    int m;
    m = n - EAST_LATENCY;
    if (m - row < 0 || !schedule.rst_level[m])
      return -1;
    for (int k = m; k < n; k++)
      if (schedule.tile_in_reset(k))
        return -1;
    return schedule.cycle_beat[m - row];
  endfunction

  function automatic void check_east(input int row, input int beat);
    logic valid;
    logic wvalid;
    valid = beat >= 0 ? schedule.beat_valid[beat] : 1'b0;
    wvalid = beat >= 0 ? schedule.beat_wvalid[beat] : 1'b0;
    checks++;
    if (east_valid[row] !== valid || east_wvalid[row] !== wvalid)
      fail($sformatf("row %0d east_valid %b east_wvalid %b, expected %b %b", row, east_valid[row],
                     east_wvalid[row], valid, wvalid));
    if (valid) begin
      checks++;
      if (east_act[8*row +: 8] !== schedule.beat_act[beat][8*row +: 8] || east_bank[row] !== schedule.beat_bank[beat])
        fail($sformatf("beat %0d row %0d east act %h bank %b, expected %h %b", beat, row,
                       east_act[8*row +: 8], east_bank[row], schedule.beat_act[beat][8*row +: 8], schedule.beat_bank[beat]));
    end
    if (wvalid) begin
      logic [COL_BITS-1:0] wcol;
      wcol = schedule.beat_wcol[beat] - COL_BITS'(COLS_PER_TILE);
      checks++;
      if (east_wgt[8*row +: 8] !== schedule.beat_wgt[beat][8*row +: 8] || east_wbank[row] !== schedule.beat_wbank[beat] ||
          east_wcol[COL_BITS*row +: COL_BITS] !== wcol)
        fail($sformatf("beat %0d row %0d east wgt %h wbank %b wcol %0d, expected %h %b %0d", beat, row,
                       east_wgt[8*row +: 8], east_wbank[row], east_wcol[COL_BITS*row +: COL_BITS],
                       schedule.beat_wgt[beat][8*row +: 8], schedule.beat_wbank[beat], wcol));
    end
  endfunction

  function automatic void check_south(input int n, input int column);
    int m;
    int beat;
    m = n - SOUTH_LATENCY - column;
    if (m < 0 || schedule.disturbed[n-1] >= m)
      return;
    beat = schedule.cycle_beat[m];
    if (beat < 0 || !schedule.beat_valid[beat])
      return;
    checks++;
    if (column == 0)
      slots_checked++;
    if (south_sum[32*column +: 32] !== schedule.beat_south[beat][32*column +: 32])
      fail($sformatf("beat %0d column %0d south_sum %h, expected %h", beat, column,
                     south_sum[32*column +: 32], schedule.beat_south[beat][32*column +: 32]));
  endfunction

  // Inputs change at the falling edge and outputs are read there, which keeps the bench clear of the
  // gated clock's delta cycles. Row r takes the beat of cycle n - r in cycle n.
  task automatic run_schedule();
    logic [BYTE_BITS-1:0] held_act;
    logic [BYTE_BITS-1:0] held_wgt;
    logic [TILE_ROWS-1:0] held_bank;
    logic [TILE_ROWS-1:0] held_wbank;
    logic [WCOL_BITS-1:0] held_wcol;
    logic [SUM_BITS-1:0] held_sum;
    for (int n = 0; n < schedule.cycles; n++) begin
      @(negedge clk);
      cycle = n;

      // outputs of this cycle
      if (n >= 2) begin
        for (int row = 0; row < TILE_ROWS; row++)
          check_east(row, east_beat(n, row));
        for (int column = 0; column < COLS_PER_TILE; column++)
          check_south(n, column);
      end
      if (schedule.hold_flag[n] == HOLD_TAKE) begin
        held_act = east_act;
        held_wgt = east_wgt;
        held_bank = east_bank;
        held_wbank = east_wbank;
        held_wcol = east_wcol;
        held_sum = south_sum;
      end
      if (schedule.hold_flag[n] == HOLD_CHECK) begin
        checks++;
        if (east_act !== held_act || east_wgt !== held_wgt || east_bank !== held_bank ||
            east_wbank !== held_wbank || east_wcol !== held_wcol || south_sum !== held_sum)
          fail("outputs moved during an idle gap");
      end

      // inputs of this cycle
      for (int row = 0; row < TILE_ROWS; row++) begin
        int beat;
        beat = schedule.rst_level[n] && n - row >= 0 ? schedule.cycle_beat[n - row] : -1;
        if (beat >= 0) begin
          west_act[8*row +: 8] = schedule.beat_act[beat][8*row +: 8];
          west_wgt[8*row +: 8] = schedule.beat_wgt[beat][8*row +: 8];
          west_valid[row] = schedule.beat_valid[beat];
          west_bank[row] = schedule.beat_bank[beat];
          west_wvalid[row] = schedule.beat_wvalid[beat];
          west_wbank[row] = schedule.beat_wbank[beat];
          west_wcol[COL_BITS*row +: COL_BITS] = schedule.beat_wcol[beat];
        end
        else begin
          west_act[8*row +: 8] = 8'(schedule.word());
          west_wgt[8*row +: 8] = 8'(schedule.word());
          west_valid[row] = 1'b0;
          west_bank[row] = 1'(schedule.word());
          west_wvalid[row] = 1'b0;
          west_wbank[row] = 1'(schedule.word());
          west_wcol[COL_BITS*row +: COL_BITS] = COL_BITS'(schedule.word());
        end
      end
      for (int column = 0; column < COLS_PER_TILE; column++) begin
        int beat;
        beat = schedule.rst_level[n] && n - NORTH_LATENCY - column >= 0 ? schedule.cycle_beat[n - NORTH_LATENCY - column] : -1;
        if (beat >= 0 && schedule.beat_valid[beat])
          north_sum[32*column +: 32] = schedule.beat_north[beat][32*column +: 32];
        else
          north_sum[32*column +: 32] = schedule.word();
      end
      rst_n = schedule.rst_level[n];
    end
  endtask

  // clock, watchdog and run
  realtime high_time;
  realtime low_time;

  initial begin
    real period_ns;
    int period_ps;
    int seed;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_time = real'(period_ps / 2) / 1000.0;
    low_time = real'(period_ps - period_ps / 2) / 1000.0;
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    schedule = new(32'(seed) ^ 32'h5bd1e995);

    case (test_name)
      "basic": schedule.basic();
      "idle": schedule.idle();
      "reset": schedule.reset();
      "random": schedule.random();
      "workload": schedule.workload();
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    schedule.prepare();

    fork
      forever begin
        #(low_time) clk = 1'b1;
        #(high_time) clk = 1'b0;
      end
      begin
        repeat (schedule.cycles + 100) @(posedge clk);
        $display("ERROR watchdog after %0d cycles", schedule.cycles + 100);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    run_schedule();
    if (errors == 0) begin
      $display("%s: %0d checks, %0d slots, %0d cycles", test_name, checks, slots_checked, schedule.cycles);
      $display("BENCH PASS");
    end
    else begin
      $display("%s: %0d errors in %0d checks", test_name, errors, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
