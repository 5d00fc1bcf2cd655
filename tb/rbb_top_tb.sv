// Self-checking top-level testbench of rbb_top, replaying one case of tests/cases per run
module rbb_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ADC_DEPTH = 1 << 16;
  localparam int EVENT_DEPTH = 1 << 12;
  localparam int CFG_DEPTH = 1 << 14;
  localparam int STS_DEPTH = 1 << 14;
  localparam int EXPECTED_DEPTH = 1 << 16;
  localparam int PAYLOAD_DEPTH = 512;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int MISMATCH_LIMIT = 20;
  localparam int FAILURE_LIMIT = 50;
  localparam int RESET_ACT_EDGES = 4;
  localparam int STARTUP_EDGES = 8;
  localparam int READY_HOLD_EDGES = 16;
  localparam int SYMBOL = 1016;
  localparam int LANES = 24;
  localparam int ACQ_SYMBOLS = 19;
  localparam int SEARCH_MIN_CYCLES = ((SYMBOL + LANES - 1) / LANES) * 254;

  // packet types
  localparam logic [3:0] TYPE_FRAME = 4'd1;
  localparam logic [3:0] TYPE_ACQ = 4'd2;
  localparam logic [3:0] TYPE_READ = 4'd3;
  localparam logic [3:0] TYPE_TAPS = 4'd4;
  localparam logic [3:0] TYPE_STATUS = 4'd5;

  // event codes
  localparam logic [7:0] EVENT_CFG = 8'h01;
  localparam logic [7:0] EVENT_SOF = 8'h02;
  localparam logic [7:0] EVENT_ADC_RESET = 8'h03;
  localparam logic [7:0] EVENT_CORE_RESET = 8'h04;
  localparam logic [7:0] EVENT_STALL = 8'h05;
  localparam logic [7:0] EVENT_STS = 8'h06;
  localparam logic [7:0] EVENT_END = 8'hFF;

  // DUT ports
  logic         core_clk = 1'b0;
  logic         adc_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         adc_rst_n = 1'b0;
  logic [191:0] adc_sample = '0;
  logic         sof_strobe = 1'b0;
  logic [31:0]  sts_chips = '0;
  logic         sts_valid = 1'b0;
  logic         sts_ready;
  logic [31:0]  cfg_tdata = '0;
  logic         cfg_tvalid = 1'b0;
  logic         cfg_tlast = 1'b0;
  logic         cfg_tready;
  logic [31:0]  res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic         res_tready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [59:0]  scan_in = '0;
  logic [59:0]  scan_out;

  rbb_top dut (
    .core_clk   (core_clk),
    .adc_clk    (adc_clk),
    .core_rst_n (core_rst_n),
    .adc_rst_n  (adc_rst_n),
    .adc_sample (adc_sample),
    .sof_strobe (sof_strobe),
    .sts_chips  (sts_chips),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .cfg_tdata  (cfg_tdata),
    .cfg_tvalid (cfg_tvalid),
    .cfg_tlast  (cfg_tlast),
    .cfg_tready (cfg_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (res_tready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  rbb_array_checks u_array_checks (.*);

  // Scan inputs change every core cycle in every run. With scan_en low no register
  // may take them, which the functional constraints rely on when they leave the scan
  // ports untimed, and the runs on the routed netlist show it.
  always @(posedge core_clk)
    scan_in <= 60'({$urandom(), $urandom()});

  // Case files. Every word carries a marker bit above the file's width that $readmemh
  // clears, so a missing or short file shows as unloaded lines.
  logic [195:0] adc_lines [ADC_DEPTH];
  logic [67:0]  event_lines [EVENT_DEPTH];
  logic [35:0]  cfg_lines [CFG_DEPTH];
  logic [35:0]  sts_lines [STS_DEPTH];
  logic [35:0]  expected_lines [EXPECTED_DEPTH];
  int adc_count = 0;
  int event_count = 0;
  int cfg_count = 0;
  int sts_count = 0;
  int expected_count = 0;

  string test_name = "";
  string case_folder = "";
  bit    case_ready = 1'b0;
  int    failures = 0;
  int    mismatches = 0;

  // Counters and shared state
  longint core_cycle = 0;
  int     startup = 0;
  int     startup_count = 0;
  int     adc_next_line = 0;
  int     captured_line = -1;
  real    captured_time = 0.0;
  int     index_base_line = 0;

  bit     core_pin_low = 1'b1;
  bit     adc_pin_low = 1'b1;
  int     edges_since_fall = 0;
  real    release_time = 0.0;
  bit     release_seen = 1'b0;
  int     edges_since_release = 0;
  bit     control_outputs_live = 1'b0;

  int     core_reset_edges_left = 0;
  bit     core_release_due = 1'b0;
  real    core_release_due_time = 0.0;
  int     adc_reset_edges_left = 0;
  real    adc_reset_assert_time = 0.0;
  bit     adc_release_due = 1'b0;
  int     core_reset_events = 0;
  int     adc_reset_events = 0;
  int     resets_mid_frame = 0;
  int     resets_mid_traffic = 0;
  bit     offer_watch = 1'b0;
  int     first_cycle_cfg = 0;
  int     first_cycle_sts = 0;

  // Core side state
  int     next_event = 0;
  bit     end_seen = 1'b0;
  longint end_cycle = 0;
  bit     sof_pulse = 1'b0;
  int     stall_left = 0;
  int     sof_windows_low [$];
  int     sof_windows_high [$];

  int     cfg_queue [$];
  bit     cfg_active = 1'b0;
  int     cfg_line = 0;
  int     cfg_start = 0;
  int     cfg_length = 0;
  int     cfg_class = 0;
  int     malformed_sent = 0;
  int     unknown_sent = 0;
  int     malformed_since_clear = 0;
  int     unknown_since_clear = 0;
  bit     search_waiting = 1'b0;
  longint search_accept_cycle = 0;
  longint cir_cycles = -1;
  bit     search_acq_pending = 1'b0;

  bit     sts_active = 1'b0;
  bit     sts_held = 1'b0;
  int     sts_held_start = 0;
  int     sts_line = 0;
  int     sts_end = 0;
  int     sts_accepted = 0;
  int     sts_frame_words = 0;
  int     sts_stream_words = 0;

  // result stream
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  logic [31:0] previous_data = '0;
  logic        previous_last = 1'b0;
  int          received = 0;
  int          dropped = 0;
  int          stall_cycles = 0;
  bit          in_packet = 1'b0;
  logic [31:0] header = '0;
  int          words_left = 0;
  int          payload_count = 0;
  logic [31:0] payload [PAYLOAD_DEPTH];
  logic [11:0] expected_sequence = '0;
  int          packets = 0;
  int          frames = 0;
  int          frames_since_reset = 0;
  int          frames_after_last_reset = 0;
  int          acq_packets = 0;
  int          acq_detected = 0;
  int          taps_packets = 0;
  int          read_packets = 0;
  int          status_packets = 0;
  int          abandon_status_after_adc_reset = 0;
  int          cfg_error_checks = 0;
  int          tracked_checks = 0;
  int          boundary_checks = 0;
  int          frames_with_path = 0;
  int          frames_with_underrun = 0;
  int          frames_outside_window = 0;
  int          strobes_open = 0;
  logic [31:0] header_sample = '0;
  longint      last_stall_cycle = -1;
  int          acq_timing_checks = 0;
  int          frames_with_sts_power = 0;
  int          sts_count_checks = 0;
  int          restart_checks = 0;
  bit          frame_left = 1'b0;
  logic [31:0] frame_left_sample = '0;
  logic [31:0] frame_left_boundary = '0;

  // top registers as the bench wrote them
  logic [31:0] top_registers [13];
  bit          tracking_known = 1'b0;
  logic [31:0] tracking_start = '0;
  int          tracking_lag = 0;

  typedef struct packed {
    logic [15:0]  address;
    logic [15:0]  count;
    logic [415:0] registers;
    logic [15:0]  errors_low;
    logic [15:0]  errors_high;
    logic         flag_low;
    logic         flag_high;
  } read_request_t;
  read_request_t read_requests [$];
  int            tap_requests [$];

  function automatic real clock_period();
    real period;
    period = 0.8903;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.8903;
    return period;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("ERROR [%s] cycle %0d: %s", test_name, core_cycle, message);
  endfunction

  // Clocks at the true 9:4 ratio. Edges are accumulated in real time and rounded only
  // when waited for, so the two clocks drift slowly through every phase relation.
  initial begin : core_clock
    real half_period;
    real edge_time;
    half_period = clock_period() / 2.0;
    edge_time = half_period;
    forever begin
      #(edge_time - $realtime);
      core_clk = ~core_clk;
      edge_time += half_period;
    end
  end

  initial begin : adc_clock
    real half_period;
    real edge_time;
    half_period = 2.0032 * clock_period() / 0.8903 / 2.0;
    edge_time = 0.3;
    forever begin
      #(edge_time - $realtime);
      adc_clk = ~adc_clk;
      edge_time += half_period;
    end
  end

  // Loading and validation of the case
  task automatic load_case();
    string path;
    int    stream_starts;
    bit    sorted;

    for (int i = 0; i < ADC_DEPTH; i++)
      adc_lines[i] = {1'b1, 195'd0};
    for (int i = 0; i < EVENT_DEPTH; i++)
      event_lines[i] = {1'b1, 67'd0};
    for (int i = 0; i < CFG_DEPTH; i++)
      cfg_lines[i] = {1'b1, 35'd0};
    for (int i = 0; i < STS_DEPTH; i++)
      sts_lines[i] = {1'b1, 35'd0};
    for (int i = 0; i < EXPECTED_DEPTH; i++)
      expected_lines[i] = {1'b1, 35'd0};

    path = {case_folder, "/adc.hex"};
    $readmemh(path, adc_lines);
    while (adc_count < ADC_DEPTH && !adc_lines[adc_count][195])
      adc_count++;
    path = {case_folder, "/events.hex"};
    $readmemh(path, event_lines);
    while (event_count < EVENT_DEPTH && !event_lines[event_count][67])
      event_count++;
    path = {case_folder, "/cfg.hex"};
    $readmemh(path, cfg_lines);
    while (cfg_count < CFG_DEPTH && !cfg_lines[cfg_count][35])
      cfg_count++;
    path = {case_folder, "/expected.hex"};
    $readmemh(path, expected_lines);
    while (expected_count < EXPECTED_DEPTH && !expected_lines[expected_count][35])
      expected_count++;

    if (adc_count == 0)
      fail({case_folder, "/adc.hex is missing or empty"});
    if (event_count == 0)
      fail({case_folder, "/events.hex is missing or empty"});
    if (cfg_count == 0)
      fail({case_folder, "/cfg.hex is missing or empty"});
    if (expected_count == 0)
      fail({case_folder, "/expected.hex is missing or empty"});
    if (adc_count == ADC_DEPTH || event_count == EVENT_DEPTH || cfg_count == CFG_DEPTH ||
        expected_count == EXPECTED_DEPTH)
      fail("a case file is longer than the bench's buffer");

    stream_starts = 0;
    for (int i = 0; i < event_count; i++)
      if (event_lines[i][31:24] == EVENT_STS)
        stream_starts++;
    if (stream_starts > 0) begin
      path = {case_folder, "/sts.hex"};
      $readmemh(path, sts_lines);
      while (sts_count < STS_DEPTH && !sts_lines[sts_count][35])
        sts_count++;
      if (sts_count == 0)
        fail({case_folder, "/sts.hex is missing or empty"});
      if (sts_count == STS_DEPTH)
        fail("sts.hex is longer than the bench's buffer");
    end

    // events
    sorted = 1'b1;
    for (int i = 0; i < event_count; i++) begin
      logic [31:0] index;
      logic [7:0]  code;
      logic [23:0] argument;
      index = event_lines[i][63:32];
      code = event_lines[i][31:24];
      argument = event_lines[i][23:0];
      if (i > 0 && index < event_lines[i-1][63:32])
        sorted = 1'b0;
      case (code)
        EVENT_CFG: begin
          int line;
          line = int'(argument);
          if (line >= cfg_count)
            fail($sformatf("events.hex line %0d: cfg line %0d is beyond cfg.hex", i, line));
          else begin
            while (line < cfg_count && !cfg_lines[line][32])
              line++;
            if (line >= cfg_count)
              fail($sformatf("events.hex line %0d: cfg packet from line %0d has no tlast", i, argument));
          end
        end
        EVENT_STS:
          if (int'(argument) >= sts_count)
            fail($sformatf("events.hex line %0d: sts line %0d is beyond sts.hex", i, argument));
        EVENT_ADC_RESET, EVENT_CORE_RESET, EVENT_STALL:
          if (argument == 0)
            fail($sformatf("events.hex line %0d: zero duration", i));
        EVENT_SOF, EVENT_END: ;
        default:
          fail($sformatf("events.hex line %0d: unknown event code %02h", i, code));
      endcase
      if (code == EVENT_END && i != event_count - 1)
        fail("events.hex: the end event is not the last line");
    end
    if (event_count > 0 && event_lines[event_count-1][31:24] != EVENT_END)
      fail("events.hex has no end event");
    if (!sorted)
      fail("events.hex is not sorted by sample index");

    check_expected_structure();
  endtask

  // expected.hex must itself be a sequence of whole packets
  function automatic void check_expected_structure();
    int line;
    line = 0;
    while (line < expected_count) begin
      int count;
      count = int'(expected_lines[line][15:0]);
      if (line + count >= expected_count) begin
        fail($sformatf("expected.hex line %0d: packet of %0d words runs past the end", line, count));
        return;
      end
      for (int k = 0; k <= count; k++)
        if (expected_lines[line + k][32] != (k == count)) begin
          fail($sformatf("expected.hex line %0d: tlast does not match the header count", line + k));
          return;
        end
      line += count + 1;
    end
  endfunction

  // Run selection
  initial begin : setup
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test= given");
    end
    case (test_name)
      "workload", "dr01", "dr02_phase", "dr03_sts", "dr03_outside", "dr04_taps", "dr10_adc_reset",
      "dr10_core_reset", "sof_early", "sof_late", "backpressure", "malformed_cfg": ;
      default: fail({"unknown test ", test_name});
    endcase
    case_folder = {"tests/cases/", test_name};
    load_case();
    $display("[%s] case %s: %0d adc words, %0d events, %0d cfg lines, %0d sts lines, %0d expected words",
             test_name, case_folder, adc_count, event_count, cfg_count, sts_count, expected_count);
    if (failures > 0)
      finish_run();
    case_ready = 1'b1;
  end

  // ADC side: start-up releases, sample words and reset releases on the falling edge
  always @(negedge adc_clk) begin
    case (startup)
      0:
        if (case_ready && core_cycle >= 32) begin
          core_rst_n <= 1'b1;
          core_pin_low = 1'b0;
          startup = 1;
          startup_count = 0;
        end
      1: begin
        startup_count++;
        if (startup_count == 24) begin
          adc_rst_n <= 1'b1;
          adc_pin_low = 1'b0;
          note_release();
          startup = 2;
        end
      end
      2:
        startup = 3;
      default: ;
    endcase

    if (startup == 3) begin
      adc_sample <= (adc_next_line < adc_count) ? adc_lines[adc_next_line][191:0] : '0;
      adc_next_line++;
    end

    if (core_release_due && $realtime > core_release_due_time) begin
      core_rst_n <= 1'b1;
      core_pin_low = 1'b0;
      core_release_due = 1'b0;
      note_release();
      index_base_line = adc_next_line;
    end
    if (adc_release_due) begin
      adc_rst_n <= 1'b1;
      adc_pin_low = 1'b0;
      adc_release_due = 1'b0;
      note_release();
      index_base_line = adc_next_line;
    end
  end

  function automatic void note_release();
    release_time = $realtime;
    release_seen = 1'b1;
    edges_since_release = 0;
  endfunction

  always @(posedge adc_clk) begin
    if (startup == 3) begin
      captured_line = adc_next_line - 1;
      captured_time = $realtime;
    end
    if (adc_reset_edges_left > 0 && $realtime > adc_reset_assert_time) begin
      adc_reset_edges_left--;
      if (adc_reset_edges_left == 0)
        adc_release_due = 1'b1;
    end
  end

  function automatic void reset_top_registers();
    top_registers[0] = 32'h0;
    top_registers[1] = 32'h0;
    top_registers[2] = 32'hFFFF_FFFF;
    top_registers[3] = 32'h0;
    top_registers[4] = 32'h4;
    top_registers[5] = 32'd64;
    top_registers[6] = 32'd2032;
    top_registers[7] = 32'd64;
    top_registers[8] = 32'h0404;
    top_registers[9] = 32'h0010_0000;
    top_registers[10] = 32'h0;
    top_registers[11] = 32'h0;
    top_registers[12] = 32'h0;
    malformed_sent = 0;
    unknown_sent = 0;
    malformed_since_clear = 0;
    unknown_since_clear = 0;
  endfunction

  initial reset_top_registers();

  // stored bits of each writable register
  function automatic logic [31:0] store_mask(int address);
    case (address)
      0: return 32'h0000_0033;
      2, 3, 9: return 32'hFFFF_FFFF;
      4: return 32'h0000_000F;
      5: return 32'h0000_03FF;
      6, 10: return 32'h0000_FFFF;
      7: return 32'h0000_0FFF;
      8: return 32'h0000_00FF;
      default: return 32'h0;
    endcase
  endfunction

  // bits a READ is checked on: stored bits plus reserved bits that read 0
  function automatic logic [31:0] read_mask(int address);
    case (address)
      0: return 32'h0000_003F;
      1: return 32'h0000_0021;
      11: return 32'h0000_FFFF;
      default: return store_mask(address);
    endcase
  endfunction

  // Packet classes: 0 well formed, 1 malformed, 2 undecided by the bench. SEARCH and TAPREAD
  // depend on the engine state, and COMMAND targets other than 8 are not settled.
  function automatic int classify(int start, int length);
    logic [31:0] word;
    logic [3:0]  opcode;
    logic [3:0]  target;
    logic [7:0]  count;
    logic [15:0] address;
    word = cfg_lines[start][31:0];
    opcode = word[31:28];
    target = word[27:24];
    count = word[23:16];
    address = word[15:0];
    case (opcode)
      4'd1:
        if ((target != 4'd8 && target != 4'd15) || count == 0 || length != int'(count) + 1)
          return 1;
        else
          return 0;
      4'd2:
        if (target != 4'd8 || count == 0 || length != 1)
          return 1;
        else
          return 0;
      4'd3:
        case (address)
          16'd1:
            if (length != 1)
              return 1;
            else
              return 2;
          16'd3:
            if (length != 1)
              return 1;
            else
              return (target == 4'd8) ? 0 : 2;
          16'd2:
            if (length != 2)
              return 1;
            else
              return 2;
          default:
            return 1;
        endcase
      default:
        return 1;
    endcase
  endfunction

  function automatic int packet_length(int start);
    int line;
    line = start;
    while (line < cfg_count && !cfg_lines[line][32])
      line++;
    return line - start + 1;
  endfunction

  function automatic int stream_end(int start);
    int result;
    result = sts_count;
    for (int i = 0; i < event_count; i++)
      if (event_lines[i][31:24] == EVENT_STS && int'(event_lines[i][23:0]) > start &&
          int'(event_lines[i][23:0]) < result)
        result = int'(event_lines[i][23:0]);
    return result;
  endfunction

  function automatic logic [15:0] saturate16(int value);
    return (value > 65535) ? 16'hFFFF : value[15:0];
  endfunction

  function automatic logic [31:0] ceil8(logic [31:0] value);
    return (value + 32'd7) & ~32'd7;
  endfunction

  // cfg packet bookkeeping when its last word is taken
  function automatic void cfg_packet_done();
    logic [31:0] word;
    word = cfg_lines[cfg_start][31:0];
    if (cfg_class == 1) begin
      malformed_sent++;
      malformed_since_clear++;
    end else if (cfg_class == 2) begin
      unknown_sent++;
      unknown_since_clear++;
    end
    if (cfg_class == 0) begin
      case (word[31:28])
        4'd1:
          if (word[27:24] == 4'd8)
            for (int i = 0; i < int'(word[23:16]); i++) begin
              int address;
              logic [31:0] value;
              address = int'(word[15:0]) + i;
              value = cfg_lines[cfg_start + 1 + i][31:0];
              if (address == 1 && value[0]) begin
                malformed_since_clear = 0;
                unknown_since_clear = 0;
              end
              else if (address < 11)
                top_registers[address] = value & store_mask(address);
            end
        4'd2: begin
          read_request_t request;
          request.address = word[15:0];
          request.count = {8'd0, word[23:16]};
          for (int r = 0; r < 13; r++)
            request.registers[32*r +: 32] = top_registers[r];
          request.errors_low = saturate16(malformed_sent);
          request.errors_high = saturate16(malformed_sent + unknown_sent);
          request.flag_low = (malformed_since_clear > 0);
          request.flag_high = (malformed_since_clear + unknown_since_clear > 0);
          read_requests.push_back(request);
        end
        default: ;
      endcase
    end
    if (word[31:28] == 4'd3 && word[15:0] == 16'd2 && cfg_class != 1)
      tap_requests.push_back(int'(cfg_lines[cfg_start + 1][25:16]));
  endfunction

  // Core reset assertion: drops the cfg packet in flight, the STS stream and any result
  // packet under way, and returns the bench's register copy to reset values.
  function automatic void assert_core_reset(int cycles);
    note_reset_context();
    core_rst_n <= 1'b0;
    core_pin_low = 1'b1;
    edges_since_fall = 0;
    core_reset_edges_left = cycles;
    core_reset_events++;
    cfg_active = 1'b0;
    sts_active = 1'b0;
    sts_held = 1'b0;
    if (in_packet)
      dropped += payload_count + 1;
    in_packet = 1'b0;
    expected_sequence = '0;
    read_requests.delete();
    tap_requests.delete();
    tracking_known = 1'b0;
    frames_since_reset = 0;
    frames_after_last_reset = 0;
    sof_windows_low.delete();
    sof_windows_high.delete();
    strobes_open = 0;
    sts_frame_words = 0;
    sts_stream_words = 0;
    frame_left = 1'b0;
    reset_top_registers();
  endfunction

  function automatic void assert_adc_reset(int cycles);
    note_reset_context();
    adc_rst_n <= 1'b0;
    adc_pin_low = 1'b1;
    edges_since_fall = 0;
    adc_reset_edges_left = cycles;
    adc_reset_assert_time = $realtime;
    adc_reset_events++;
    sts_active = 1'b0;
    sts_held = 1'b0;
    tracking_known = 1'b0;
    frames_after_last_reset = 0;
    sof_windows_low.delete();
    sof_windows_high.delete();
    strobes_open = 0;
    sts_frame_words = 0;
    sts_stream_words = 0;
    frame_left = 1'b0;
  endfunction

  // A reset counts as mid-frame after a reported detection and before its FRAME, and as
  // mid-traffic while a cfg packet, an STS stream or a result word is under way.
  function automatic void note_reset_context();
    if (tracking_known)
      resets_mid_frame++;
    if (cfg_active || sts_active || in_packet || res_tvalid === 1'b1)
      resets_mid_traffic++;
    offer_watch = 1'b1;
  endfunction

  function automatic bit event_due(int index);
    int word;
    word = int'(event_lines[index][63:33]);
    if (captured_line < 0)
      return 1'b0;
    return (captured_line > word) || (captured_line == word && captured_time < $realtime);
  endfunction

  function automatic void fire_event(int index);
    logic [31:0] sample;
    logic [7:0]  code;
    int          argument;
    sample = event_lines[index][63:32];
    code = event_lines[index][31:24];
    argument = int'(event_lines[index][23:0]);
    case (code)
      EVENT_CFG:
        cfg_queue.push_back(argument);
      EVENT_SOF: begin
        logic [31:0] dut_sample;
        sof_pulse = 1'b1;
        strobes_open++;
        if (!core_pin_low && !adc_pin_low) begin
          dut_sample = sample - 32'(2 * index_base_line);
          sof_windows_low.push_back(int'(ceil8(dut_sample - 32'd9 + top_registers[5])));
          sof_windows_high.push_back(int'(ceil8(dut_sample - 32'd3 + top_registers[5])));
        end
      end
      EVENT_ADC_RESET:
        assert_adc_reset(argument);
      EVENT_CORE_RESET:
        assert_core_reset(argument);
      EVENT_STALL:
        stall_left = argument;
      EVENT_STS: begin
        sts_active = 1'b0;
        sts_held = 1'b1;
        sts_held_start = argument;
      end
      EVENT_END: begin
        end_seen = 1'b1;
        end_cycle = core_cycle;
      end
      default: ;
    endcase
  endfunction

  // Result packet checks
  function automatic void compare_word(logic [31:0] data, logic last);
    if (received >= expected_count) begin
      mismatches++;
      fail($sformatf("word %0d: unexpected result word %01h_%08h after the last expected word",
                     received, last, data));
    end else if (expected_lines[received][32:0] != {last, data}) begin
      mismatches++;
      fail($sformatf("word %0d (packet %0d, word %0d): expected %01h_%08h, seen %01h_%08h",
                     received, packets, in_packet ? payload_count + 1 : 0,
                     expected_lines[received][32], expected_lines[received][31:0], last, data));
    end
    received++;
  endfunction

  function automatic void header_word(logic [31:0] data, logic last);
    logic [3:0]  kind;
    logic [11:0] sequence_number;
    int          count;
    kind = data[31:28];
    sequence_number = data[27:16];
    count = int'(data[15:0]);
    if (sequence_number != expected_sequence)
      fail($sformatf("packet %0d: sequence %0d, expected %0d", packets, sequence_number, expected_sequence));
    expected_sequence = sequence_number + 12'd1;
    case (kind)
      TYPE_FRAME:
        if (count != 18)
          fail($sformatf("packet %0d: FRAME with %0d payload words", packets, count));
      TYPE_ACQ:
        if (count != 3)
          fail($sformatf("packet %0d: ACQ with %0d payload words", packets, count));
      TYPE_STATUS:
        if (count != 1)
          fail($sformatf("packet %0d: STATUS with %0d payload words", packets, count));
      TYPE_READ:
        if (read_requests.size() == 0)
          fail($sformatf("packet %0d: READ result without a READ request", packets));
        else if (count != int'(read_requests[0].count))
          fail($sformatf("packet %0d: READ with %0d words for a request of %0d", packets, count,
                         read_requests[0].count));
      TYPE_TAPS: begin
        int position;
        position = -1;
        for (int i = 0; i < tap_requests.size(); i++)
          if (position < 0 && tap_requests[i] == count)
            position = i;
        if (position < 0)
          fail($sformatf("packet %0d: TAPS with %0d words matches no TAPREAD", packets, count));
        else
          for (int i = 0; i <= position; i++)
            void'(tap_requests.pop_front());
      end
      default:
        fail($sformatf("packet %0d: unknown packet type %0d", packets, kind));
    endcase
    if (count > PAYLOAD_DEPTH)
      fail($sformatf("packet %0d: payload count %0d", packets, count));
    if (last != (count == 0))
      fail($sformatf("packet %0d: tlast %0d on a header of %0d payload words", packets, last, count));
    header = data;
    header_sample = 32'(2 * (captured_line - index_base_line));
    payload_count = 0;
    words_left = count;
    in_packet = (count != 0) && !last;
    if (!in_packet)
      packet_done();
  endfunction

  function automatic void payload_word(logic [31:0] data, logic last);
    if (payload_count < PAYLOAD_DEPTH)
      payload[payload_count] = data;
    payload_count++;
    words_left--;
    if (last != (words_left == 0))
      fail($sformatf("packet %0d: tlast %0d on payload word %0d of %0d", packets, last, payload_count,
                     int'(header[15:0])));
    if (last || words_left == 0) begin
      in_packet = 1'b0;
      packet_done();
    end
  endfunction

  function automatic void packet_done();
    $display("[%s] cycle %0d: packet %0d type %0d sequence %0d with %0d payload words, %0d words received",
             test_name, core_cycle, packets, header[31:28], header[27:16], header[15:0], received);
    case (header[31:28])
      TYPE_FRAME: check_frame();
      TYPE_ACQ: check_acq();
      TYPE_READ: check_read();
      TYPE_STATUS: check_status();
      TYPE_TAPS: taps_packets++;
      default: ;
    endcase
    packets++;
  endfunction

  function automatic void check_acq();
    acq_packets++;
    if (payload[1][31:17] != 0 || payload[1][15:10] != 0 || payload[1][9:0] >= SYMBOL)
      fail($sformatf("ACQ packet %0d: bad lag word %08h", packets, payload[1]));
    if (search_acq_pending) begin
      search_acq_pending = 1'b0;
      return;
    end

    // The decision must come before the next start index, O + 19 symbols, or the TRACK_START or
    // retry that it sends would already be late. A packet that may have queued behind one held
    // by res_tready says nothing.
    if (last_stall_cycle < 0 || core_cycle - last_stall_cycle > 20000) begin
      acq_timing_checks++;
      if ($signed(header_sample - (payload[0] + 32'(ACQ_SYMBOLS * SYMBOL))) >= 0)
        fail($sformatf("ACQ packet %0d for O = %0d arrives at sample %0d, after the next start %0d",
                       packets, payload[0], header_sample, payload[0] + 32'(ACQ_SYMBOLS * SYMBOL)));
    end
    // No acquisition starts while a FRAME waits for the port, and O lies at least 256 samples
    // ahead of the top's sample time, which is at most 9 samples behind the pins. An ACQ packet
    // for an O before that FRAME's boundary is older than the FRAME and was only queued behind it.
    if (frame_left && $signed(payload[0] - frame_left_boundary) > 0) begin
      logic [31:0] earliest;
      earliest = (frame_left_sample + 32'd247 + 32'd1023) & ~32'd1023;
      restart_checks++;
      frame_left = 1'b0;
      if ($signed(payload[0] - earliest) < 0)
        fail($sformatf("ACQ packet %0d: O = %0d, but the FRAME before it left at sample %0d, so O is %0d or later",
                       packets, payload[0], frame_left_sample, earliest));
    end
    if (payload[1][16]) begin
      acq_detected++;
      if (top_registers[0][0]) begin
        tracking_known = 1'b1;
        tracking_start = payload[0] + 32'(ACQ_SYMBOLS * SYMBOL);
        tracking_lag = int'(payload[1][9:0]);
      end
    end
  endfunction

  function automatic void check_status();
    status_packets++;
    if (payload[0][5] != 1'b0)
      fail($sformatf("STATUS packet %0d: reserved bit 5 set (%08h)", packets, payload[0]));
    if (payload[0][1] && adc_reset_events > 0)
      abandon_status_after_adc_reset++;
  endfunction

  function automatic void check_read();
    read_request_t request;
    read_packets++;
    if (read_requests.size() == 0)
      return;
    request = read_requests.pop_front();
    for (int i = 0; i < int'(request.count) && i < payload_count; i++) begin
      int          address;
      logic [31:0] value;
      logic [31:0] wanted;
      logic [31:0] mask;
      address = int'(request.address) + i;
      value = payload[i];
      if (address > 12)
        continue;
      mask = read_mask(address);
      wanted = request.registers[32*address +: 32];
      case (address)
        1: begin
          if (value[5])
            fail($sformatf("READ STATUS %08h: reserved bit 5 set", value));
          if (value[0] != request.flag_low && request.flag_low == request.flag_high)
            fail($sformatf("READ STATUS %08h: cfg error bit should be %0d", value, request.flag_low));
        end
        11: begin
          if (value[15:0] < request.errors_low || value[15:0] > request.errors_high)
            fail($sformatf("READ CFG_ERRORS %0d, the bench sent %0d malformed and %0d undecided packets",
                           value[15:0], request.errors_low, request.errors_high - request.errors_low));
          else if (request.errors_low == request.errors_high)
            cfg_error_checks++;
        end
        12:
          if ($signed(value - 32'(frames_since_reset)) > 1 || $signed(value - 32'(frames_since_reset)) < -1)
            fail($sformatf("READ FRAME_COUNT %0d, %0d FRAME packets seen", value, frames_since_reset));
        default:
          if (((value ^ wanted) & mask) != 0)
            fail($sformatf("READ register %02h: %08h, expected %08h on mask %08h", address, value, wanted, mask));
      endcase
    end
  endfunction

  function automatic void check_frame();
    logic [31:0] boundary;
    logic [39:0] timestamp;
    logic [33:0] sample_time;
    logic [9:0]  lambda;
    logic [31:0] symbol_start;
    logic [31:0] distance;
    logic signed [7:0] slips;
    int          tracked;
    bit          window_found;
    int          sts_words_needed;

    // Every STS word that the frame needs is taken before its FRAME when the stream offers them
    sts_words_needed = (int'(top_registers[7][11:0]) + 31) / 32;
    if (sts_words_needed > 0 && sts_stream_words >= sts_words_needed) begin
      sts_count_checks++;
      if (sts_frame_words != sts_words_needed)
        fail($sformatf("FRAME %0d: %0d STS words taken, the STS of %0d chips needs %0d", frames + 1,
                       sts_frame_words, top_registers[7][11:0], sts_words_needed));
    end

    frames++;
    frames_since_reset++;
    strobes_open = 0;
    sts_frame_words = 0;
    frames_after_last_reset++;
    boundary = payload[0];
    if (!core_pin_low && !adc_pin_low) begin
      frame_left = 1'b1;
      frame_left_sample = 32'(2 * (captured_line - index_base_line));
      frame_left_boundary = boundary;
    end
    timestamp = {payload[2][7:0], payload[1]};
    lambda = payload[2][25:16];
    slips = payload[3][15:8];
    tracked = int'(payload[16][25:16]);

    if (!payload[3][0])
      frames_with_path++;
    if (payload[3][4])
      frames_with_underrun++;
    if (payload[3][1])
      frames_outside_window++;
    if (payload[8][31:5] != 0 && payload[9][31:5] != 0 && payload[10][31:5] != 0 && payload[11][31:5] != 0 &&
        payload[12][31:5] != 0 && payload[13][31:5] != 0 && payload[14][31:5] != 0 && payload[15][31:5] != 0)
      frames_with_sts_power++;

    // field ranges
    if (payload[2][31:26] != 0 || payload[2][15:8] != 0 || lambda >= SYMBOL)
      fail($sformatf("FRAME %0d: word 3 %08h out of range", frames, payload[2]));
    if (payload[3][2] || payload[3][7:5] != 0)
      fail($sformatf("FRAME %0d: reserved status bits set in word 4 %08h", frames, payload[3]));
    if (payload[16][31:26] != 0 || payload[16][15:10] != 0 || payload[16][9:0] >= SYMBOL)
      fail($sformatf("FRAME %0d: word 17 %08h out of range", frames, payload[16]));

    // boundary and timestamp
    if (boundary[2:0] != 0)
      fail($sformatf("FRAME %0d: boundary %0d is not a multiple of 8", frames, boundary));
    window_found = 1'b0;
    for (int i = 0; i < sof_windows_low.size(); i++)
      if ($signed(boundary - 32'(sof_windows_low[i])) >= 0 && $signed(32'(sof_windows_high[i]) - boundary) >= 0)
        window_found = 1'b1;
    if (!window_found)
      fail($sformatf("FRAME %0d: boundary %0d matches no start-of-frame strobe", frames, boundary));
    else
      boundary_checks++;
    if (timestamp[5:0] != 0)
      fail($sformatf("FRAME %0d: timestamp %010h has low bits set", frames, timestamp));
    sample_time = timestamp[39:6];
    symbol_start = sample_time[31:0] - 32'(lambda);
    distance = boundary - symbol_start;
    if ($signed(distance) < 0 || $signed(distance) > SYMBOL + 1)
      fail($sformatf("FRAME %0d: timestamp %010h and lag %0d put the boundary symbol at %0d, %0d from the boundary",
                     frames, timestamp, lambda, symbol_start, $signed(distance)));

    // Tracked symbols against the tracking start. The late lane (lag L = P+1) ends a window
    // 1008 samples after tap L of every symbol. A window already under way at the tracking
    // start is never output, so only windows begun at chip 0 count.
    if (tracking_known) begin
      logic [31:0] first_end;
      int          late_lag;
      int          whole;
      int          residual;
      late_lag = (tracking_lag + 1) % SYMBOL;
      first_end = tracking_start + 32'(late_lag) + 32'd1008;
      whole = ($signed(boundary - first_end) > 0) ? ($signed(boundary - first_end) - 1) / SYMBOL + 1 : 0;
      if ($signed(boundary - tracking_start) < 0)
        fail($sformatf("FRAME %0d: boundary %0d before the tracking start %0d", frames, boundary, tracking_start));
      else begin
        tracked_checks++;
        if (whole > 1023)
          whole = 1023;
        if (tracked != whole)
          fail($sformatf("FRAME %0d: %0d tracked symbols, %0d late-lane windows from %0d (lag %0d) to %0d",
                         frames, tracked, whole, tracking_start, tracking_lag, boundary));

        // symbol grid: every forward slip shortens a symbol by one sample
        residual = int'($signed(symbol_start - tracking_start)) % SYMBOL;
        if (residual >= SYMBOL / 2)
          residual -= SYMBOL;
        if (residual < -SYMBOL / 2)
          residual += SYMBOL;
        if (residual + int'(slips) > 1 || residual + int'(slips) < -1)
          fail($sformatf("FRAME %0d: boundary symbol %0d is %0d samples off the grid from %0d with %0d net slips",
                         frames, symbol_start, residual, tracking_start, slips));
      end
    end
    tracking_known = 1'b0;
  endfunction

  // Main core-side process
  always @(posedge core_clk) begin
    bit cfg_taken;
    bit sts_taken;
    bit result_taken;
    bit in_reset_window;
    int act_edges;

    core_cycle++;
    cfg_taken = cfg_tvalid && cfg_tready;
    sts_taken = sts_valid && sts_ready;
    result_taken = res_tvalid && res_tready;

    // reset windows
    if (core_pin_low || adc_pin_low)
      edges_since_fall++;
    else if (release_seen && $realtime > release_time && edges_since_release < READY_HOLD_EDGES + 1)
      edges_since_release++;
    // Flops start unknown in gate-level runs, so the first reset is judged only once it has
    // passed the synchronizers and the reset registers.
    act_edges = (startup < 2) ? STARTUP_EDGES : RESET_ACT_EDGES;
    in_reset_window = ((core_pin_low || adc_pin_low) && edges_since_fall >= act_edges) ||
                      (!core_pin_low && !adc_pin_low && release_seen && edges_since_release >= 1 &&
                       edges_since_release <= READY_HOLD_EDGES);
    if (in_reset_window) begin
      if (cfg_tready !== 1'b0)
        fail("cfg_tready is not 0 while a reset is in effect or within 16 cycles of its release");
      if (sts_ready !== 1'b0)
        fail("sts_ready is not 0 while a reset is in effect or within 16 cycles of its release");
    end
    if (core_pin_low && edges_since_fall >= act_edges && res_tvalid !== 1'b0)
      fail("res_tvalid is not 0 during core reset");
    if (startup == 3 && !core_pin_low && !adc_pin_low && edges_since_release > READY_HOLD_EDGES)
      control_outputs_live = 1'b1;

    // unknown control outputs
    if (control_outputs_live) begin
      if ($isunknown({cfg_tready, sts_ready, res_tvalid}))
        fail("unknown value on cfg_tready, sts_ready or res_tvalid");
      if (res_tvalid === 1'b1 && $isunknown({res_tlast, res_tdata}))
        fail("unknown value on res_tdata or res_tlast while res_tvalid");
    end

    // AXI4-Stream rules on res_
    if (previous_valid && !previous_ready && !core_pin_low) begin
      if (res_tvalid !== 1'b1)
        fail("res_tvalid dropped before the handshake");
      else if (res_tdata !== previous_data || res_tlast !== previous_last)
        fail($sformatf("res_tdata/res_tlast changed while waiting: %01h_%08h to %01h_%08h",
                       previous_last, previous_data, res_tlast, res_tdata));
    end
    if (res_tvalid === 1'b1 && !res_tready) begin
      stall_cycles++;
      last_stall_cycle = core_cycle;
    end

    // CIR search time, from the SEARCH command to the ACQ header at the port
    if (search_waiting && res_tvalid === 1'b1 && !in_packet && res_tdata[31:28] == TYPE_ACQ) begin
      cir_cycles = core_cycle - search_accept_cycle;
      search_waiting = 1'b0;
    end

    // result words
    if (result_taken) begin
      if (core_pin_low) begin
        dropped++;
      end else begin
        compare_word(res_tdata, res_tlast);
        if (!in_packet)
          header_word(res_tdata, res_tlast);
        else
          payload_word(res_tdata, res_tlast);
      end
    end
    previous_valid = (res_tvalid === 1'b1);
    previous_ready = res_tready;
    previous_data = res_tdata;
    previous_last = res_tlast;

    // cfg words
    if (cfg_taken && cfg_active) begin
      if (cfg_line == cfg_start) begin
        logic [31:0] word;
        word = cfg_lines[cfg_line][31:0];
        if (word[31:28] == 4'd3 && word[15:0] == 16'd1 && cfg_length == 1) begin
          if (cir_cycles < 0 && !search_waiting) begin
            search_waiting = 1'b1;
            search_accept_cycle = core_cycle;
          end
          if (top_registers[0][1])
            search_acq_pending = 1'b1;
        end
      end
      if (cfg_lines[cfg_line][32]) begin
        cfg_active = 1'b0;
        cfg_packet_done();
      end else begin
        cfg_line++;
      end
    end

    // STS words, taken only between a strobe and its FRAME, and no more than the STS needs
    if (sts_taken && strobes_open == 0)
      fail("STS word taken with no start-of-frame strobe since the last FRAME or reset");
    if (sts_taken) begin
      sts_frame_words++;
      if (sts_frame_words > (int'(top_registers[7][11:0]) + 31) / 32)
        fail($sformatf("STS word %0d taken for a frame whose STS of %0d chips needs %0d", sts_frame_words,
                       top_registers[7][11:0], (int'(top_registers[7][11:0]) + 31) / 32));
    end
    if (sts_taken && sts_active) begin
      sts_accepted++;
      sts_line++;
      if (sts_line >= sts_end)
        sts_active = 1'b0;
    end

    // timers
    if (stall_left > 0)
      stall_left--;
    sof_pulse = 1'b0;
    if (core_reset_edges_left > 0) begin
      core_reset_edges_left--;
      if (core_reset_edges_left == 0) begin
        core_release_due = 1'b1;
        core_release_due_time = $realtime;
      end
    end

    // events of this cycle
    while (next_event < event_count && !end_seen && event_due(next_event)) begin
      fire_event(next_event);
      next_event++;
    end

    // offers start only while both reset pins are high
    if (!core_pin_low && !adc_pin_low) begin
      if (!cfg_active && cfg_queue.size() > 0) begin
        cfg_start = cfg_queue.pop_front();
        cfg_line = cfg_start;
        cfg_length = packet_length(cfg_start);
        cfg_class = classify(cfg_start, cfg_length);
        cfg_active = 1'b1;
      end
      if (sts_held) begin
        sts_held = 1'b0;
        sts_line = sts_held_start;
        sts_end = stream_end(sts_held_start);
        sts_stream_words = sts_end - sts_held_start;
        sts_active = (sts_line < sts_end);
      end

      // offers in the first cycle after a reset
      if (offer_watch && release_seen && $realtime > release_time) begin
        offer_watch = 1'b0;
        if (cfg_active)
          first_cycle_cfg++;
        if (sts_active)
          first_cycle_sts++;
      end
    end

    // drive inputs for the next cycle
    cfg_tvalid <= cfg_active;
    cfg_tdata <= cfg_lines[cfg_line][31:0];
    cfg_tlast <= cfg_lines[cfg_line][32];
    sts_valid <= sts_active;
    sts_chips <= sts_lines[sts_line][31:0];
    res_tready <= (stall_left == 0);
    sof_strobe <= sof_pulse;

    // end of run
    if (failures >= FAILURE_LIMIT) begin
      $display("[%s] stopped after %0d errors", test_name, failures);
      finish_run();
    end
    if (mismatches >= MISMATCH_LIMIT) begin
      fail("too many mismatches, run stopped");
      finish_run();
    end
    if (end_seen && received >= expected_count && !in_packet)
      finish_run();
    if (end_seen && core_cycle - end_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d of %0d expected words after %0d cycles past the end event",
                     received, expected_count, WATCHDOG_CYCLES));
      finish_run();
    end
  end

  function automatic void check_reset_coverage(int resets);
    if (resets_mid_frame == 0)
      fail("no reset fell in mid-frame");
    if (resets_mid_traffic == 0)
      fail("no reset fell in mid-traffic");
    if (first_cycle_cfg < resets || first_cycle_sts < resets)
      fail($sformatf("%0d resets, but %0d cfg and %0d STS offers in the first cycle after release",
                     resets, first_cycle_cfg, first_cycle_sts));
  endfunction

  // Run-specific checks and the verdict
  task automatic finish_run();
    if (case_ready) begin
      if (read_requests.size() > 0)
        fail($sformatf("%0d READ requests got no result", read_requests.size()));
      case (test_name)
        "workload": begin
          if (cir_cycles < 0)
            fail("no SEARCH command followed by an ACQ packet, so no CIR time");
          else if (cir_cycles < SEARCH_MIN_CYCLES)
            fail($sformatf("CIR search took %0d cycles, less than %0d passes of 254 cycles", cir_cycles,
                           (SYMBOL + LANES - 1) / LANES));
          if (frames == 0 || frames_with_path == 0)
            fail("no FRAME with a first path");
          if (frames_with_sts_power == 0)
            fail("no FRAME with STS power on every antenna");
        end
        "dr01":
          if (tracked_checks == 0)
            fail("no FRAME after a reported detection, so tracked symbols were not checked");
        "dr02_phase":
          if (frames_with_path == 0)
            fail("no FRAME with a first path");
        "dr03_sts": begin
          if (sts_count_checks == 0)
            fail("no FRAME with its STS words counted");
          if (frames_with_sts_power == 0)
            fail("no FRAME with STS power on every antenna");
          if (frames_with_underrun > 0)
            fail($sformatf("%0d FRAME packets report STS chip underrun", frames_with_underrun));
          if (sts_accepted == 0)
            fail("no STS word was taken");
        end
        "dr03_outside":
          if (frames_outside_window == 0)
            fail("no FRAME reports the first path outside the STS window");
        "dr04_taps":
          if (taps_packets == 0)
            fail("no TAPS packet");
        "dr10_adc_reset": begin
          if (adc_reset_events == 0 || core_reset_events != 0)
            fail("the case does not assert adc_rst_n alone");
          check_reset_coverage(adc_reset_events);
          if (abandon_status_after_adc_reset == 0)
            fail("no STATUS packet with the abandon bit after the adc reset");
          if (frames_after_last_reset == 0)
            fail("no FRAME after the last reset");
        end
        "dr10_core_reset": begin
          if (core_reset_events == 0 || adc_reset_events != 0)
            fail("the case does not assert core_rst_n alone");
          check_reset_coverage(core_reset_events);
          if (frames_after_last_reset == 0)
            fail("no FRAME after the last reset");
        end
        "backpressure": begin
          if (stall_cycles == 0)
            fail("results were never held by res_tready");
          if (frames == 0)
            fail("no FRAME");
          if (restart_checks == 0)
            fail("no ACQ packet after the held FRAME, so the restart was not checked");
        end
        "malformed_cfg": begin
          if (malformed_sent == 0 && cfg_error_checks == 0)
            fail("no malformed packet was sent");
          if (cfg_error_checks == 0)
            fail("CFG_ERRORS was never read back and checked");
        end
        default: ;
      endcase
      if (received < expected_count)
        fail($sformatf("%0d of %0d expected result words arrived", received, expected_count));
    end
    $display("[%s] %0d core cycles, %0d packets, %0d words compared, %0d dropped by core reset, %0d stall cycles",
             test_name, core_cycle, packets, received, dropped, stall_cycles);
    $display("[%s] frames %0d, acq %0d, status %0d, read %0d, taps %0d, sts words %0d, resets core %0d adc %0d",
             test_name, frames, acq_packets, status_packets, read_packets, taps_packets, sts_accepted,
             core_reset_events, adc_reset_events);
    $display("[%s] checked: %0d boundaries against strobes, %0d tracked counts, %0d ACQ times, %0d CFG_ERRORS reads",
             test_name, boundary_checks, tracked_checks, acq_timing_checks, cfg_error_checks);
    $display("[%s] checked: %0d STS word counts, %0d acquisition starts after a FRAME", test_name, sts_count_checks,
             restart_checks);
    if (core_reset_events + adc_reset_events > 0)
      $display("[%s] resets mid-frame %0d, mid-traffic %0d, first-cycle offers cfg %0d sts %0d",
               test_name, resets_mid_frame, resets_mid_traffic, first_cycle_cfg, first_cycle_sts);
    if (test_name == "workload" && cir_cycles >= 0) begin
      $display("FIGURE cir_cycles %0d", cir_cycles);
      $display("FIGURE lanes %0d", LANES);
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
