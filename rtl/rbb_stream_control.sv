// Lane control while the preamble set accumulates.
//
// Each written sample of tap t reaches lane L when t-L is a multiple of 8, as chip
// k = ((t-L) mod 1016)/8. Early, prompt and late share one chip lookup at t-(P-1). The window
// lanes lie at W0+p, so we keep a short chip window indexed by p/8 that shifts by one chip
// whenever (t-W0)/8 advances; each lane picks its entry from the few that its blocks can use.
// A window lane moves to the next block after its last chip and its result is queued for the
// acquisition set. Lanes take I in one cycle and Q in the next, so a sample that repeats the
// previous tap (backward slip) waits one cycle in a short issue queue before it is issued.
// A forward slip skips a tap, so the lane whose chip 0 lay on it starts at chip 1, and the
// lane whose chip 126 lay on it ends on the slip sample.
module rbb_stream_control #(
  parameter int unsigned LANES = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [255:0]          code,

  // Tagged early stream
  input  logic                  early_valid,
  input  logic [9:0]            sample_tap,
  input  logic                  sample_write,
  input  logic                  sample_set,
  input  logic                  sample_start,
  input  logic                  sample_repeat,
  input  logic                  sample_skip,

  // Written value and rotated sample, five cycles after the tap
  input  logic [31:0]           element_value,
  input  logic [11:0]           element_sample,

  input  logic [9:0]            prompt_lag,
  input  logic [9:0]            window_base,
  input  logic                  preload,

  // Lane control, one cycle before the lanes add
  output logic [LANES-1:0]      stream_enable,
  output logic [LANES-1:0]      stream_start,
  output logic [LANES-1:0]      stream_negative,
  output logic [LANES-1:0]      stream_nonzero,
  output logic [15:0]           first_value,
  output logic [5:0]            first_sample,
  output logic [15:0]           second_value,
  output logic [5:0]            second_sample,

  // Window results
  output logic                  result_valid,
  output logic [6:0]            result_position,
  output logic [$clog2(LANES)-1:0] result_lane,
  output logic                  result_force,
  input  logic                  result_grant,
  output logic                  block_ready,
  output logic                  result_lost,

  output logic                  late_last,
  output logic                  late_following,
  output logic                  discriminator_capture,
  output logic                  busy
);

  localparam int unsigned TAPS = 1016;
  localparam int unsigned CHIPS = 127;
  localparam int unsigned WINDOW_LANES = LANES - 3;
  localparam int unsigned BLOCKS = (128 + WINDOW_LANES - 1) / WINDOW_LANES;
  localparam int unsigned ENTRIES = (BLOCKS * WINDOW_LANES + 7) / 8;
  localparam int unsigned LANE_WIDTH = $clog2(LANES);
  localparam int unsigned POSITIONS = BLOCKS * WINDOW_LANES;
  localparam int unsigned INDEX_WIDTH = (WINDOW_LANES > 1) ? $clog2(WINDOW_LANES) : 1;

  // Chip entry bits: nonzero, negative, first chip, last chip
  localparam int unsigned NONZERO = 3;
  localparam int unsigned NEGATIVE = 2;
  localparam int unsigned FIRST = 1;
  localparam int unsigned LAST = 0;

  // Lane tables
  function automatic int unsigned position(input int unsigned lane, input int unsigned block);
    return block * WINDOW_LANES + lane;
  endfunction

  function automatic logic [7:0] block_size(input logic [2:0] block);
    int unsigned remaining;
    remaining = 128 - int'(block) * WINDOW_LANES;
    return (remaining < WINDOW_LANES) ? 8'(remaining) : 8'(WINDOW_LANES);
  endfunction

  function automatic logic [9:0] wrap(input logic [10:0] value);
    return value[10] ? 10'(value + 11'(TAPS)) : value[9:0];
  endfunction

  // Stage registers, cycles after the sample leaves the FIFO
  logic [5:1]  tag_valid;
  logic [5:1]  tag_repeat;
  logic [5:1]  tag_skip;
  logic [9:0]  prompt_distance;
  logic [9:0]  window_distance;
  logic [9:0]  tap_delayed;
  logic [9:0]  base_delayed;
  logic [6:0]  window_chip;
  logic [2:0]  window_phase [5:3];
  logic [2:0]  prompt_select [5:3];
  logic [3:0]  prompt_chip [5:3];
  logic [5:3]  shift;
  logic [3:0]  new_entry [5:3];

  logic [9:0]  early_lag;
  logic [9:0]  track_base;
  logic [9:0]  base;
  logic [6:0]  chip_last;
  logic        chip_changed;
  logic [6:0]  lookup_index;
  logic [3:0]  lookup_entry;
  logic [3:0]  chip_window [ENTRIES];

  // Preload of the chip window before the first sample
  logic [4:0]  preload_count;
  logic [6:0]  preload_chip;
  logic [6:0]  start_chip;
  logic        preloading;

  // Lane state
  logic [BLOCKS-1:0] block [WINDOW_LANES];
  logic [LANES-1:0] started;
  logic        track_start;

  // Result queue. A result that has waited QUEUE_WAIT cycles for pulls takes its bank, so the
  // queue never holds more than QUEUE_WAIT + 1 and a lane's sum is written long before its next
  // first chip, at least 28 cycles after its last.
  localparam int unsigned QUEUE_WAIT = 12;
  localparam int unsigned QUEUE_DEPTH = QUEUE_WAIT + 1;
  localparam int unsigned COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic [COUNT_WIDTH-1:0] queue_count;
  logic [COUNT_WIDTH-1:0] queue_count_next;
  logic [LANE_WIDTH-1:0] queue_lane [QUEUE_DEPTH];
  logic [6:0]  queue_position [QUEUE_DEPTH];
  logic [2:0]  queue_block [QUEUE_DEPTH];
  logic [COUNT_WIDTH-1:0] write_slot;
  logic        queue_full;
  logic [QUEUE_WAIT-1:0] push_history;
  logic [COUNT_WIDTH-1:0] recent_count;
  logic [COUNT_WIDTH-1:0] recent_count_next;
  logic        push;
  logic [2:0]  push_delayed;
  logic        push_next;
  logic [LANE_WIDTH-1:0] push_lane;
  logic [LANE_WIDTH-1:0] push_lane_next;
  logic [6:0]  push_position_next;
  logic [BLOCKS-1:0] push_block_hot;
  logic [2:0]  push_block;
  logic [2:0]  push_block_next;
  logic [2:0]  ready_block;
  logic [2:0]  ready_next;
  logic [$clog2(WINDOW_LANES)-1:0] ready_remaining;
  logic [3:0]  late_end;

  assign track_start = early_valid && sample_write && sample_set && sample_start;

  // Distances of the sample's tap from the early lag and the window base
  always_ff @(posedge clk) begin
    early_lag <= wrap({1'b0, prompt_lag} - 11'd1);
    if (track_start)
      track_base <= window_base;
  end

  assign base = sample_start ? window_base : track_base;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[4:1], early_valid && sample_write && sample_set};
    tag_repeat <= {tag_repeat[4:1], sample_repeat};
    tag_skip <= {tag_skip[4:1], sample_skip};
  end

  always_ff @(posedge clk) begin
    tap_delayed <= sample_tap;
    base_delayed <= base;
    prompt_distance <= wrap({1'b0, tap_delayed} - {1'b0, early_lag});
    window_distance <= wrap({1'b0, tap_delayed} - {1'b0, base_delayed});
  end

  // Early, prompt and late chip
  always_ff @(posedge clk) begin
    prompt_select[3] <= {prompt_distance[2:0] == 3'd2, prompt_distance[2:0] == 3'd1, prompt_distance[2:0] == 3'd0};
    prompt_chip[3] <= {code[2*prompt_distance[9:3]], code[2*prompt_distance[9:3] + 1],
                       prompt_distance[9:3] == 7'd0, prompt_distance[9:3] == 7'(CHIPS - 1)};
    window_phase[3] <= window_distance[2:0];
    for (int i = 4; i <= 5; i++) begin
      prompt_select[i] <= prompt_select[i-1];
      prompt_chip[i] <= prompt_chip[i-1];
      window_phase[i] <= window_phase[i-1];
    end
  end

  // Lanes whose chip 0 or chip 126 lay on the tap that a forward slip skipped
  logic [2:0]  skip_track_first [5:3];
  logic [2:0]  skip_track_last [5:3];
  logic        skip_window;
  logic [9:0]  skip_first_position;
  logic [9:0]  skip_last_position;
  logic        skip_first_valid [5:4];
  logic        skip_last_valid [5:4];
  logic [2:0]  skip_first_block [5:4];
  logic [2:0]  skip_last_block [5:4];
  logic [INDEX_WIDTH-1:0] skip_first_lane [5:4];
  logic [INDEX_WIDTH-1:0] skip_last_lane [5:4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      skip_track_first[3][i] <= tag_skip[2] && prompt_distance == 10'(i + 1);
      skip_track_last[3][i] <= tag_skip[2] && prompt_distance == 10'(TAPS - 7 + i);
    end
    skip_window <= tag_skip[2];
    skip_first_position <= wrap({1'b0, window_distance} - 11'd1);
    skip_last_position <= (window_distance >= 10'(TAPS - 7)) ? window_distance - 10'(TAPS - 7) : window_distance + 10'd7;
    for (int i = 4; i <= 5; i++) begin
      skip_track_first[i] <= skip_track_first[i-1];
      skip_track_last[i] <= skip_track_last[i-1];
    end
  end

  always_ff @(posedge clk) begin
    skip_first_valid[4] <= 1'b0;
    skip_last_valid[4] <= 1'b0;
    skip_first_block[4] <= 3'd0;
    skip_last_block[4] <= 3'd0;
    skip_first_lane[4] <= '0;
    skip_last_lane[4] <= '0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (skip_first_position >= 10'(b * WINDOW_LANES) && skip_first_position < 10'((b + 1) * WINDOW_LANES)) begin
        skip_first_valid[4] <= skip_window;
        skip_first_block[4] <= 3'(b);
        skip_first_lane[4] <= INDEX_WIDTH'(skip_first_position - 10'(b * WINDOW_LANES));
      end
      if (skip_last_position >= 10'(b * WINDOW_LANES) && skip_last_position < 10'((b + 1) * WINDOW_LANES)) begin
        skip_last_valid[4] <= skip_window;
        skip_last_block[4] <= 3'(b);
        skip_last_lane[4] <= INDEX_WIDTH'(skip_last_position - 10'(b * WINDOW_LANES));
      end
    end
    skip_first_valid[5] <= skip_first_valid[4];
    skip_last_valid[5] <= skip_last_valid[4];
    skip_first_block[5] <= skip_first_block[4];
    skip_last_block[5] <= skip_last_block[4];
    skip_first_lane[5] <= skip_first_lane[4];
    skip_last_lane[5] <= skip_last_lane[4];
  end

  // Window chip lookup, shared with the preload
  assign window_chip = window_distance[9:3];
  assign chip_changed = tag_valid[2] && (window_chip != chip_last);
  assign lookup_index = preloading ? preload_chip : window_chip;
  assign lookup_entry = {code[2*lookup_index], code[2*lookup_index + 1], lookup_index == 7'd0, lookup_index == 7'(CHIPS - 1)};
  assign preloading = preload_count != 5'd0;

  assign start_chip = 7'(((window_base == 10'd0) ? 10'd0 : 10'(TAPS) - window_base) >> 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preload_count <= 5'd0;
      preload_chip <= 7'd0;
      chip_last <= 7'd0;
    end else if (preload) begin
      preload_count <= 5'(ENTRIES);
      preload_chip <= (start_chip >= 7'(ENTRIES - 1)) ? start_chip - 7'(ENTRIES - 1) : start_chip + 7'(CHIPS - ENTRIES + 1);
      chip_last <= start_chip;
    end else if (preloading) begin
      preload_count <= preload_count - 5'd1;
      preload_chip <= (preload_chip == 7'(CHIPS - 1)) ? 7'd0 : preload_chip + 7'd1;
    end else if (tag_valid[2]) begin
      chip_last <= window_chip;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      shift <= '0;
    else
      shift <= {shift[4:3], chip_changed};
  end

  always_ff @(posedge clk) begin
    new_entry[3] <= lookup_entry;
    new_entry[4] <= new_entry[3];
    new_entry[5] <= new_entry[4];
  end

  // Issue queue: each written sample with its values, issued in order one per cycle
  localparam int unsigned SKIP = 3 + 3 + 2 * (1 + 3 + INDEX_WIDTH);
  localparam int unsigned RECORD = 1 + 1 + 4 + 3 + 3 + 4 + SKIP + 32 + 12;

  logic [RECORD-1:0] record_in;
  logic [RECORD-1:0] record [2];
  logic [1:0]        record_count;
  logic              issue;
  logic              issued;
  logic [2:0]        issued_delayed;
  logic              head_repeat;
  logic              head_shift;
  logic [3:0]        head_entry;
  logic [2:0]        head_phase;
  logic [2:0]        prompt_select_last;
  logic [3:0]        prompt_chip_last;
  logic [2:0]        head_track_first;
  logic [2:0]        head_track_last;
  logic              head_first_valid;
  logic              head_last_valid;
  logic [2:0]        head_first_block;
  logic [2:0]        head_last_block;
  logic [INDEX_WIDTH-1:0] head_first_lane;
  logic [INDEX_WIDTH-1:0] head_last_lane;
  logic [31:0]       head_value;
  logic [11:0]       head_sample;
  logic [3:0]        chip_view [ENTRIES];

  assign record_in = {tag_repeat[5], shift[5], new_entry[5], window_phase[5], prompt_select[5], prompt_chip[5],
                      skip_track_first[5], skip_track_last[5], skip_first_valid[5], skip_first_block[5],
                      skip_first_lane[5], skip_last_valid[5], skip_last_block[5], skip_last_lane[5],
                      element_value, element_sample};
  assign {head_repeat, head_shift, head_entry, head_phase, prompt_select_last, prompt_chip_last,
          head_track_first, head_track_last, head_first_valid, head_first_block,
          head_first_lane, head_last_valid, head_last_block, head_last_lane,
          head_value, head_sample} = record[0];

  // A repeat of the tap issued last cycle would meet its lanes in their Q cycle
  assign issue = record_count != 2'd0 && !(head_repeat && issued);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= 2'd0;
      issued <= 1'b0;
      issued_delayed <= 3'b000;
    end else begin
      record_count <= record_count - {1'b0, issue} + {1'b0, tag_valid[5]};
      issued <= issue;
      issued_delayed <= {issued_delayed[1:0], issued};
    end
  end

  // Assertions wait for the first reset, because every register is arbitrary
  // before it. A 16-bit key written by reset arms them, so a random start arms
  // them only by chance (one in 65,536).
  logic [15:0] checks_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_key <= 16'hC3A5;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_key == 16'hC3A5)
      assert (!(tag_valid[5] && !issue && record_count == 2'd2));
  end

  always_ff @(posedge clk) begin
    if (issue)
      record[0] <= record[1];
    if (tag_valid[5]) begin
      if (record_count == 2'd0 || (record_count == 2'd1 && issue))
        record[0] <= record_in;
      else
        record[1] <= record_in;
    end
  end

  // Values for the lanes: I in the cycle after issue, Q in the cycle after that
  logic [15:0] issued_value_q;
  logic [5:0]  issued_sample_q;

  always_ff @(posedge clk) begin
    if (issue) begin
      first_value <= head_value[15:0];
      first_sample <= head_sample[5:0];
      issued_value_q <= head_value[31:16];
      issued_sample_q <= head_sample[11:6];
    end
    second_value <= issued_value_q;
    second_sample <= issued_sample_q;
  end

  // The chip window as the issued sample sees it
  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      chip_view[i] = chip_window[i];
    if (head_shift) begin
      chip_view[0] = head_entry;
      for (int i = 1; i < ENTRIES; i++)
        chip_view[i] = chip_window[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (preloading) begin
      chip_window[0] <= lookup_entry;
      for (int i = 1; i < ENTRIES; i++)
        chip_window[i] <= chip_window[i-1];
    end else if (issue) begin
      for (int i = 0; i < ENTRIES; i++)
        chip_window[i] <= chip_view[i];
    end
  end

  // A lane whose chip 0 was skipped starts on its next element
  logic [LANES-1:0] skip_start;
  logic [LANES-1:0] restart;

  always_ff @(posedge clk) begin
    if (track_start)
      restart <= '0;
    else
      restart <= (restart & ~stream_enable) | skip_start;
  end

  // Early, prompt and late lanes
  for (genvar lane = 0; lane < 3; lane++) begin : g_tracking
    assign skip_start[lane] = issue && head_track_first[lane];
    assign stream_enable[lane] = issue && prompt_select_last[lane] && (prompt_chip_last[FIRST] || started[lane] || restart[lane]);
    assign stream_start[lane] = prompt_chip_last[FIRST] || restart[lane];
    assign stream_negative[lane] = prompt_chip_last[NEGATIVE];
    assign stream_nonzero[lane] = prompt_chip_last[NONZERO];
  end

  // Window lanes
  logic [WINDOW_LANES-1:0] window_end;
  logic [WINDOW_LANES-1:0] chip_end;
  logic [WINDOW_LANES-1:0] skip_end;
  logic [WINDOW_LANES-1:0] chip_write;
  logic [WINDOW_LANES-1:0] skip_write;

  for (genvar lane = 0; lane < WINDOW_LANES; lane++) begin : g_window
    logic [3:0] entry;
    logic       in_window;

    logic       phase_match;

    // The block is one-hot, so each select is an AND-OR over the blocks
    always_comb begin
      entry = '0;
      phase_match = 1'b0;
      in_window = 1'b0;
      for (int b = 0; b < BLOCKS; b++) begin
        entry = entry | (block[lane][b] ? chip_view[position(lane, b) / 8] : 4'd0);
        phase_match = phase_match | (block[lane][b] && head_phase == 3'(position(lane, b) % 8));
        in_window = in_window | (block[lane][b] && position(lane, b) < 128);
      end
    end

    assign skip_start[lane+3] = issue && head_first_valid && head_first_lane == INDEX_WIDTH'(lane)
                                && block[lane][head_first_block];
    assign stream_enable[lane+3] = issue && phase_match && (entry[FIRST] || started[lane+3] || restart[lane+3]);
    assign stream_start[lane+3] = entry[FIRST] || restart[lane+3];
    assign stream_negative[lane+3] = entry[NEGATIVE];
    assign stream_nonzero[lane+3] = entry[NONZERO];
    assign chip_end[lane] = stream_enable[lane+3] && entry[LAST] && started[lane+3];
    assign skip_end[lane] = issue && head_last_valid && head_last_lane == INDEX_WIDTH'(lane)
                            && block[lane][head_last_block] && started[lane+3];
    assign window_end[lane] = chip_end[lane] || skip_end[lane];
    assign chip_write[lane] = chip_end[lane] && in_window;
    assign skip_write[lane] = skip_end[lane] && in_window;

    always_ff @(posedge clk) begin
      if (track_start)
        block[lane] <= BLOCKS'(1);
      else if (window_end[lane])
        block[lane] <= {block[lane][BLOCKS-2:0], block[lane][BLOCKS-1]};
    end
  end

  // A lane sums only from its first chip, and a window lane starts over after its result
  always_ff @(posedge clk) begin
    if (track_start)
      started <= '0;
    else
      started <= (started | (stream_enable & stream_start)) & ~{window_end, 3'b000};
  end

  // At most one window lane ends on its last chip per sample, so the lane and block are ORed
  // together. After a forward slip the lane whose last chip was skipped ends on the same sample.
  // It goes first, as its window ended one tap earlier, and the other end waits a cycle.
  logic                  chip_push;
  logic                  skip_push;
  logic [LANE_WIDTH-1:0] chip_lane;
  logic [LANE_WIDTH-1:0] skip_lane;
  logic [2:0]            chip_block;
  logic [2:0]            skip_block;
  logic [BLOCKS-1:0]     skip_block_hot;
  logic                  held_valid;
  logic [LANE_WIDTH-1:0] held_lane;
  logic [2:0]            held_block;

  always_comb begin
    chip_push = |chip_write;
    skip_push = |skip_write;
    chip_lane = '0;
    skip_lane = '0;
    push_block_hot = '0;
    skip_block_hot = '0;
    for (int lane = 0; lane < WINDOW_LANES; lane++) begin
      chip_lane = chip_lane | (chip_write[lane] ? LANE_WIDTH'(lane + 3) : LANE_WIDTH'(0));
      skip_lane = skip_lane | (skip_write[lane] ? LANE_WIDTH'(lane + 3) : LANE_WIDTH'(0));
      push_block_hot = push_block_hot | (chip_write[lane] ? block[lane] : BLOCKS'(0));
      skip_block_hot = skip_block_hot | (skip_write[lane] ? block[lane] : BLOCKS'(0));
    end
    chip_block = 3'd0;
    skip_block = 3'd0;
    for (int b = 0; b < BLOCKS; b++) begin
      chip_block = chip_block | (push_block_hot[b] ? 3'(b) : 3'd0);
      skip_block = skip_block | (skip_block_hot[b] ? 3'(b) : 3'd0);
    end

    push = held_valid || skip_push || chip_push;
    if (held_valid) begin
      push_lane = held_lane;
      push_block = held_block;
    end else if (skip_push) begin
      push_lane = skip_lane;
      push_block = skip_block;
    end else begin
      push_lane = chip_lane;
      push_block = chip_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= (held_valid && (skip_push || chip_push)) || (skip_push && chip_push);
    if (held_valid && skip_push) begin
      held_lane <= skip_lane;
      held_block <= skip_block;
    end else begin
      held_lane <= chip_lane;
      held_block <= chip_block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_key == 16'hC3A5)
      assert (!(held_valid && skip_push && chip_push));
  end

  // The lane holds its sum until its next first chip, so the queue keeps only its number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_delayed <= 3'b000;
      push_next <= 1'b0;
      late_end <= 4'd0;
    end else begin
      push_delayed <= {push_delayed[1:0], push};
      push_next <= push_delayed[2];
      late_end <= {late_end[2:0], ((stream_enable[2] && prompt_chip_last[LAST]) || (issue && head_track_last[2]))
                                  && (&started[2:0])};
    end
  end

  logic [LANE_WIDTH-1:0] push_lane_delayed [3];
  logic [2:0]            push_block_delayed [3];

  always_ff @(posedge clk) begin
    push_lane_delayed[0] <= push_lane;
    push_block_delayed[0] <= push_block;
    for (int i = 1; i < 3; i++) begin
      push_lane_delayed[i] <= push_lane_delayed[i-1];
      push_block_delayed[i] <= push_block_delayed[i-1];
    end
    push_lane_next <= push_lane_delayed[2];
    push_block_next <= push_block_delayed[2];
  end

  assign push_position_next = 7'(push_block_next * 7'(WINDOW_LANES) + 7'(push_lane_next) - 7'd3);

  // The late lane's last chip three cycles after the FIFO, in step with the power estimate
  assign late_last = tag_valid[3] && ((prompt_select[3][2] && prompt_chip[3][LAST]) || skip_track_last[3][2]);

  // A capture with another late end behind it is the first of a repeated report
  assign late_following = |late_end[2:0];
  assign discriminator_capture = late_end[3];

  assign result_valid = queue_count != '0;
  assign result_lane = queue_lane[0];
  assign result_position = queue_position[0];
  assign busy = result_valid || held_valid || (|push_delayed) || push_next || (|tag_valid) || record_count != 2'd0
                || issued || (|issued_delayed);

  // Occupancy. The queue holds the newest pushes, so its head has waited QUEUE_WAIT cycles
  // exactly when it holds more entries than were pushed in the last QUEUE_WAIT cycles.
  assign queue_full = queue_count == COUNT_WIDTH'(QUEUE_DEPTH);
  assign write_slot = queue_count - COUNT_WIDTH'(result_grant);

  always_comb begin
    queue_count_next = queue_count - COUNT_WIDTH'(result_grant);
    if (push_next && !(queue_full && !result_grant))
      queue_count_next = queue_count_next + COUNT_WIDTH'(1);
    recent_count_next = recent_count + COUNT_WIDTH'(push_next) - COUNT_WIDTH'(push_history[QUEUE_WAIT-1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      push_history <= '0;
      recent_count <= '0;
      result_force <= 1'b0;
      result_lost <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      push_history <= {push_history[QUEUE_WAIT-2:0], push_next};
      recent_count <= recent_count_next;
      result_force <= queue_count_next > recent_count_next;
      result_lost <= push_next && !result_grant && queue_full;
    end
  end

  always_ff @(posedge clk) begin
    if (result_grant) begin
      for (int i = 0; i + 1 < QUEUE_DEPTH; i++) begin
        queue_lane[i] <= queue_lane[i+1];
        queue_position[i] <= queue_position[i+1];
        queue_block[i] <= queue_block[i+1];
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push_next && write_slot == COUNT_WIDTH'(i)) begin
        queue_lane[i] <= push_lane_next;
        queue_position[i] <= push_position_next;
        queue_block[i] <= push_block_next;
      end
    end
  end

  // Block ready, in block order; the count runs down so that the grant only enables it
  assign ready_next = (ready_block == 3'(BLOCKS - 1)) ? 3'd0 : ready_block + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || track_start) begin
      ready_block <= 3'd0;
      ready_remaining <= $bits(ready_remaining)'(block_size(3'd0) - 8'd1);
      block_ready <= 1'b0;
    end else begin
      block_ready <= 1'b0;
      if (result_grant && queue_block[0] == ready_block) begin
        if (ready_remaining == '0) begin
          block_ready <= 1'b1;
          ready_block <= ready_next;
          ready_remaining <= $bits(ready_remaining)'(block_size(ready_next) - 8'd1);
        end else begin
          ready_remaining <= ready_remaining - 1'b1;
        end
      end
    end
  end

endmodule
