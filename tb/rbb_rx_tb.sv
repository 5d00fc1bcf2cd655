// Directed testbench of one rbb_rx partition at its own ports. LANES is the partition's: the
// sign-off runs keep 24, the RTL's default, and scripts/bench_lanes.sh sets both to another width.
module rbb_rx_tb #(
  parameter int LANES = 24
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SYMBOL = 1016;
  localparam int PASSES = (SYMBOL + LANES - 1) / LANES;
  localparam int PASS_CYCLES = 255;
  localparam int SEARCH_OVERHEAD = 18;
  localparam int HOP = 9;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int FAILURE_LIMIT = 20;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_ACQ_START = 4'd2;
  localparam logic [3:0] OP_FREQ = 4'd4;
  localparam logic [3:0] OP_PHASE = 4'd5;
  localparam logic [3:0] OP_TRACK_START = 4'd3;
  localparam logic [3:0] OP_SLIP = 4'd6;
  localparam logic [3:0] OP_WINDOW = 4'd7;
  localparam logic [3:0] OP_STS_START = 4'd8;
  localparam logic [3:0] OP_TAPREQ = 4'd9;
  localparam logic [3:0] OP_CLEAR = 4'd10;
  localparam logic [3:0] OP_ABORT = 4'd11;
  localparam logic [3:0] OP_SEARCH = 4'd12;

  localparam logic [1:0] KIND_SUM_LAG = 2'd0;
  localparam logic [1:0] KIND_SUM_DISC = 2'd1;
  localparam logic [1:0] KIND_SLOT = 2'd2;
  localparam logic [1:0] KIND_POLL = 2'd3;

  // Preamble code of the test cases
  localparam logic [31:0] CODE [8] = '{32'h7c3cc041, 32'h01177044, 32'h3c3040d4, 32'h14573c47,
                                       32'h535304d0, 32'hd4c441c1, 32'h0010007d, 32'h1f033007};

  // Ports
  logic        core_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        core_ingress_rst_n = 1'b0;
  logic        adc_rst_n = 1'b0;
  logic [23:0] adc_sample = '0;
  logic        ctl_valid = 1'b0;
  logic [3:0]  ctl_op = '0;
  logic [15:0] ctl_arg = '0;
  logic [31:0] ctl_data = '0;
  logic        bnd_valid = 1'b0;
  logic [31:0] bnd_index = '0;
  logic        sts_valid = 1'b0;
  logic        sts_chip = 1'b0;
  logic        rpt_in_valid = 1'b0;
  logic [1:0]  rpt_in_kind = '0;
  logic [11:0] rpt_in_tag = '0;
  logic [35:0] rpt_in_data = '0;
  logic        rpt_out_valid;
  logic [1:0]  rpt_out_kind;
  logic [11:0] rpt_out_tag;
  logic [35:0] rpt_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [6:0]  scan_in = '0;
  logic [6:0]  scan_out;

  rbb_rx dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .core_ingress_rst_n (core_ingress_rst_n),
    .adc_clk            (adc_clk),
    .adc_rst_n          (adc_rst_n),
    .adc_sample         (adc_sample),
    .ctl_valid          (ctl_valid),
    .ctl_op             (ctl_op),
    .ctl_arg            (ctl_arg),
    .ctl_data           (ctl_data),
    .bnd_valid          (bnd_valid),
    .bnd_index          (bnd_index),
    .sts_valid          (sts_valid),
    .sts_chip           (sts_chip),
    .rpt_in_valid       (rpt_in_valid),
    .rpt_in_kind        (rpt_in_kind),
    .rpt_in_tag         (rpt_in_tag),
    .rpt_in_data        (rpt_in_data),
    .rpt_out_valid      (rpt_out_valid),
    .rpt_out_kind       (rpt_out_kind),
    .rpt_out_tag        (rpt_out_tag),
    .rpt_out_data       (rpt_out_data),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  string  test_name = "";
  int     failures = 0;
  longint core_cycle = 0;
  int     adc_words = 0;
  bit     adc_running = 1'b0;
  bit     adc_random = 1'b0;
  bit     adc_narrow = 1'b0;
  bit     adc_recording = 1'b0;
  logic [23:0] adc_record [$];
  int     plant_base = 0;
  int     plant_chips = 0;
  logic [15:0] plant_pattern = '0;
  logic [23:0] adc_constant = '0;
  logic [31:0] lfsr = 32'h1234_5678;
  int     returns = 0;
  logic [35:0] last_return = '0;
  bit     recording = 1'b0;
  logic [35:0] recorded [$];

  function automatic real clock_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.8903;
    return period;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("ERROR [%s] cycle %0d: %s", test_name, core_cycle, message);
  endfunction

  initial begin : core_clock
    real half_period;
    half_period = clock_period() / 2.0;
    forever #(half_period) core_clk = ~core_clk;
  end

  initial begin : adc_clock
    real half_period;
    half_period = 2.0032 * clock_period() / 0.8903 / 2.0;
    #0.3;
    forever #(half_period) adc_clk = ~adc_clk;
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
      finish_run();
    end
    if (rpt_out_valid === 1'b1) begin
      returns++;
      last_return = rpt_out_data;
      if (recording)
        recorded.push_back(rpt_out_data);
    end
    collect_check_errors();
    if (failures >= FAILURE_LIMIT)
      finish_run();
  end

  // Report chain and flags at the partition's ports
  int check_errors;
  int check_errors_seen = 0;

  rbb_rx_port_check u_port_check (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .core_ingress_rst_n (core_ingress_rst_n),
    .ctl_valid          (ctl_valid),
    .ctl_op             (ctl_op),
    .ctl_arg            (ctl_arg),
    .rpt_in_valid       (rpt_in_valid),
    .rpt_in_kind        (rpt_in_kind),
    .rpt_in_tag         (rpt_in_tag),
    .rpt_in_data        (rpt_in_data),
    .rpt_out_valid      (rpt_out_valid),
    .rpt_out_kind       (rpt_out_kind),
    .rpt_out_tag        (rpt_out_tag),
    .rpt_out_data       (rpt_out_data),
    .search_cycles      (PASSES * 254),
    .errors             (check_errors)
  );

  function automatic void collect_check_errors();
    if (check_errors > check_errors_seen) begin
      failures += check_errors - check_errors_seen;
      check_errors_seen = check_errors;
    end
  endfunction

  // ADC words: two samples each, I in the low six bits of each half
  always @(negedge adc_clk) begin
    if (adc_running) begin
      if (adc_random) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        adc_sample <= code_planted(planted(adc_narrow ? narrow_word(lfsr[23:0]) : lfsr[23:0], 2 * adc_record.size()),
                                   2 * adc_record.size());
      end else begin
        adc_sample <= adc_constant;
      end
      adc_words++;
    end
  end

  // Three random bits per rail, so that a symbol's power stays well below saturation
  function automatic logic [23:0] narrow_word(logic [23:0] bits);
    logic [23:0] word;
    for (int rail = 0; rail < 4; rail++)
      word[6*rail +: 6] = {{3{bits[6*rail+2]}}, bits[6*rail +: 3]};
    return word;
  endfunction

  // An STS sequence at lag PLANT_LAG over the noise, so that the peak depends on every chip
  localparam int PLANT_LAG = 5;

  function automatic logic [23:0] planted(logic [23:0] word, int index);
    for (int half = 0; half < 2; half++) begin
      int offset;
      offset = index + half - plant_base;
      if (offset >= 0 && offset < 8 * plant_chips && offset % 8 == PLANT_LAG)
        word[12*half +: 12] = plant_pattern[offset / 8] ? {6'd10, -6'sd20} : {-6'sd10, 6'd20};
    end
    return word;
  endfunction

  // Word w of the stream is the port value at the w-th rising edge with the ADC reset high
  always @(posedge adc_clk) begin
    if (adc_recording && adc_rst_n === 1'b1)
      adc_record.push_back(adc_sample);
  end

  function automatic int recorded_rail(int index, bit q);
    logic [23:0] word;
    word = adc_record[index / 2];
    return int'($signed(word[12 * (index % 2) + 6 * q +: 6]));
  endfunction

  // Core-side helpers. Inputs change after a rising edge and are taken at the next one.
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic request(logic [3:0] op, logic [15:0] arg, logic [31:0] data);
    @(posedge core_clk);
    ctl_valid <= 1'b1;
    ctl_op <= op;
    ctl_arg <= arg;
    ctl_data <= data;
    @(posedge core_clk);
    ctl_valid <= 1'b0;
    ctl_op <= '0;
  endtask

  task automatic chain_word(logic [1:0] kind, logic [11:0] tag, logic [35:0] data, output logic [35:0] result);
    int seen;
    @(posedge core_clk);
    seen = returns;
    rpt_in_valid <= 1'b1;
    rpt_in_kind <= kind;
    rpt_in_tag <= tag;
    rpt_in_data <= data;
    @(posedge core_clk);
    rpt_in_valid <= 1'b0;
    repeat (HOP + 2) begin
      @(posedge core_clk);
      if (returns > seen)
        break;
    end
    if (returns == seen)
      fail($sformatf("no chain word returned within %0d cycles", HOP + 2));
    result = last_return;
  endtask

  task automatic poll(output logic [6:0] flags);
    logic [35:0] result;
    chain_word(KIND_POLL, '0, {36{1'b1}}, result);
    flags = result[6:0];
  endtask

  task automatic slot(logic [3:0] item, output logic [35:0] value);
    chain_word(KIND_SLOT, {4'd0, item, 4'd0}, '0, value);
  endtask

  // TAPREQ, then the holding register once flag 5 reports it
  task automatic read_tap(bit preamble, int address, output logic [31:0] value);
    logic [6:0]  flags;
    logic [35:0] item;
    request(OP_TAPREQ, {5'd0, preamble, 10'(address)}, '0);
    cycles(2);
    poll(flags);
    if (!flags[5]) begin
      logic [6:0] again;
      cycles(20);
      poll(again);
      fail($sformatf("tap holding register not valid after TAPREQ of set %0d tap %0d (flags %b, later %b)",
                     preamble, address, flags, again));
    end
    slot(4'd0, item);
    value = item[31:0];
  endtask

  task automatic wait_flag(int bit_number, int limit, output longint waited);
    logic [6:0] flags;
    longint start;
    start = core_cycle;
    flags = '0;
    while (!flags[bit_number] && core_cycle - start < limit) begin
      poll(flags);
      cycles(20);
    end
    waited = core_cycle - start;
    if (!flags[bit_number])
      fail($sformatf("ready flag %0d not set within %0d cycles", bit_number, limit));
  endtask

  // Resets: core and ingress first, then the ADC side, as the top releases them
  task automatic reset_partition();
    core_rst_n <= 1'b0;
    core_ingress_rst_n <= 1'b0;
    adc_rst_n <= 1'b0;
    cycles(24);
    core_rst_n <= 1'b1;
    core_ingress_rst_n <= 1'b1;
    @(negedge adc_clk);
    adc_rst_n <= 1'b1;
    adc_running = 1'b1;
    cycles(8);
  endtask

  // Sample index that the stream has about reached, for choosing start indexes ahead of it
  function automatic int sample_estimate();
    return 2 * adc_words;
  endfunction

  function automatic int code_chip(int chip);
    logic [1:0] bits;
    bits = CODE[chip / 16][2 * (chip % 16) +: 2];
    case (bits)
      2'b01: return 1;
      2'b11: return -1;
      default: return 0;
    endcase
  endfunction

  // Rotation as the specification states it, from the quarter-wave table
  function automatic int quarter_wave(int position);
    return $rtoi($floor(127.0 * $sin(2.0 * 3.14159265358979 * position / 256.0) + 0.5));
  endfunction

  function automatic int table_sine(int angle);
    int position;
    position = angle & 63;
    case ((angle >> 6) & 3)
      0: return quarter_wave(position);
      1: return quarter_wave(64 - position);
      2: return -quarter_wave(position);
      default: return -quarter_wave(64 - position);
    endcase
  endfunction

  function automatic int saturate6(int value);
    if (value > 31)
      return 31;
    if (value < -32)
      return -32;
    return value;
  endfunction

  function automatic int floor_shift7(int value);
    return (value >= 0) ? value / 128 : -((-value + 127) / 128);
  endfunction

  function automatic void rotate(int angle, int i, int q, output int rotated_i, output int rotated_q);
    int sine;
    int cosine;
    sine = table_sine(angle);
    cosine = table_sine((angle + 64) & 255);
    rotated_i = saturate6(floor_shift7(i * cosine + q * sine + 64));
    rotated_q = saturate6(floor_shift7(q * cosine - i * sine + 64));
  endfunction

  function automatic logic [31:0] tap_word(int i, int q);
    return {16'(q), 16'(i)};
  endfunction

  // Run: rotation of the sample at a PHASE index and saturation of the rotated sample
  task automatic run_rotation();
    int          origin;
    int          even_i;
    int          even_q;
    int          odd_i;
    int          odd_q;
    logic [31:0] value;
    logic [31:0] expected;
    logic [35:0] status;

    // Even samples I -32, odd samples I 31, Q 0. The start index is even, so tap 0 takes the
    // phase through the set lookup with the sine in the Booth digit of weight -32.
    adc_constant = {6'd0, 6'd31, 6'd0, 6'h20};
    reset_partition();
    cycles(40);
    request(OP_WRITE, 16'h0000, 32'd0);
    cycles(60);

    // A quarter turn from the start index on: one set lookup, then the running phase
    origin = (sample_estimate() + 400) & ~1;
    request(OP_ACQ_START, '0, 32'(origin));
    request(OP_FREQ, '0, 32'(origin));
    request(OP_PHASE, 16'h4000, 32'(origin));
    while (sample_estimate() < origin + 8 * SYMBOL + 200)
      cycles(100);
    request(OP_ABORT, '0, '0);
    cycles(20);

    rotate(8'h40, -32, 0, even_i, even_q);
    rotate(8'h40, 31, 0, odd_i, odd_q);
    for (int k = 0; k < 6; k++) begin
      int address;
      address = (k < 4) ? k : SYMBOL - 6 + k;
      read_tap(1'b0, address, value);
      expected = (address % 2 == 0) ? tap_word(8 * even_i, 8 * even_q) : tap_word(8 * odd_i, 8 * odd_q);
      if (value !== expected)
        fail($sformatf("acquisition tap %0d is %08h, expected %08h (8 rotated samples at a quarter turn)",
                       address, value, expected));
    end

    // nothing collided, nothing was abandoned
    slot(4'd2, status);
    if (status[3:0] != 4'd0)
      fail($sformatf("status item %09h after the acquisition, expected no flag", status));
    $display("[%s] taps at a quarter turn: even (%0d, %0d), saturated, odd (%0d, %0d)", test_name,
             8 * even_i, 8 * even_q, 8 * odd_i, 8 * odd_q);
  endtask

  // Results at positions first to last-1 of one set against the correlation of the frozen set
  // at lag base + position
  task automatic check_results(int first, int last, ref logic [31:0] taps [SYMBOL], input string what,
                               input bit result_set = 1'b1, input int base = 0);
    int          wrong;
    logic [31:0] value;
    wrong = 0;
    for (int lag = first; lag < last; lag++) begin
      int          sum_i;
      int          sum_q;
      logic [31:0] expected;
      sum_i = 0;
      sum_q = 0;
      for (int chip = 0; chip < 127; chip++) begin
        logic [31:0] tap_value;
        tap_value = taps[(base + lag + 8 * chip) % SYMBOL];
        sum_i += code_chip(chip) * int'($signed(tap_value[15:0]));
        sum_q += code_chip(chip) * int'($signed(tap_value[31:16]));
      end
      expected = {16'(sum_q >>> 7), 16'(sum_i >>> 7)};
      read_tap(result_set, lag, value);
      if (value !== expected) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("%s: result at %0d (lag %0d) is %08h, expected %08h", what, lag, (base + lag) % SYMBOL,
                         value, expected));
      end
    end
    if (wrong > 0)
      fail($sformatf("%s: %0d of %0d results differ", what, wrong, last - first));
  endtask

  // Run: a search held by pulls, checked lag by lag against the correlation of the frozen set
  task automatic run_search_hold();
    int          origin;
    longint      waited;
    longint      started;
    longint      search_cycles;
    int          pulls;
    logic [31:0] taps [SYMBOL];
    logic [31:0] value;
    logic [35:0] result;
    logic [35:0] status;
    logic [6:0]  flags;

    adc_random = 1'b1;
    reset_partition();
    cycles(40);
    for (int word = 0; word < 8; word++)
      request(OP_WRITE, 16'(16'h10 + word), CODE[word]);
    cycles(40);

    origin = (sample_estimate() + 400) & ~1;
    request(OP_ACQ_START, '0, 32'(origin));
    request(OP_FREQ, 16'h0123, 32'(origin));
    request(OP_PHASE, '0, 32'(origin));
    while (sample_estimate() < origin + 8 * SYMBOL)
      cycles(100);
    wait_flag(6, PASSES * PASS_CYCLES + 2000, waited);

    // The frozen set, and the first passes of the search that followed the accumulation. Its
    // first reads come right after the last accumulation writes.
    for (int tap = 0; tap < SYMBOL; tap++)
      read_tap(1'b0, tap, taps[tap]);
    check_results(0, 2 * LANES, taps, "search after the accumulation");

    // Tap powers of the frozen set, one bank after the other
    for (int tap = 0; tap < 16; tap++) begin
      longint power;
      power = longint'($signed(taps[tap][15:0])) * $signed(taps[tap][15:0]) +
              longint'($signed(taps[tap][31:16])) * $signed(taps[tap][31:16]);
      chain_word(KIND_SUM_LAG, 12'(tap), 36'd1000, result);
      if (result !== 36'(power + 1000))
        fail($sformatf("SUM_LAG of acquisition tap %0d added %0d, expected the power %0d of %08h", tap,
                       result - 36'd1000, power, taps[tap]));
    end

    // Search the frozen set again. During one pass with bit 3 of its number set, pulls keep
    // preamble bank 0 busy for longer than a pass, so the drain must wait and the search hold.
    request(OP_CLEAR, 16'h000F, '0);
    started = core_cycle;
    request(OP_SEARCH, '0, '0);
    cycles(10 * 254);
    pulls = 0;
    returns = 0;
    repeat (400) begin
      @(posedge core_clk);
      rpt_in_valid <= 1'b1;
      rpt_in_kind <= KIND_SUM_LAG;
      rpt_in_tag <= {1'b1, 1'b0, 10'(4 * (pulls % 254))};
      rpt_in_data <= '0;
      pulls++;
    end
    @(posedge core_clk);
    rpt_in_valid <= 1'b0;
    cycles(HOP + 2);
    if (returns != pulls)
      fail($sformatf("%0d pulls sent, %0d words returned", pulls, returns));

    // Pulls at the set being searched return 0 at once, flag a collision and leave the search
    chain_word(KIND_SUM_LAG, 12'd5, 36'h0_0000_0777, result);
    if (result !== 36'h0_0000_0777)
      fail($sformatf("SUM_LAG at the set being searched returned %09h, expected the data unchanged", result));
    read_tap(1'b0, 6, value);
    if (value !== 32'd0)
      fail($sformatf("TAPREQ at the set being searched gave %08h, expected 0", value));
    slot(4'd2, status);
    if (status[1] !== 1'b1)
      fail($sformatf("status item %09h after pulls at the set being searched, expected a report collision",
                     status));
    request(OP_CLEAR, 16'h0000, '0);
    flags = '0;
    while (!flags[6] && core_cycle - started < 2 * PASSES * PASS_CYCLES) begin
      poll(flags);
    end
    search_cycles = core_cycle - started;
    if (!flags[6])
      fail("the held search did not complete");
    else if (search_cycles > PASSES * PASS_CYCLES + SEARCH_OVERHEAD + pulls + 40)
      fail($sformatf("the held search took %0d cycles, more than %0d passes, %0d cycles of pulls and the poll",
                     search_cycles, PASSES, pulls));

    // the pass flag was never cleared, so later passes overran it
    slot(4'd2, status);
    if (status[2:0] != 3'b100)
      fail($sformatf("status item %09h after the search, expected the search overrun flag alone", status));
    request(OP_CLEAR, 16'h0004, '0);
    cycles(4);
    slot(4'd2, status);
    if (status[2:0] != 3'b000)
      fail($sformatf("status item %09h after CLEAR, expected no flag", status));

    check_results(0, SYMBOL, taps, "held search");
    $display("[%s] held search: %0d cycles with %0d pulls, %0d lags checked", test_name, search_cycles, pulls,
             SYMBOL);
  endtask

  // Run: tracking, boundary and the final CIR, checked position by position against the
  // correlation of the frozen preamble set. With held set, pulls keep acquisition bank 0 busy,
  // so each pass's drain waits and the next pass holds at its last chip with the reads of its
  // successor's first step not yet in the window. A pull gap ends each hold. The longer track
  // gives taps large enough that one wrong tap almost always shows in the shifted results.
  task automatic run_final_cir(bit held = 1'b0);
    int          origin;
    int          boundary;
    int          pulls;
    longint      requested;
    longint      ready;
    longint      waited;
    logic [31:0] taps [SYMBOL];
    localparam int PROMPT = 300;
    localparam int BASE = 701;

    adc_random = 1'b1;
    reset_partition();
    cycles(40);
    for (int word = 0; word < 8; word++)
      request(OP_WRITE, 16'(16'h10 + word), CODE[word]);
    cycles(40);

    // Start beyond index 8,191, so that the index compares use their upper bits
    origin = (sample_estimate() + 400) & ~1;
    if (origin < 8400)
      origin = 8400;
    boundary = origin + (held ? 24 : 3) * SYMBOL + 300;
    request(OP_TRACK_START, 16'(PROMPT), 32'(origin));
    request(OP_WINDOW, 16'(BASE), '0);
    request(OP_FREQ, 16'h0040, 32'(origin));
    request(OP_PHASE, '0, 32'(origin));
    while (sample_estimate() < boundary - 200)
      cycles(100);
    @(posedge core_clk);
    bnd_valid <= 1'b1;
    bnd_index <= 32'(boundary);
    requested = core_cycle;
    @(posedge core_clk);
    bnd_valid <= 1'b0;

    // Pulls from pass 0 into pass 2, then in bursts longer than a pass with gaps of 8 cycles
    pulls = 0;
    if (held) begin
      while (sample_estimate() < boundary + 20)
        cycles(1);
      cycles(150);
      returns = 0;
      for (int burst = 0; burst < 6; burst++) begin
        repeat ((burst == 0) ? 450 : 272) begin
          @(posedge core_clk);
          rpt_in_valid <= 1'b1;
          rpt_in_kind <= KIND_SUM_LAG;
          rpt_in_tag <= {1'b0, 1'b0, 10'(4 * (pulls % 32))};
          rpt_in_data <= '0;
          pulls++;
        end
        @(posedge core_clk);
        rpt_in_valid <= 1'b0;
        cycles(7);
      end
      cycles(HOP + 2);
      if (returns != pulls)
        fail($sformatf("%0d pulls sent during the final CIR, %0d words returned", pulls, returns));
    end
    wait_flag(3, 6 * PASS_CYCLES + 2000, waited);
    ready = core_cycle - requested;

    for (int tap = 0; tap < SYMBOL; tap++)
      read_tap(1'b1, tap, taps[tap]);
    check_results(0, 128, taps, held ? "final CIR held by pulls" : "final CIR", 1'b0, BASE);
    $display("[%s] final CIR of 128 positions from lag %0d checked, %0d pulls, ready %0d cycles after the boundary request",
             test_name, BASE, pulls, ready);
  endtask

  // Run: a backward slip repeats the late lane's last chip, so the late lane reports twice. Pulls
  // hold the power unit meanwhile, so the second report waits in the queue.
  task automatic run_late_twice();
    int          origin;
    int          slip;
    int          total;
    int          sample_i;
    int          sample_q;
    int          early_i;
    int          early_q;
    int          late_i;
    int          late_q;
    longint      expected [6];
    logic [35:0] status;
    logic [35:0] item;
    longint      start;
    localparam int PROMPT = 6;

    // I 8 and Q 4 in both samples of every word, with DC removal off
    adc_constant = {6'd4, 6'd8, 6'd4, 6'd8};
    reset_partition();
    cycles(40);
    for (int word = 0; word < 8; word++)
      request(OP_WRITE, 16'(16'h10 + word), CODE[word]);
    request(OP_WRITE, 16'h0000, 32'd0);
    cycles(40);

    origin = (sample_estimate() + 400) & ~1;
    slip = origin + 2 * SYMBOL;
    request(OP_TRACK_START, 16'(PROMPT), 32'(origin));
    request(OP_WINDOW, 16'd500, '0);
    request(OP_FREQ, '0, 32'(origin));
    request(OP_PHASE, '0, 32'(origin));
    request(OP_SLIP, 16'd0, 32'(slip));

    // pulls on the acquisition set from 100 samples before the slip, one per cycle
    while (sample_estimate() < slip - 100)
      cycles(10);
    returns = 0;
    for (int pull = 0; pull < 300; pull++) begin
      @(posedge core_clk);
      rpt_in_valid <= 1'b1;
      rpt_in_kind <= KIND_SUM_LAG;
      rpt_in_tag <= 12'(pull % SYMBOL);
      rpt_in_data <= '0;
    end
    @(posedge core_clk);
    rpt_in_valid <= 1'b0;
    cycles(HOP + 2);

    // the third discriminator result is the repeated one
    start = core_cycle;
    status = '0;
    while (status[15:8] < 8'd3 && core_cycle - start < 400)
      slot(4'd2, status);
    if (status[15:8] != 8'd3)
      fail($sformatf("status item %09h: expected 3 discriminator results, the last from the repeated chip", status));

    // every window sums the constant rotated sample; the repeat adds the last chip once more
    rotate(0, 8, 4, sample_i, sample_q);
    total = 0;
    for (int chip = 0; chip < 127; chip++)
      total += code_chip(chip);
    early_i = sample_i * total;
    early_q = sample_q * total;
    late_i = sample_i * (total + code_chip(126));
    late_q = sample_q * (total + code_chip(126));
    expected[0] = early_i * early_i + early_q * early_q;
    expected[1] = late_i * late_i + late_q * late_q;
    expected[2] = expected[0];
    expected[3] = expected[0];
    expected[4] = 0;
    expected[5] = (SYMBOL + 1) * (sample_i * sample_i + sample_q * sample_q);
    for (int index = 0; index < 6; index++) begin
      chain_word(KIND_SUM_DISC, 12'(index), '0, item);
      if (item !== 36'(expected[index]))
        fail($sformatf("discriminator item %0d of the repeated report is %09h, expected %09h", index, item,
                       36'(expected[index])));
    end
    $display("[%s] repeated late report: chips sum %0d, late chip 126 %0d, power estimate %0d over 1,017 samples",
             test_name, total, code_chip(126), expected[5]);

    // Boundary a symbol later. Every sample before it adds the constant once to its tap, the
    // repeated tap twice in its symbol, and no sample from the boundary on adds anything.
    check_boundary(origin, slip, slip + SYMBOL + 300, sample_i, sample_q);
  endtask

  task automatic check_boundary(int origin, int slip, int boundary, int sample_i, int sample_q);
    longint      waited;
    logic [31:0] taps [SYMBOL];

    while (sample_estimate() < boundary - 200)
      cycles(50);
    @(posedge core_clk);
    bnd_valid <= 1'b1;
    bnd_index <= 32'(boundary);
    @(posedge core_clk);
    bnd_valid <= 1'b0;
    wait_flag(3, 6 * PASS_CYCLES + 2000, waited);
    check_counts(origin, slip, boundary, sample_i, sample_q, taps);
  endtask

  // Preamble taps against a constant rotated sample summed from origin to the boundary, with a
  // backward slip at index slip (none when slip lies before origin)
  task automatic check_counts(int origin, int slip, int boundary, int sample_i, int sample_q,
                              ref logic [31:0] taps [SYMBOL]);
    int          count [SYMBOL];
    int          tap;
    int          wrong;
    logic [31:0] expected;

    for (int t = 0; t < SYMBOL; t++)
      count[t] = 0;
    tap = 0;
    for (int index = origin; index < boundary; index++) begin
      if (index != origin)
        tap = (index == slip) ? tap : (tap + 1) % SYMBOL;
      count[tap]++;
    end
    wrong = 0;
    for (int t = 0; t < SYMBOL; t++) begin
      read_tap(1'b1, t, taps[t]);
      expected = tap_word(count[t] * sample_i, count[t] * sample_q);
      if (taps[t] !== expected) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("preamble tap %0d is %08h, expected %08h from %0d samples before the boundary %0d",
                         t, taps[t], expected, count[t], boundary));
      end
    end
    if (wrong > 0)
      fail($sformatf("%0d of %0d preamble taps differ", wrong, SYMBOL));
  endtask

  // Run: pulls at preamble bank 1 while the set accumulates. A sample's slot takes bank 1 only
  // for an odd tap (read of t or write of t-6), and consecutive samples have consecutive taps, so
  // two pulls in a row never both meet a busy bank, and a cycle without a sample leaves it free.
  // Cycles without a sample come about every eight samples, so the taps that follow them share
  // one value mod 4 for long stretches. Four tracks with start indexes one apart give each value.
  task automatic run_preamble_pulls();
    int          origin;
    int          sample_i;
    int          sample_q;
    int          zeros;
    int          pairs;
    int          strange;
    longint      power;
    logic [35:0] status;
    localparam int PROMPT = 300;
    localparam int BASE = 701;
    localparam int PULLS = 300;
    localparam int SAMPLE_I = 27;
    localparam int SAMPLE_Q = -19;

    adc_constant = {6'(SAMPLE_Q), 6'(SAMPLE_I), 6'(SAMPLE_Q), 6'(SAMPLE_I)};
    reset_partition();
    cycles(40);
    for (int word = 0; word < 8; word++)
      request(OP_WRITE, 16'(16'h10 + word), CODE[word]);
    request(OP_WRITE, 16'h0000, 32'd0);
    cycles(40);
    rotate(0, SAMPLE_I, SAMPLE_Q, sample_i, sample_q);
    power = sample_i * sample_i + sample_q * sample_q;

    for (int track = 0; track < 4; track++) begin
      origin = ((sample_estimate() + 400) & ~7) + track;
      request(OP_TRACK_START, 16'(PROMPT), 32'(origin));
      request(OP_WINDOW, 16'(BASE), '0);
      request(OP_FREQ, '0, 32'(origin));
      request(OP_PHASE, '0, 32'(origin));

      // Taps 601 to 853 hold symbol 0's sample alone while symbol 1 passes taps 100 to 450
      while (sample_estimate() < origin + SYMBOL + 100)
        cycles(10);
      recorded.delete();
      recording = 1'b1;
      for (int pull = 0; pull < PULLS; pull++) begin
        @(posedge core_clk);
        rpt_in_valid <= 1'b1;
        rpt_in_kind <= KIND_SUM_LAG;
        rpt_in_tag <= {1'b1, 1'b0, 10'(601 + 4 * (pull % 64))};
        rpt_in_data <= '0;
      end
      @(posedge core_clk);
      rpt_in_valid <= 1'b0;
      cycles(HOP + 2);
      recording = 1'b0;

      zeros = 0;
      pairs = 0;
      strange = 0;
      if (recorded.size() != PULLS)
        fail($sformatf("track %0d: %0d pulls at the accumulating set, %0d words returned", track, PULLS,
                       recorded.size()));
      foreach (recorded[pull]) begin
        if (recorded[pull] == 36'd0) begin
          zeros++;
          if (pull > 0 && recorded[pull - 1] == 36'd0) begin
            pairs++;
            if (pairs <= 3)
              fail($sformatf("track %0d: pulls %0d and %0d at preamble bank 1 both returned 0", track, pull - 1,
                             pull));
          end
        end else if (recorded[pull] != 36'(power)) begin
          strange++;
          if (strange <= 3)
            fail($sformatf("track %0d: pull %0d at preamble tap %0d added %09h, expected 0 or the power %0d",
                           track, pull, 601 + 4 * (pull % 64), recorded[pull], power));
        end
      end
      if (pairs > 0)
        fail($sformatf("track %0d: %0d pairs of pulls in a row returned 0, but no two samples in a row use bank 1",
                       track, pairs));
      if (zeros < PULLS / 4 || zeros > PULLS / 2)
        fail($sformatf("track %0d: %0d of %0d pulls returned 0, expected those in the slots of odd taps", track,
                       zeros, PULLS));

      // the busy slots flag a collision
      slot(4'd2, status);
      if (status[1] !== 1'b1)
        fail($sformatf("track %0d: status item %09h after pulls at the accumulating set, expected a report collision",
                       track, status));
      request(OP_CLEAR, 16'h0000, '0);
      $display("[%s] track from %0d: %0d pulls at preamble bank 1, %0d returned 0, the rest the power %0d", test_name,
               origin, PULLS, zeros, power);
    end

    // the pulls leave the sums alone
    check_boundary(origin, origin - 1, origin + 2 * SYMBOL + 300, sample_i, sample_q);
  endtask

  // Run: adc_rst_n alone just after the boundary. The reset falls once the bench has driven
  // stop_word words, and the reader's last sample before it is 2 stop_word - 3, so the boundary
  // sample and three after it leave the FIFO. The writes of the two samples before the boundary then
  // wait through the reset, because they are paired with later samples, and the final CIR must
  // still see them. The offset suits this FIFO's latency. A boundary after 2 stop_word - 5 would
  // leave four or more writes waiting, more than the accumulator's write queue holds, and one
  // before 2 stop_word - 7 would leave none.
  task automatic run_reset_boundary();
    int          origin;
    int          boundary;
    int          stop_word;
    int          sample_i;
    int          sample_q;
    longint      waited;
    logic [31:0] taps [SYMBOL];
    logic [35:0] status;
    localparam int PROMPT = 300;
    localparam int BASE = 701;
    localparam int SAMPLE_I = 31;
    localparam int SAMPLE_Q = -32;

    adc_constant = {6'(SAMPLE_Q), 6'(SAMPLE_I), 6'(SAMPLE_Q), 6'(SAMPLE_I)};
    reset_partition();
    cycles(40);
    for (int word = 0; word < 8; word++)
      request(OP_WRITE, 16'(16'h10 + word), CODE[word]);
    request(OP_WRITE, 16'h0000, 32'd0);
    cycles(40);

    origin = (sample_estimate() + 400) & ~1;
    request(OP_TRACK_START, 16'(PROMPT), 32'(origin));
    request(OP_WINDOW, 16'(BASE), '0);
    request(OP_FREQ, '0, 32'(origin));
    request(OP_PHASE, '0, 32'(origin));
    while (sample_estimate() < origin + 2 * SYMBOL + 300)
      cycles(10);

    stop_word = adc_words + 100;
    boundary = 2 * stop_word - 6;
    @(posedge core_clk);
    bnd_valid <= 1'b1;
    bnd_index <= 32'(boundary);
    @(posedge core_clk);
    bnd_valid <= 1'b0;

    // ADC reset for longer than the final CIR; the stream then restarts at index 0, past the boundary
    while (adc_words < stop_word)
      @(negedge adc_clk);
    adc_rst_n <= 1'b0;
    repeat (800)
      @(negedge adc_clk);
    adc_rst_n <= 1'b1;
    wait_flag(3, 6 * PASS_CYCLES + 2000, waited);

    // the frame goes on, since only the ingress reset abandons it
    slot(4'd2, status);
    if (status[3:0] != 4'd0)
      fail($sformatf("status item %09h after an ADC reset alone, expected no flag", status));

    rotate(0, SAMPLE_I, SAMPLE_Q, sample_i, sample_q);
    check_counts(origin, origin - 1, boundary, sample_i, sample_q, taps);
    check_results(0, 128, taps, "final CIR after the ADC reset", 1'b0, BASE);
    $display("[%s] boundary %0d, ADC reset from word %0d: taps and final CIR checked", test_name, boundary,
             stop_word);
  endtask

  // DC removal of one rail from reset with constant input, the shift changing at sample change
  function automatic void dc_removed(int sample, int change, int last, ref int removed [$]);
    longint accumulator;
    longint offset;
    int     value;
    removed.delete();
    accumulator = 0;
    for (int index = 0; index <= last; index++) begin
      offset = accumulator >>> ((index < change) ? 10 : 1);
      value = saturate6(int'(sample - offset));
      removed.push_back(value);
      accumulator = accumulator + sample - offset;
    end
  endfunction

  // Run: DC_SHIFT drops from 10 to 1 in mid-acquisition, so the offset jumps far outside the
  // sample range and the output clamps for a few samples. The write takes effect at a sample
  // that the bench cannot see, so every start within a window is tried and exactly one must
  // give all 1,016 taps.
  task automatic run_dc_step();
    int          origin;
    int          written;
    logic [31:0] taps [SYMBOL];
    int          removed_i [$];
    int          removed_q [$];
    int          explained;
    int          found;
    localparam int SAMPLE_I = 20;
    localparam int SAMPLE_Q = -13;

    adc_constant = {6'(SAMPLE_Q), 6'(SAMPLE_I), 6'(SAMPLE_Q), 6'(SAMPLE_I)};
    reset_partition();
    cycles(40);
    origin = (sample_estimate() + 400) & ~1;
    request(OP_ACQ_START, '0, 32'(origin));
    while (sample_estimate() < origin + 3000)
      cycles(10);
    written = sample_estimate();
    request(OP_WRITE, 16'h0001, 32'd1);
    while (sample_estimate() < origin + 8 * SYMBOL + 200)
      cycles(100);
    request(OP_ABORT, '0, '0);
    cycles(20);
    for (int tap = 0; tap < SYMBOL; tap++)
      read_tap(1'b0, tap, taps[tap]);

    explained = 0;
    found = -1;
    for (int change = written - 80; change <= written + 40; change++) begin
      bit same;
      dc_removed(SAMPLE_I, change, origin + 8 * SYMBOL, removed_i);
      dc_removed(SAMPLE_Q, change, origin + 8 * SYMBOL, removed_q);
      same = 1'b1;
      for (int tap = 0; tap < SYMBOL && same; tap++) begin
        int sum_i;
        int sum_q;
        sum_i = 0;
        sum_q = 0;
        for (int symbol = 0; symbol < 8; symbol++) begin
          sum_i += removed_i[origin + tap + SYMBOL * symbol];
          sum_q += removed_q[origin + tap + SYMBOL * symbol];
        end
        same = (taps[tap] === tap_word(sum_i, sum_q));
      end
      if (same) begin
        explained++;
        found = change;
      end
    end
    if (explained != 1)
      fail($sformatf("%0d shift change samples between %0d and %0d explain all acquisition taps, expected 1",
                     explained, written - 80, written + 40));
    else
      $display("[%s] DC_SHIFT 10 to 1 took effect at sample %0d, written at about %0d; all taps match", test_name,
               found, written);
  endtask

  // Run: a forward slip skips tap 0 while the window lanes of block 1 run. The lane at window
  // position 30 (lag 1,015) takes its first chip at tap 1,015 just before the slip, and its Q
  // step must start the sum as its I step did. Block 1 positions 21 to 30 start in symbol 1
  // and end in symbol 2; the later ones would wait for a chip 0 at the skipped tap.
  task automatic run_window_slip();
    int          origin;
    int          slip;
    int          sample_i;
    int          sample_q;
    int          wrong;
    logic [31:0] value;
    localparam int PROMPT = 300;
    localparam int BASE = 985;

    // I and Q 31 in both samples of every word, with DC removal off
    adc_constant = {6'd31, 6'd31, 6'd31, 6'd31};
    reset_partition();
    cycles(40);
    for (int word = 0; word < 8; word++)
      request(OP_WRITE, 16'(16'h10 + word), CODE[word]);
    request(OP_WRITE, 16'h0000, 32'd0);
    cycles(40);

    origin = (sample_estimate() + 400) & ~1;
    slip = origin + 2 * SYMBOL;
    request(OP_TRACK_START, 16'(PROMPT), 32'(origin));
    request(OP_WINDOW, 16'(BASE), '0);
    request(OP_FREQ, '0, 32'(origin));
    request(OP_PHASE, '0, 32'(origin));
    request(OP_SLIP, 16'd1, 32'(slip));
    while (sample_estimate() < slip + SYMBOL + 200)
      cycles(100);

    // Block 1 runs from symbol 1, where every written tap holds twice the sample, into symbol 2,
    // where it holds three times, and tap 0 of symbol 2 is skipped
    rotate(0, 31, 31, sample_i, sample_q);
    wrong = 0;
    for (int position = LANES - 3; position <= 30; position++) begin
      int          lag;
      int          sum_i;
      int          sum_q;
      logic [31:0] expected;
      lag = (BASE + position) % SYMBOL;
      sum_i = 0;
      sum_q = 0;
      for (int chip = 0; chip < 127; chip++) begin
        int tap;
        int times;
        tap = lag + 8 * chip;
        times = (tap < SYMBOL) ? 2 : ((tap == SYMBOL) ? 0 : 3);
        sum_i += code_chip(chip) * times * sample_i;
        sum_q += code_chip(chip) * times * sample_q;
      end
      expected = {16'(sum_q >>> 7), 16'(sum_i >>> 7)};
      read_tap(1'b0, position, value);
      if (value !== expected) begin
        wrong++;
        fail($sformatf("window result at position %0d (lag %0d) is %08h, expected %08h", position, lag, value,
                       expected));
      end
    end
    $display("[%s] window block 1 across a forward slip: %0d of %0d positions differ", test_name, wrong,
             31 - (LANES - 3));
  endtask

  // Run: item 5 of every result against the symbol powers of the recorded samples. The late
  // window ends two samples before a symbol's end (P = 4) or on its last sample (P = 6), and the
  // grid takes a forward slip, and with P = 4 also a backward one.
  task automatic run_symbol_power();
    adc_random = 1'b1;
    adc_narrow = 1'b1;
    adc_record.delete();
    adc_recording = 1'b1;
    reset_partition();
    cycles(40);
    for (int word = 0; word < 8; word++)
      request(OP_WRITE, 16'(16'h10 + word), CODE[word]);
    request(OP_WRITE, 16'h0000, 32'd0);
    cycles(40);

    check_symbol_power(4, 6, 1'b1);
    check_symbol_power(6, 4, 1'b0);
  endtask

  task automatic check_symbol_power(int prompt, int results, bit backward);
    int          origin;
    int          forward_slip;
    int          backward_slip;
    int          first_count;
    int          count;
    int          taken;
    int          checked;
    int          wrong;
    int          tap;
    int          end_tap;
    int          window_end [$];
    int          symbol_start [$];
    bit          backward_sent;
    string       slips;
    longint      start;
    longint      expected;
    logic [6:0]  flags;
    logic [35:0] status;
    logic [35:0] item;
    logic [35:0] value [int];

    origin = (sample_estimate() + 400) & ~1;
    forward_slip = origin + 2 * SYMBOL;
    backward_slip = origin + 4 * SYMBOL - 1;
    request(OP_TRACK_START, 16'(prompt), 32'(origin));
    request(OP_WINDOW, 16'd500, '0);
    request(OP_FREQ, '0, 32'(origin));
    request(OP_PHASE, '0, 32'(origin));
    request(OP_SLIP, 16'd1, 32'(forward_slip));
    cycles(100);
    request(OP_CLEAR, 16'd1, '0);
    slot(4'd2, status);
    first_count = status[15:8];

    // item 5 of each result, read as soon as flag 0 reports it
    taken = 0;
    backward_sent = 1'b0;
    start = core_cycle;
    while (taken < results && core_cycle - start < (results + 2) * 1200) begin
      if (backward && !backward_sent && sample_estimate() > forward_slip + 100) begin
        request(OP_SLIP, 16'd0, 32'(backward_slip));
        backward_sent = 1'b1;
      end
      poll(flags);
      if (flags[0]) begin
        chain_word(KIND_SUM_DISC, 12'd5, '0, item);
        slot(4'd2, status);
        request(OP_CLEAR, 16'd1, '0);
        count = (int'(status[15:8]) - first_count - 1) & 255;
        value[count] = item;
        taken = count + 1;
      end
      cycles(10);
    end
    if (taken < results)
      fail($sformatf("P = %0d: %0d of %0d discriminator results seen", prompt, taken, results));

    // late window ends and symbol starts of the tap grid from the origin
    end_tap = (prompt + 1 + 8 * 126) % SYMBOL;
    tap = 0;
    symbol_start.push_back(origin);
    for (int index = origin; window_end.size() < results || index <= window_end[$] + 1; index++) begin
      if (index != origin) begin
        int slip;
        slip = (index == forward_slip) ? 1 : ((backward && index == backward_slip) ? -1 : 0);
        if ((tap + 1 + slip) % SYMBOL == 0 || (slip == 1 && tap == SYMBOL - 1))
          symbol_start.push_back(index);
        tap = (tap + 1 + slip) % SYMBOL;
      end
      if (tap == end_tap)
        window_end.push_back(index);
    end

    // the last symbol complete at the window's last sample, whose next sample starts a symbol
    checked = 0;
    wrong = 0;
    for (int n = 0; n < results; n++) begin
      int symbol;
      symbol = -1;
      for (int k = 0; k + 1 < symbol_start.size(); k++)
        if (symbol_start[k + 1] <= window_end[n] + 1)
          symbol = k;
      if (symbol < 0 || !value.exists(n))
        continue;
      expected = 0;
      for (int index = symbol_start[symbol]; index < symbol_start[symbol + 1]; index++)
        expected += recorded_rail(index, 1'b0) * recorded_rail(index, 1'b0)
                    + recorded_rail(index, 1'b1) * recorded_rail(index, 1'b1);
      if (expected > 131071)
        expected = 131071;
      checked++;
      if (value[n] !== 36'(expected)) begin
        wrong++;
        fail($sformatf("P = %0d: result %0d (late window ending at %0d) has item 5 = %0d, expected %0d, the power of [%0d, %0d)",
                       prompt, n, window_end[n] - origin, value[n], expected, symbol_start[symbol] - origin,
                       symbol_start[symbol + 1] - origin));
      end
    end
    slips = backward ? "forward and backward slip" : "forward slip";
    $display("[%s] P = %0d, %s: item 5 of %0d results checked, %0d differ", test_name, prompt, slips, checked,
             wrong);
  endtask

  // Run: forward slips at a lane's first or last chip. Each track sends SLIP about 300 samples
  // ahead of a grid start, CLEARs and pulls items 0 to 5 after every rise of ready flag 0, and
  // notes every rise of ready flag 1. The results are then compared with the windows of each
  // symbol without the skipped chip, one per symbol and reported where the window ends.
  localparam int EDGE_SYMBOLS = 16;
  localparam int WINDOW_LANES = LANES - 3;
  localparam int BLOCKS = (128 + WINDOW_LANES - 1) / WINDOW_LANES;
  localparam int PLANT_STEP = 15;

  // A flag counts for a window when the bench sees it this many samples after the window's
  // last sample. In simulation at 24 lanes it was seen 25 to 45 samples after, and a pull of six
  // items or a tap read can delay the next poll by about 100.
  localparam int SEEN_EARLIEST = 0;
  localparam int SEEN_LATEST = 200;

  int grid [EDGE_SYMBOLS + 1];
  bit slipped [EDGE_SYMBOLS + 1];
  bit code_plant = 1'b0;

  typedef struct {
    int position;
    int block;
    int sweep;
    int lag;
    int symbol;
    int first;
    int last;
    bit head_skipped;
    bit tail_skipped;
  } window_t;

  typedef struct {
    int          seen;
    logic [35:0] item [6];
  } report_t;

  // Grid starts from origin, with a forward slip at S_m for first <= m < first + count
  function automatic void set_grid(int origin, int first, int count);
    grid[0] = origin;
    for (int m = 0; m <= EDGE_SYMBOLS; m++) begin
      slipped[m] = m >= first && m < first + count;
      if (m < EDGE_SYMBOLS)
        grid[m + 1] = grid[m] + SYMBOL - int'(slipped[m]);
    end
  endfunction

  // A slipped symbol starts on tap 1, so its tap 0 has no sample (-1)
  function automatic int tap_sample(int m, int tap);
    if (slipped[m])
      return (tap == 0) ? -1 : grid[m] + tap - 1;
    return grid[m] + tap;
  endfunction

  function automatic int sample_tap(int index);
    for (int m = EDGE_SYMBOLS; m >= 0; m--)
      if (index >= grid[m])
        return index - grid[m] + int'(slipped[m]);
    return -1;
  endfunction

  function automatic string grid_place(int index);
    for (int m = EDGE_SYMBOLS; m >= 0; m--)
      if (index >= grid[m])
        return $sformatf("S_%0d + %0d", m, index - grid[m]);
    return $sformatf("S_0 - %0d", grid[0] - index);
  endfunction

  // Samples of the chips of the window at lag that starts in symbol m (-1 where a slip skips
  // the tap). Without chip 126 the window ends on the slip sample.
  function automatic void window_of(int lag, int m, output int chips [127], output window_t window);
    window.lag = lag;
    window.symbol = m;
    window.first = -1;
    for (int k = 0; k < 127; k++) begin
      int tap;
      tap = lag + 8 * k;
      chips[k] = tap_sample(m + tap / SYMBOL, tap % SYMBOL);
      if (window.first < 0)
        window.first = chips[k];
    end
    window.last = (chips[126] >= 0) ? chips[126] : grid[m + (lag + 8 * 126) / SYMBOL];
    window.head_skipped = chips[0] < 0;
    window.tail_skipped = chips[126] < 0;
  endfunction

  // Windows of a stream lane, one from each symbol, that end by latest
  function automatic void stream_windows(int lag, int latest, ref window_t windows [$]);
    windows.delete();
    for (int m = 0; m + 1 < EDGE_SYMBOLS; m++) begin
      window_t window;
      int      chips [127];
      window_of(lag, m, chips, window);
      if (window.last > latest)
        break;
      windows.push_back(window);
    end
  endfunction

  // Windows of the window lanes that end by latest. A lane moves to its next block's lag after
  // each window and starts at that lag's next chip 0, or at chip 1 where a slip skips chip 0.
  function automatic void window_lane_windows(int base, int latest, ref window_t windows [$]);
    windows.delete();
    for (int lane = 0; lane < WINDOW_LANES; lane++) begin
      int after;
      after = -1;
      for (int visit = 0; ; visit++) begin
        window_t window;
        int      chips [127];
        int      m;
        int      block;
        block = visit % BLOCKS;
        for (m = 0; m + 1 < EDGE_SYMBOLS; m++) begin
          window_of((base + block * WINDOW_LANES + lane) % SYMBOL, m, chips, window);
          if (window.first > after)
            break;
        end
        if (m + 1 >= EDGE_SYMBOLS || window.last > latest)
          break;
        window.block = block;
        window.sweep = visit / BLOCKS;
        window.position = block * WINDOW_LANES + lane;
        windows.push_back(window);
        after = window.last;
      end
    end
  endfunction

  function automatic void despread(window_t window, ref int values_i [], ref int values_q [], input int origin,
                                   output longint sum_i, output longint sum_q);
    int chips [127];
    window_t again;
    window_of(window.lag, window.symbol, chips, again);
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < 127; k++) begin
      if (chips[k] >= 0) begin
        sum_i += code_chip(k) * values_i[chips[k] - origin];
        sum_q += code_chip(k) * values_q[chips[k] - origin];
      end
    end
  endfunction

  // The code on the taps that carry chip 0 of lags 0 and 8, so that the window lanes at both
  // lags sum about 64 x PLANT_STEP per symbol on I and stand out from the noise
  function automatic logic [23:0] code_planted(logic [23:0] word, int index);
    for (int half = 0; half < 2; half++) begin
      int tap;
      tap = sample_tap(index + half);
      if (code_plant && tap >= 0 && tap % 8 == 0) begin
        int chip;
        chip = tap / 8;
        word[12 * half +: 6] = 6'(PLANT_STEP * (code_chip(chip) + code_chip((chip + 126) % 127)));
      end
    end
    return word;
  endfunction

  // One track: prompt lag, window base, forward slips at S_first onwards, the code planted or not
  task automatic slip_track(string what, int prompt, int base, int first_slip, int slips, bit plant,
                            bit stream_edge, bit window_edge);
    int          origin;
    int          watch_end;
    int          abort_seen;
    int          recorded_end;
    int          next_slip;
    int          values_i [];
    int          values_q [];
    int          written_i [];
    int          written_q [];
    int          taps_i [SYMBOL];
    int          taps_q [SYMBOL];
    window_t     windows [$];
    window_t     edges [$];
    report_t     reports [$];
    int          block_seen [$];
    int          edge_seen [$];
    logic [31:0] edge_value [$];
    bit          edge_read [$];
    bit          quiet;

    origin = (sample_estimate() + 400) & ~1;
    set_grid(origin, first_slip, slips);

    // Stop in a gap between window ends, so the sets hold no write in flight at the ABORT
    watch_end = grid[first_slip + slips + 3] + 300;
    do begin
      quiet = 1'b1;
      window_lane_windows(base, watch_end + 400, windows);
      foreach (windows[w])
        if (windows[w].last > watch_end - 150 && windows[w].last < watch_end + 300)
          quiet = 1'b0;
      if (!quiet)
        watch_end += 50;
    end while (!quiet);
    window_lane_windows(base, watch_end, windows);
    foreach (windows[w])
      if (windows[w].position < 128 && (windows[w].head_skipped || windows[w].tail_skipped))
        edges.push_back(windows[w]);
    foreach (edges[e]) begin
      edge_read.push_back(1'b0);
      edge_seen.push_back(0);
      edge_value.push_back('0);
    end

    code_plant = plant;
    request(OP_TRACK_START, 16'(prompt), 32'(origin));
    request(OP_WINDOW, 16'(base), '0);
    request(OP_FREQ, '0, 32'(origin));
    request(OP_PHASE, '0, 32'(origin));
    request(OP_CLEAR, 16'h000F, '0);

    next_slip = first_slip;
    while (sample_estimate() < watch_end) begin
      logic [6:0] flags;
      if (next_slip < first_slip + slips && sample_estimate() >= grid[next_slip] - 300) begin
        request(OP_SLIP, 16'd1, 32'(grid[next_slip]));
        next_slip++;
      end

      // a window lane's position at a slip, read soon after its window ends
      foreach (edges[e]) begin
        if (!edge_read[e] && sample_estimate() >= edges[e].last + 200) begin
          edge_seen[e] = sample_estimate();
          read_tap(1'b0, edges[e].position, edge_value[e]);
          edge_read[e] = 1'b1;
        end
      end

      poll(flags);
      if (flags[0] || flags[1]) begin
        int seen;
        seen = sample_estimate();
        request(OP_CLEAR, {14'd0, flags[1], flags[0]}, '0);
        if (flags[1])
          block_seen.push_back(seen);
        if (flags[0]) begin
          report_t report;
          report.seen = seen;
          for (int index = 0; index < 6; index++)
            chain_word(KIND_SUM_DISC, 12'(index), '0, report.item[index]);
          reports.push_back(report);
        end
      end
      cycles(4);
    end
    request(OP_ABORT, '0, '0);
    abort_seen = sample_estimate();
    code_plant = 1'b0;
    if (next_slip != first_slip + slips)
      fail($sformatf("%s: %0d of %0d slips sent", what, next_slip - first_slip, slips));

    // Rotated samples (phase 0) and the preamble taps as written, from the recorded stream
    recorded_end = abort_seen + 100;
    while (2 * adc_record.size() <= recorded_end)
      cycles(10);
    values_i = new[recorded_end - origin + 1];
    values_q = new[recorded_end - origin + 1];
    written_i = new[recorded_end - origin + 1];
    written_q = new[recorded_end - origin + 1];
    for (int index = origin; index <= recorded_end; index++) begin
      int tap;
      rotate(0, recorded_rail(index, 1'b0), recorded_rail(index, 1'b1), values_i[index - origin],
             values_q[index - origin]);
      tap = sample_tap(index);
      if (index - origin < SYMBOL) begin
        taps_i[tap] = values_i[index - origin];
        taps_q[tap] = values_q[index - origin];
      end else begin
        taps_i[tap] = int'($signed(16'(taps_i[tap] + values_i[index - origin])));
        taps_q[tap] = int'($signed(16'(taps_q[tap] + values_q[index - origin])));
      end
      written_i[index - origin] = taps_i[tap];
      written_q[index - origin] = taps_q[tap];
    end

    check_reports(what, prompt, watch_end, values_i, values_q, origin, stream_edge, reports);
    check_blocks(what, base, watch_end, block_seen);

    // Edge positions soon after their window, then every position after the ABORT
    if (window_edge) begin
      int heads;
      int tails;
      heads = 0;
      tails = 0;
      foreach (edges[e]) begin
        heads += int'(edges[e].head_skipped && edges[e].lag == 0);
        tails += int'(edges[e].tail_skipped && edges[e].lag == 8);
      end
      if (heads == 0 || tails == 0)
        fail($sformatf("%s: W0 %0d puts no written window lane at lag 0 and at lag 8 on a slip", what, base));
    end
    foreach (edges[e]) begin
      logic [31:0] expected;
      longint      sum_i;
      longint      sum_q;
      despread(edges[e], written_i, written_q, origin, sum_i, sum_q);
      expected = {16'(sum_q >>> 7), 16'(sum_i >>> 7)};
      if (!edge_read[e]) begin
        fail($sformatf("%s: position %0d (lag %0d) not read after its window", what, edges[e].position, edges[e].lag));
      end else if (edge_value[e] !== expected) begin
        string skipped;
        skipped = edges[e].head_skipped ? "chip 0" : "chip 126";
        fail($sformatf("%s: window position %0d at lag %0d, window without %s ending at %s: read %08h at %s, expected %08h",
                       what, edges[e].position, edges[e].lag, skipped, grid_place(edges[e].last), edge_value[e],
                       grid_place(edge_seen[e]), expected));
      end
    end
    if (plant)
      check_positions(what, base, abort_seen, windows, written_i, written_q, origin);
    $display("[%s] %s: P = %0d, W0 = %0d, %0d forward slips from S_%0d, %0d reports, %0d blocks ready, %0d window lanes at a slip checked",
             test_name, what, prompt, base, slips, first_slip, reports.size(), block_seen.size(), edges.size());
  endtask

  typedef struct {
    int     last;
    bit     meets_slip;
    bit     whole;
    longint item [6];
  } expected_t;

  // Discriminator results: every late window ends one result, with the early and prompt windows
  // that ended last before it, once all three lanes have started
  task automatic check_reports(string what, int prompt, int watch_end, ref int values_i [], ref int values_q [],
                               input int origin, input bit stream_edge, ref report_t reports [$]);
    window_t   early [$];
    window_t   middle [$];
    window_t   late [$];
    expected_t expected [$];
    longint    previous_i;
    longint    previous_q;
    bit        taken [$];
    int        edges;
    int        lowest;
    int        highest;

    stream_windows((prompt + SYMBOL - 1) % SYMBOL, watch_end + 2 * SYMBOL, early);
    stream_windows(prompt, watch_end + 2 * SYMBOL, middle);
    stream_windows((prompt + 1) % SYMBOL, watch_end + 100, late);
    previous_i = 0;
    previous_q = 0;
    foreach (late[n]) begin
      expected_t result;
      int        e;
      int        p;
      longint    sums [6];
      int        symbol;
      if (early[0].first > late[n].last || middle[0].first > late[n].last)
        continue;
      e = -1;
      p = -1;
      foreach (early[k])
        if (early[k].last <= late[n].last)
          e = k;
      foreach (middle[k])
        if (middle[k].last <= late[n].last)
          p = k;
      if (e < 0 || p < 0 || (e + 1 < early.size() && early[e + 1].first <= late[n].last)
          || (p + 1 < middle.size() && middle[p + 1].first <= late[n].last)) begin
        fail($sformatf("%s: an early or prompt window runs at the end of the late window at %s", what,
                       grid_place(late[n].last)));
        continue;
      end
      despread(early[e], values_i, values_q, origin, sums[0], sums[1]);
      despread(middle[p], values_i, values_q, origin, sums[2], sums[3]);
      despread(late[n], values_i, values_q, origin, sums[4], sums[5]);
      foreach (sums[k])
        if (sums[k] >= 4096 || sums[k] < -4096)
          fail($sformatf("%s: a lane sum of %0d leaves 13 bits, so the stimulus is too strong", what, sums[k]));
      result.last = late[n].last;
      result.meets_slip = early[e].head_skipped || early[e].tail_skipped || middle[p].head_skipped
                    || middle[p].tail_skipped || late[n].head_skipped || late[n].tail_skipped;
      result.item[0] = sums[0] * sums[0] + sums[1] * sums[1];
      result.item[1] = sums[4] * sums[4] + sums[5] * sums[5];
      result.item[2] = sums[2] * sums[2] + sums[3] * sums[3];
      result.item[3] = sums[2] * previous_i + sums[3] * previous_q;
      result.item[4] = sums[3] * previous_i - sums[2] * previous_q;
      previous_i = sums[2];
      previous_q = sums[3];

      // The last symbol complete at the late window's last sample. Before the tracking start it
      // has no grid here, so that item is not compared.
      symbol = -1;
      for (int m = 0; m < EDGE_SYMBOLS; m++)
        if (grid[m + 1] <= late[n].last + 1)
          symbol = m;
      result.whole = symbol >= 0;
      result.item[5] = 0;
      for (int index = grid[(symbol < 0) ? 0 : symbol]; symbol >= 0 && index < grid[symbol + 1]; index++)
        result.item[5] += recorded_rail(index, 1'b0) * recorded_rail(index, 1'b0)
                          + recorded_rail(index, 1'b1) * recorded_rail(index, 1'b1);
      if (result.item[5] > 131071)
        result.item[5] = 131071;
      expected.push_back(result);
    end

    // each result reported once, where its late window ends
    foreach (reports[r])
      taken.push_back(1'b0);
    edges = 0;
    lowest = SEEN_LATEST;
    highest = SEEN_EARLIEST;
    foreach (expected[n])
      edges += int'(expected[n].meets_slip);
    foreach (expected[n]) begin
      int    found;
      string differ;
      found = -1;
      foreach (reports[r])
        if (found < 0 && !taken[r] && reports[r].seen >= expected[n].last + SEEN_EARLIEST
            && reports[r].seen <= expected[n].last + SEEN_LATEST)
          found = r;
      if (found < 0) begin
        if (expected[n].last + SEEN_LATEST <= watch_end)
          fail($sformatf("%s: no report for the late window ending at %s", what, grid_place(expected[n].last)));
        continue;
      end
      taken[found] = 1'b1;
      lowest = (reports[found].seen - expected[n].last < lowest) ? reports[found].seen - expected[n].last : lowest;
      highest = (reports[found].seen - expected[n].last > highest) ? reports[found].seen - expected[n].last : highest;
      differ = "";
      for (int index = 0; index < (expected[n].whole ? 6 : 5); index++)
        if (reports[found].item[index] !== 36'(expected[n].item[index]))
          differ = {differ, $sformatf(", item %0d = %0d, expected %0d", index, $signed(reports[found].item[index]),
                                      expected[n].item[index])};
      if (differ != "")
        fail($sformatf("%s: result of the late window ending at %s%s", what, grid_place(expected[n].last), differ));
    end
    foreach (reports[r])
      if (!taken[r])
        fail($sformatf("%s: ready flag 0 seen at %s, with no late window ending before it", what,
                       grid_place(reports[r].seen)));
    if (stream_edge && edges == 0)
      fail($sformatf("%s: no checked result has a window that meets the slip", what));
    $display("[%s] %s: %0d results expected, seen %0d to %0d samples after their late window", test_name, what,
             expected.size(), lowest, highest);
  endtask

  // Block ready: each block of each sweep once its last written position has its window
  task automatic check_blocks(string what, int base, int watch_end, ref int block_seen [$]);
    window_t windows [$];
    int      complete [$];
    bit      taken [$];
    int      lowest;
    int      highest;

    window_lane_windows(base, watch_end + 2 * SYMBOL, windows);
    for (int sweep = 0; sweep < 4; sweep++) begin
      for (int block = 0; block < BLOCKS; block++) begin
        int size;
        int count;
        int last;
        size = (128 - block * WINDOW_LANES < WINDOW_LANES) ? 128 - block * WINDOW_LANES : WINDOW_LANES;
        count = 0;
        last = 0;
        foreach (windows[w]) begin
          if (windows[w].sweep == sweep && windows[w].block == block && windows[w].position < 128) begin
            count++;
            last = (windows[w].last > last) ? windows[w].last : last;
          end
        end
        if (count == size && last <= watch_end + 100)
          complete.push_back(last);
      end
    end

    foreach (block_seen[b])
      taken.push_back(1'b0);
    lowest = SEEN_LATEST;
    highest = SEEN_EARLIEST;
    foreach (complete[c]) begin
      int found;
      found = -1;
      foreach (block_seen[b])
        if (found < 0 && !taken[b] && block_seen[b] >= complete[c] + SEEN_EARLIEST
            && block_seen[b] <= complete[c] + SEEN_LATEST)
          found = b;
      if (found < 0) begin
        if (complete[c] + SEEN_LATEST <= watch_end)
          fail($sformatf("%s: block %0d not ready after its last window, which ends at %s", what, c % BLOCKS,
                         grid_place(complete[c])));
        continue;
      end
      taken[found] = 1'b1;
      lowest = (block_seen[found] - complete[c] < lowest) ? block_seen[found] - complete[c] : lowest;
      highest = (block_seen[found] - complete[c] > highest) ? block_seen[found] - complete[c] : highest;
    end
    foreach (block_seen[b])
      if (!taken[b])
        fail($sformatf("%s: ready flag 1 seen at %s, with no block complete before it", what,
                       grid_place(block_seen[b])));
    $display("[%s] %s: %0d blocks expected, seen %0d to %0d samples after their last window", test_name, what,
             complete.size(), lowest, highest);
  endtask

  // After the ABORT every position holds the last window that its lanes wrote
  task automatic check_positions(string what, int base, int abort_seen, ref window_t windows [$],
                                 ref int written_i [], ref int written_q [], input int origin);
    int          wrong;
    int          checked;
    logic [31:0] value;

    wrong = 0;
    checked = 0;
    for (int position = 0; position < 128; position++) begin
      int      newest;
      longint  sum_i;
      longint  sum_q;
      logic [31:0] expected;
      newest = -1;
      foreach (windows[w]) begin
        if (windows[w].position == position) begin
          if (windows[w].last > abort_seen - 150 && windows[w].last < abort_seen + 40)
            fail($sformatf("%s: position %0d has a window ending at %s, too close to the ABORT", what, position,
                           grid_place(windows[w].last)));
          else if (windows[w].last <= abort_seen - 150)
            newest = w;
        end
      end
      if (newest < 0)
        continue;
      despread(windows[newest], written_i, written_q, origin, sum_i, sum_q);
      expected = {16'(sum_q >>> 7), 16'(sum_i >>> 7)};
      read_tap(1'b0, position, value);
      checked++;
      if (value !== expected) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("%s: after the ABORT position %0d holds %08h, expected %08h from its window ending at %s",
                         what, position, value, expected, grid_place(windows[newest].last)));
      end
    end
    if (wrong > 0)
      fail($sformatf("%s: %0d of %0d window positions differ after the ABORT", what, wrong, checked));
    $display("[%s] %s: %0d window positions checked after the ABORT", test_name, what, checked);
  endtask

  task automatic run_slip_edges();
    adc_random = 1'b1;
    adc_narrow = 1'b1;
    adc_record.delete();
    adc_recording = 1'b1;
    reset_partition();
    cycles(40);
    for (int word = 0; word < 8; word++)
      request(OP_WRITE, 16'(16'h10 + word), CODE[word]);
    request(OP_WRITE, 16'h0000, 32'd0);
    cycles(40);

    slip_track("early lane at lag 0", 1, 500, 2, 1, 1'b0, 1'b1, 1'b0);
    slip_track("prompt lane at lag 0", 0, 500, 2, 1, 1'b0, 1'b1, 1'b0);
    slip_track("late lane at lag 0", 1015, 500, 2, 1, 1'b0, 1'b1, 1'b0);
    slip_track("early lane at lag 8", 9, 500, 2, 1, 1'b0, 1'b1, 1'b0);
    slip_track("prompt lane at lag 8", 8, 500, 2, 1, 1'b0, 1'b1, 1'b0);
    slip_track("late lane at lag 8", 7, 500, 2, 1, 1'b0, 1'b1, 1'b0);
    // positions WINDOW_LANES + 2 and + 10 lie at lags 0 and 8, in block 1, which runs across S_2 and S_3
    slip_track("window lanes at lags 0 and 8", 300, 1014 - WINDOW_LANES, 2, 2, 1'b1, 1'b0, 1'b1);
    // the same in the later blocks, whose skipped first and last positions the control decodes
    // block by block; block b runs across S_(b+1) and S_(b+2)
    for (int block = 2; block <= 5 && block < BLOCKS; block++)
      slip_track($sformatf("window lanes of block %0d at lags 0 and 8", block), 300,
                 1014 - block * WINDOW_LANES, block + 1, 2, 1'b1, 1'b0, 1'b1);
  endtask

  // Run: block 0 of the window runs across tap 1,015 from the start of the track. The chip window
  // is preloaded before the first sample, its entry e holding the chip that the positions 8e to
  // 8e + 7 meet first, so with W0 = 1,016 - 8e the positions of entry e that lie at lags 0 to 7
  // meet their chip 0 in the first chip of the track, before any shift. One track takes the
  // deepest entry that block 0 uses, e = (WINDOW_LANES - 1) / 8, right after a reset; a second,
  // without a reset, takes entry 1 (W0 = 1,008). Every block must be ready in turn and every
  // position must hold its newest window after the ABORT.
  task automatic run_window_wrap();
    localparam int DEEPEST = (WINDOW_LANES - 1) / 8;
    adc_random = 1'b1;
    adc_narrow = 1'b1;
    adc_record.delete();
    adc_recording = 1'b1;
    reset_partition();
    cycles(40);
    for (int word = 0; word < 8; word++)
      request(OP_WRITE, 16'(16'h10 + word), CODE[word]);
    request(OP_WRITE, 16'h0000, 32'd0);
    cycles(40);

    slip_track($sformatf("block 0 across tap 1015, chip 0 in entry %0d", DEEPEST), 300, SYMBOL - 8 * DEEPEST,
               2, 0, 1'b1, 1'b0, 1'b0);
    slip_track("block 0 across tap 1015, chip 0 in entry 1", 300, SYMBOL - 8, 2, 0, 1'b1, 1'b0, 1'b0);
  endtask

  // Run: SUM_LAG pulls at the acquisition set, one per cycle, while a block's window lanes
  // finish in the second sweep, so that pulls meet result writes on their bank. During block 4
  // a short mixed burst meets them a few times, and every write waits and every pull returns
  // its data. During block 5 a long burst on one bank holds the writes of that bank, so some
  // writes take the bank and the pulls they meet return 0 with the collision flag. Every
  // window position must still hold its newest window and every block must be ready in turn.
  int          burst_block [2];
  int          burst_seen [2];
  int          burst_position [2][$];
  logic [35:0] burst_word [2][$];
  logic [35:0] burst_status [2];

  task automatic pull_burst(int b);
    burst_seen[b] = sample_estimate();
    recorded.delete();
    recording = 1'b1;
    foreach (burst_position[b][p]) begin
      @(posedge core_clk);
      rpt_in_valid <= 1'b1;
      rpt_in_kind <= KIND_SUM_LAG;
      rpt_in_tag <= {2'b00, 10'(burst_position[b][p])};
      rpt_in_data <= '0;
    end
    @(posedge core_clk);
    rpt_in_valid <= 1'b0;
    cycles(HOP + 2);
    recording = 1'b0;
    burst_word[b] = recorded;
    slot(4'd2, burst_status[b]);
  endtask

  // Each pull returns the power of its position's newest window before the burst, or 0
  // where it may, and the collision flag tells whether any returned 0
  task automatic check_burst(string what, int b, ref window_t windows [$], ref int written_i [], ref int written_q [],
                             input int origin, input bit zero_allowed);
    int wrong;
    int zeros;
    if (burst_word[b].size() != burst_position[b].size())
      fail($sformatf("%s: %0d pulls sent, %0d words returned", what, burst_position[b].size(), burst_word[b].size()));
    wrong = 0;
    zeros = 0;
    foreach (burst_word[b][p]) begin
      int          newest;
      longint      sum_i;
      longint      sum_q;
      logic [15:0] value_i;
      logic [15:0] value_q;
      logic [35:0] expected;
      newest = -1;
      foreach (windows[w]) begin
        if (windows[w].position == burst_position[b][p]) begin
          if (windows[w].last > burst_seen[b] - 150 && windows[w].last < burst_seen[b] + 40)
            fail($sformatf("%s: pulled position %0d has a window ending at %s, too close to the pulls", what,
                           burst_position[b][p], grid_place(windows[w].last)));
          else if (windows[w].last <= burst_seen[b] - 150)
            newest = w;
        end
      end
      if (newest < 0) begin
        fail($sformatf("%s: pulled position %0d has no window before the pulls", what, burst_position[b][p]));
        continue;
      end
      despread(windows[newest], written_i, written_q, origin, sum_i, sum_q);
      value_i = 16'(sum_i >>> 7);
      value_q = 16'(sum_q >>> 7);
      expected = 36'(32'(int'($signed(value_i)) * int'($signed(value_i)) + int'($signed(value_q)) * int'($signed(value_q))));
      if (zero_allowed && burst_word[b][p] == 36'd0 && expected != 36'd0) begin
        zeros++;
      end else if (burst_word[b][p] !== expected) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("%s: pull %0d of position %0d returned %09h, expected %09h", what, p, burst_position[b][p],
                         burst_word[b][p], expected));
      end
    end
    if (burst_status[b][1] != (zeros > 0))
      fail($sformatf("%s: status item %09h after %0d pulls that returned 0", what, burst_status[b], zeros));
    $display("[%s] %s: %0d pulls from %s, %0d returned 0, %0d a wrong word", test_name, what, burst_position[b].size(),
             grid_place(burst_seen[b]), zeros, wrong);
  endtask

  int PULL_OFFSET = 16;

  task automatic run_window_pulls();
    localparam int PROMPT = 882;
    localparam int BASE = 0;
    int          origin;
    int          watch_end;
    int          abort_seen;
    int          recorded_end;
    int          values_i [];
    int          values_q [];
    int          written_i [];
    int          written_q [];
    int          taps_i [SYMBOL];
    int          taps_q [SYMBOL];
    int          block_seen [$];
    int          next;
    window_t     windows [$];

    adc_random = 1'b1;
    adc_narrow = 1'b1;
    adc_record.delete();
    adc_recording = 1'b1;
    reset_partition();
    cycles(40);
    for (int word = 0; word < 8; word++)
      request(OP_WRITE, 16'(16'h10 + word), CODE[word]);
    request(OP_WRITE, 16'h0000, 32'd0);
    cycles(40);

    // Block 4: a mixed order, then block 3 in position order
    burst_block[0] = 4;
    burst_position[0].delete();
    burst_position[1].delete();
    burst_position[0] = '{105, 107, 24, 23, 64, 51, 77, 40, 22, 59, 42, 3, 9};
    for (int position = 3 * WINDOW_LANES; position < 4 * WINDOW_LANES; position++)
      burst_position[0].push_back(position);

    // Block 5: bank 1 alone, for longer than a write may wait
    burst_block[1] = 5;
    for (int pull = 0; pull < 40; pull++)
      burst_position[1].push_back(1 + 4 * (pull % 26));

    origin = (sample_estimate() + 400) & ~1;
    set_grid(origin, EDGE_SYMBOLS + 1, 0);
    window_lane_windows(BASE, origin + 16 * SYMBOL, windows);
    for (int b = 0; b < 2; b++) begin
      int at;
      at = -1;
      foreach (windows[w])
        if (windows[w].sweep == 1 && windows[w].position == burst_block[b] * WINDOW_LANES)
          at = windows[w].last;
      if (at < 0) begin
        fail($sformatf("no window of block %0d in the second sweep", burst_block[b]));
        return;
      end
      burst_seen[b] = at + PULL_OFFSET;
    end
    watch_end = 0;
    foreach (windows[w])
      if (windows[w].sweep == 1 && windows[w].block == BLOCKS - 1 && windows[w].position < 128
          && windows[w].last + 250 > watch_end)
        watch_end = windows[w].last + 250;
    if (watch_end == 0) begin
      fail("no window of the last block in the second sweep");
      return;
    end

    request(OP_TRACK_START, 16'(PROMPT), 32'(origin));
    request(OP_WINDOW, 16'(BASE), '0);
    request(OP_FREQ, '0, 32'(origin));
    request(OP_PHASE, '0, 32'(origin));
    request(OP_CLEAR, 16'h000F, '0);

    // Poll and CLEAR, and send each burst at its sample
    next = 0;
    while (sample_estimate() < watch_end) begin
      logic [6:0] flags;
      if (next < 2 && sample_estimate() >= burst_seen[next] - 40) begin
        while (sample_estimate() < burst_seen[next])
          cycles(1);
        pull_burst(next);
        next++;
      end
      poll(flags);
      if (flags[0] || flags[1]) begin
        request(OP_CLEAR, {14'd0, flags[1], flags[0]}, '0);
        if (flags[1])
          block_seen.push_back(sample_estimate());
      end
      cycles(4);
    end
    request(OP_ABORT, '0, '0);
    abort_seen = sample_estimate();
    if (next != 2)
      fail($sformatf("%0d of 2 bursts sent before the end of the tracking", next));

    // Preamble taps as written, from the recorded stream
    recorded_end = abort_seen + 100;
    while (2 * adc_record.size() <= recorded_end)
      cycles(10);
    values_i = new[recorded_end - origin + 1];
    values_q = new[recorded_end - origin + 1];
    written_i = new[recorded_end - origin + 1];
    written_q = new[recorded_end - origin + 1];
    for (int index = origin; index <= recorded_end; index++) begin
      int tap;
      rotate(0, recorded_rail(index, 1'b0), recorded_rail(index, 1'b1), values_i[index - origin],
             values_q[index - origin]);
      tap = sample_tap(index);
      if (index - origin < SYMBOL) begin
        taps_i[tap] = values_i[index - origin];
        taps_q[tap] = values_q[index - origin];
      end else begin
        taps_i[tap] = int'($signed(16'(taps_i[tap] + values_i[index - origin])));
        taps_q[tap] = int'($signed(16'(taps_q[tap] + values_q[index - origin])));
      end
      written_i[index - origin] = taps_i[tap];
      written_q[index - origin] = taps_q[tap];
    end

    window_lane_windows(BASE, watch_end, windows);
    check_burst("mixed pulls during block 4", 0, windows, written_i, written_q, origin, 1'b0);
    check_burst("bank 1 pulls during block 5", 1, windows, written_i, written_q, origin, 1'b1);
    check_blocks("pulls during blocks 4 and 5", BASE, watch_end, block_seen);
    check_positions("pulls during blocks 4 and 5", BASE, abort_seen, windows, written_i, written_q, origin);
  endtask

  // Words that the partition only forwards: slots for a later hop or already taken, an item
  // that does not exist, and a discriminator item above 5
  task automatic forwarding();
    logic [35:0] result;
    chain_word(KIND_SLOT, {4'd0, 4'd1, 1'b0, 3'd2}, 36'h9_8765_4321, result);
    if (result !== 36'h9_8765_4321)
      fail($sformatf("SLOT for hop 2 returned %09h, expected its data unchanged", result));
    chain_word(KIND_SLOT, {4'd0, 4'd0, 1'b1, 3'd0}, 36'h1_2345_6789, result);
    if (result !== 36'h1_2345_6789)
      fail($sformatf("taken SLOT returned %09h, expected its data unchanged", result));
    chain_word(KIND_SLOT, {4'd0, 4'd3, 1'b0, 3'd0}, 36'hF_FFFF_FFFF, result);
    if (result !== 36'd0)
      fail($sformatf("SLOT item 3 returned %09h, expected 0", result));
    chain_word(KIND_SUM_DISC, 12'd9, 36'h0_0000_1234, result);
    if (result !== 36'h0_0000_1234)
      fail($sformatf("SUM_DISC item 9 returned %09h, expected the data unchanged", result));
  endtask

  // Run: STS correlation of a constant rotated sample against 64 chips, so every lag has the same
  // sum and the peak is lag 0
  task automatic run_sts();
    int          base;
    int          total;
    int          sample_i;
    int          sample_q;
    longint      waited;
    longint      power;
    logic [35:0] peak;
    logic [35:0] status;
    localparam int CHIPS = 64;
    localparam int SAMPLE_I = 20;
    localparam int SAMPLE_Q = -13;

    adc_constant = {6'(SAMPLE_Q), 6'(SAMPLE_I), 6'(SAMPLE_Q), 6'(SAMPLE_I)};
    reset_partition();
    cycles(40);
    request(OP_WRITE, 16'h0000, 32'd0);
    cycles(40);

    // chips in groups of eight: five +1 (chip bit 0), three -1 (chip bit 1)
    base = (sample_estimate() + 600) & ~1;
    request(OP_STS_START, 16'(CHIPS), 32'(base));
    total = 0;
    for (int chip = 0; chip < CHIPS; chip++) begin
      bit minus;
      minus = (chip % 8) >= 5;
      total += minus ? -1 : 1;
      while (sample_estimate() < base + 8 * chip - 40)
        cycles(1);
      @(posedge core_clk);
      sts_valid <= 1'b1;
      sts_chip <= minus;
      @(posedge core_clk);
      sts_valid <= 1'b0;
    end
    wait_flag(4, 2000, waited);

    rotate(0, SAMPLE_I, SAMPLE_Q, sample_i, sample_q);
    power = (longint'(total * sample_i) * (total * sample_i) + longint'(total * sample_q) * (total * sample_q)) >> 9;
    slot(4'd1, peak);
    if (peak[4:0] != 5'd0 || peak[35:5] != 31'(power))
      fail($sformatf("STS peak item %09h: lag %0d power %0d, expected lag 0 power %0d", peak, peak[4:0],
                     peak[35:5], power));
    slot(4'd2, status);
    if (status[3])
      fail($sformatf("status item %09h reports an STS chip underrun with every chip ahead of its samples", status));
    $display("[%s] STS of %0d chips summing to %0d: peak lag %0d, power %0d", test_name, CHIPS, total, peak[4:0],
             peak[35:5]);
  endtask

  // Run: STS chips against the recorded samples. All chips sent right after STS_START, so chips
  // 8 and later are dropped and count as +1, then chips 8 and later each sent after its first
  // sample, so they are missing and count as +1, then windows that the stream has partly or
  // wholly passed when STS_START arrives.
  task automatic run_sts_chips();
    localparam int CHIPS = 16;
    localparam logic [CHIPS-1:0] PATTERN = 16'b1011_0010_0110_1101;

    adc_random = 1'b1;
    adc_narrow = 1'b1;
    adc_record.delete();
    adc_recording = 1'b1;
    reset_partition();
    cycles(40);
    request(OP_WRITE, 16'h0000, 32'd0);
    cycles(40);

    sts_window("eight ahead", CHIPS, PATTERN, 500, 1'b1, 0, 0);
    sts_window("eight late", CHIPS, PATTERN, 500, 1'b0, 0, 0, 24);
    sts_window("wholly passed", CHIPS, PATTERN, -600, 1'b0, CHIPS, CHIPS);
    sts_window("wholly passed", CHIPS, PATTERN, -200, 1'b0, CHIPS, CHIPS);
    sts_window("partly passed", CHIPS, PATTERN, -60, 1'b0, 5, 9);
  endtask

  // Peak of the chips from first on, with the chips from plus_from to plus_to - 1 taken as +1
  function automatic void sts_peak(int base, int chips, logic [15:0] pattern, int first, int plus_from, int plus_to,
                                   output int lag, output longint power);
    lag = 0;
    power = 0;
    for (int d = 0; d < 32; d++) begin
      int     sum_i;
      int     sum_q;
      longint lag_power;
      sum_i = 0;
      sum_q = 0;
      for (int m = first; m < chips; m++) begin
        int chip;
        int rotated_i;
        int rotated_q;
        chip = (pattern[m] && !(m >= plus_from && m < plus_to)) ? -1 : 1;
        rotate(0, recorded_rail(base + 8 * m + d, 1'b0), recorded_rail(base + 8 * m + d, 1'b1), rotated_i,
               rotated_q);
        sum_i += chip * rotated_i;
        sum_q += chip * rotated_q;
      end
      lag_power = longint'(sum_i) * sum_i + longint'(sum_q) * sum_q;
      if (lag_power > power) begin
        power = lag_power;
        lag = d;
      end
    end
    power = power >> 9;
  endfunction

  // One correlation with its base placed ahead of (or behind) the stream. Chip m is sent 32
  // samples before its first sample, at once when that has passed, or right after STS_START for
  // a burst. Where the window has partly passed, any chip from first_low to first_high may be
  // the first whose sample it sees, and that chip and the next can arrive after their sample.
  // A delay sends chips 8 and later that many samples after their first sample. The sample
  // estimate runs about 12 samples ahead of the correlator (seen in simulation), so a delay of
  // 24 leaves each of them about 12 samples late.
  task automatic sts_window(string what, int chips, logic [15:0] pattern, int ahead, bit burst, int first_low,
                            int first_high, input int delay = 0);
    int          base;
    int          lag;
    int          matched;
    longint      power;
    longint      waited;
    logic [35:0] peak;
    logic [35:0] status;
    bit          eight_plus;

    base = (sample_estimate() + ahead) & ~1;
    plant_base = base;
    plant_pattern = pattern;
    plant_chips = chips;
    request(OP_STS_START, 16'(chips), 32'(base));
    for (int chip = 0; chip < chips; chip++) begin
      int due;
      due = (delay > 0 && chip >= 8) ? base + 8 * chip + delay : base + 8 * chip - 32;
      while (!burst && sample_estimate() < due) begin
        @(posedge core_clk);
        sts_valid <= 1'b0;
      end
      @(posedge core_clk);
      sts_valid <= 1'b1;
      sts_chip <= pattern[chip];
    end
    @(posedge core_clk);
    sts_valid <= 1'b0;
    wait_flag(4, 2000, waited);
    slot(4'd1, peak);
    slot(4'd2, status);

    eight_plus = burst || delay > 0;
    matched = -1;
    for (int first = first_low; first <= first_high; first++) begin
      for (int late = 0; late <= ((first_high > first_low) ? 2 : 0); late++) begin
        sts_peak(base, chips, pattern, first, eight_plus ? 8 : first, eight_plus ? chips : first + late, lag, power);
        if (peak[4:0] == 5'(lag) && peak[35:5] == 31'(power) && matched < 0)
          matched = first;
      end
    end
    if (matched < 0) begin
      sts_peak(base, chips, pattern, first_low, eight_plus ? 8 : 0, eight_plus ? chips : 0, lag, power);
      fail($sformatf("STS %s (base %0d from the stream): peak lag %0d power %0d, expected lag %0d power %0d%s", what,
                     ahead, peak[4:0], peak[35:5], lag, power,
                     (first_high > first_low) ? " or that of a later first chip" : ""));
    end
    if (!status[3])
      fail($sformatf("STS %s: status item %09h without the STS chip underrun flag", what, status));
    $display("[%s] STS %s, base %0d from the stream: peak lag %0d power %0d as from chip %0d on, ready after %0d cycles",
             test_name, what, ahead, peak[4:0], peak[35:5], matched, waited);
  endtask

  task automatic finish_run();
    collect_check_errors();
    $display("[%s] %0d core cycles, %0d chain words returned", test_name, core_cycle, returns);
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test= given");
      finish_run();
    end
    void'($value$plusargs("pull_offset=%d", PULL_OFFSET));
    case (test_name)
      "rotation":       run_rotation();
      "search_hold":    run_search_hold();
      "final_cir":      run_final_cir();
      "cir_hold":       run_final_cir(1'b1);
      "late_twice":     run_late_twice();
      "dc_step":        run_dc_step();
      "window_slip":    run_window_slip();
      "window_wrap":    run_window_wrap();
      "symbol_power":   run_symbol_power();
      "sts":            run_sts();
      "sts_chips":      run_sts_chips();
      "preamble_pulls": run_preamble_pulls();
      "reset_boundary": run_reset_boundary();
      "slip_edges":     run_slip_edges();
      "window_pulls":   run_window_pulls();
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
    forwarding();
    finish_run();
  end

endmodule
