// The frame engine runs acquisition, tracking with the array carrier and timing
// loops, and after the start-of-frame boundary the STS start, the final CIR,
// the antenna phases and the FRAME packet, all through report-chain pulls and
// ctl_ requests. Wide index arithmetic shares one pipelined adder, and loop
// updates wait in a queue until the previous update of their kind has applied.
module rbb_top_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ingress_reset,
  input  logic        ports_open,
  input  logic [31:0] sample_time,
  input  logic        sof,

  input  logic        ctrl_enable,
  input  logic        ctrl_acq_report,
  input  logic        ctrl_carrier,
  input  logic        ctrl_timing,
  input  logic [31:0] acq_thresh,
  input  logic [31:0] fp_thresh,
  input  logic [3:0]  fp_iter,
  input  logic [9:0]  sof_lead,
  input  logic [15:0] sts_offset,
  input  logic [11:0] sts_len,
  input  logic [3:0]  loop_kf,
  input  logic [3:0]  loop_cf,
  input  logic [31:0] timing_thresh,
  input  logic [15:0] freq_init,
  output logic [4:1]  status_set,

  input  logic        command_valid,
  input  logic [1:0]  command_code,
  input  logic [2:0]  command_antenna,
  input  logic        command_set,
  input  logic [8:0]  command_count,
  input  logic [9:0]  command_tap,
  output logic        command_done,
  output logic        command_refused,

  output logic        ctl_request,
  output logic [3:0]  ctl_request_op,
  output logic [15:0] ctl_request_arg,
  output logic [31:0] ctl_request_data,

  output logic        bnd_valid,
  output logic [31:0] bnd_index,

  output logic        burst_start,
  output logic [1:0]  burst_kind,
  output logic [11:0] burst_tag,
  output logic [7:0]  burst_count,
  output logic        burst_guard,
  output logic        burst_stop,
  input  logic        burst_idle,
  input  logic        return_valid,
  input  logic [6:0]  return_index,
  input  logic [1:0]  return_kind,
  input  logic [9:0]  return_lag,
  input  logic [35:0] return_upper,
  input  logic [35:0] return_lower,

  output logic        fp_write_valid,
  output logic [6:0]  fp_write_position,
  output logic [31:0] fp_write_power,
  output logic        fp_start,
  output logic [31:0] fp_threshold,
  output logic [3:0]  fp_iterations,
  input  logic        fp_busy,
  input  logic        fp_done,
  input  logic [6:0]  fp_first_position,
  input  logic [6:0]  fp_peak_position,
  input  logic        fp_no_path,

  output logic        cordic_start,
  output logic [21:0] cordic_x,
  output logic [21:0] cordic_y,
  input  logic        cordic_done,
  input  logic [15:0] cordic_angle,

  output logic        feed_start,
  output logic [31:0] feed_first_due,
  output logic [11:0] feed_count,
  output logic        feed_stop,
  input  logic        feed_underrun,

  output logic        frame_request,
  input  logic        frame_pending,
  input  logic [4:0]  frame_word_index,
  output logic [31:0] frame_word,
  output logic        acq_request,
  input  logic        acq_pending,
  input  logic [1:0]  acq_word_index,
  output logic [31:0] acq_word,
  output logic        status_request,
  output logic        taps_request,
  output logic [8:0]  taps_count,
  output logic        taps_cancel,
  output logic        taps_word_valid,
  output logic [31:0] taps_word,
  input  logic        taps_word_ready
);

  // Search and window geometry of the partitions (rbb_rx default LANES), and
  // the acquisition interval that a full search at that LANES needs
  localparam int LANES           = 24;
  localparam int ACQ_SYMBOLS     = 19;
  localparam int PASS_COUNT      = (1016 + LANES - 1) / LANES;
  localparam int LAST_PASS_LAGS  = 1016 - (PASS_COUNT - 1) * LANES;
  localparam int BLOCK_SIZE      = LANES - 3;
  localparam int BLOCK_COUNT     = (128 + BLOCK_SIZE - 1) / BLOCK_SIZE;
  localparam int LAST_BLOCK_SIZE = 128 - (BLOCK_COUNT - 1) * BLOCK_SIZE;

  // Three 12-bit slices of the shared adder
  localparam logic [1:0] ALU_WAIT = 2'd3;

  localparam logic [1:0] KIND_SUM_LAG  = 2'd0;
  localparam logic [1:0] KIND_SUM_DISC = 2'd1;
  localparam logic [1:0] KIND_SLOT     = 2'd2;
  localparam logic [1:0] KIND_POLL     = 2'd3;

  localparam logic [3:0] OP_ACQ_START   = 4'd2;
  localparam logic [3:0] OP_TRACK_START = 4'd3;
  localparam logic [3:0] OP_FREQ        = 4'd4;
  localparam logic [3:0] OP_PHASE       = 4'd5;
  localparam logic [3:0] OP_SLIP        = 4'd6;
  localparam logic [3:0] OP_WINDOW      = 4'd7;
  localparam logic [3:0] OP_STS_START   = 4'd8;
  localparam logic [3:0] OP_TAPREQ      = 4'd9;
  localparam logic [3:0] OP_CLEAR       = 4'd10;
  localparam logic [3:0] OP_ABORT       = 4'd11;
  localparam logic [3:0] OP_SEARCH      = 4'd12;

  localparam logic [1:0] SLIP_NONE     = 2'd0;
  localparam logic [1:0] SLIP_FORWARD  = 2'd1;
  localparam logic [1:0] SLIP_BACKWARD = 2'd2;

  typedef enum logic [5:0] {
    ENGINE_IDLE,
    ENGINE_ACQ_ORIGIN,
    ENGINE_ACQ_SEND,
    ENGINE_SEARCH_POLL,
    ENGINE_SEARCH_PULL,
    ENGINE_SEARCH_LAST,
    ENGINE_DECIDE,
    ENGINE_TRACK_SEND,
    ENGINE_TRACK_INIT,
    ENGINE_TRACK_WAIT,
    ENGINE_TRACK_POLL,
    ENGINE_DISC_PULL,
    ENGINE_LOOP,
    ENGINE_BLOCK_PULL,
    ENGINE_WALK,
    ENGINE_STS_SEND,
    ENGINE_FINAL_POLL,
    ENGINE_FINAL_PULL,
    ENGINE_FINAL_SEARCH,
    ENGINE_FINAL_ARITH,
    ENGINE_TAP_REQUEST,
    ENGINE_TAP_SLOT,
    ENGINE_PHASE,
    ENGINE_PEAK_POLL,
    ENGINE_PEAK_SLOT,
    ENGINE_STATUS_SLOT,
    ENGINE_FRAME,
    ENGINE_TAPS_REQUEST,
    ENGINE_TAPS_SLOT,
    ENGINE_TAPS_WORD
  } engine_state_t;

  typedef enum logic [2:0] {
    PURPOSE_NONE,
    PURPOSE_POLL,
    PURPOSE_SEARCH,
    PURPOSE_WINDOW,
    PURPOSE_DISC,
    PURPOSE_TAP,
    PURPOSE_PEAK,
    PURPOSE_STATUS
  } purpose_t;

  engine_state_t state;
  logic [3:0]    step;
  purpose_t      purpose;

  // Shared wide adder
  logic [33:0] alu_a;
  logic [33:0] alu_b;
  logic        alu_carry;
  logic [33:0] alu_sum;
  logic [1:0]  alu_wait;
  logic        alu_ready;

  rbb_top_add_pipe #(
    .WIDTH (34),
    .SLICE (12)
  ) u_alu (
    .clk       (clk),
    .operand_a (alu_a),
    .operand_b (alu_b),
    .carry_in  (alu_carry),
    .sum       (alu_sum)
  );

  assign alu_ready = alu_wait == 2'd0;

  // Chain burst completion, counted past the return pipeline
  logic [2:0] chain_quiet;
  logic       burst_done;
  logic       settle_done;
  logic [3:0] settle;
  logic       can_burst;

  always_ff @(posedge clk) begin
    if (!rst_n)
      chain_quiet <= '0;
    else if (!burst_idle || burst_start || return_valid)
      chain_quiet <= 3'd7;
    else if (chain_quiet != 3'd0)
      chain_quiet <= chain_quiet - 3'd1;
  end

  assign burst_done  = burst_idle && !burst_start && chain_quiet == 3'd0;
  assign settle_done = settle == 4'd0;
  assign can_burst   = burst_done && settle_done;

  // Return processing: upper plus lower chain
  logic [34:0] combined;
  logic        combined_valid_1;
  logic        combined_valid_2;
  logic        combined_valid;
  logic [6:0]  combined_index_1;
  logic [6:0]  combined_index_2;
  logic [6:0]  combined_index;
  logic [9:0]  combined_lag_1;
  logic [9:0]  combined_lag_2;
  logic [9:0]  combined_lag;
  logic        search_take;
  logic        combined_take_1;
  logic        combined_take_2;
  logic        combined_take;
  logic [31:0] combined_power;

  // Tap power sums stay below 2^35 and discriminator sums below 2^29
  rbb_top_add_pipe #(
    .WIDTH (35),
    .SLICE (12)
  ) u_combine (
    .clk       (clk),
    .operand_a (return_upper[34:0]),
    .operand_b (return_lower[34:0]),
    .carry_in  (1'b0),
    .sum       (combined)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combined_valid_1 <= 1'b0;
      combined_valid_2 <= 1'b0;
      combined_valid   <= 1'b0;
      combined_take_1  <= 1'b0;
      combined_take_2  <= 1'b0;
      combined_take    <= 1'b0;
    end else begin
      combined_valid_1 <= return_valid;
      combined_valid_2 <= combined_valid_1;
      combined_valid   <= combined_valid_2;
      combined_take_1  <= search_take;
      combined_take_2  <= combined_take_1;
      combined_take    <= combined_take_2;
    end
  end

  always_ff @(posedge clk) begin
    combined_index_1 <= return_index;
    combined_index_2 <= combined_index_1;
    combined_index   <= combined_index_2;
    combined_lag_1   <= return_lag;
    combined_lag_2   <= combined_lag_1;
    combined_lag     <= combined_lag_2;
  end

  assign combined_power = combined[34:3];

  // POLL flags
  logic [5:0] flags;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flags <= '0;
    else if (return_valid && purpose == PURPOSE_POLL)
      flags <= return_upper[5:0] & return_lower[5:0];
  end

  // Search maximum, compared in halves. Words may arrive back to back, so each
  // word is also compared with the one before it, which is the maximum whenever
  // that word won.
  logic [31:0] search_max;
  logic [9:0]  search_lag;
  logic        search_clear;
  logic        compare_valid;
  logic        compare_follows;
  logic        compare_high_greater;
  logic        compare_high_equal;
  logic        compare_low_greater;
  logic        previous_high_greater;
  logic        previous_high_equal;
  logic        previous_low_greater;
  logic        compare_wins;
  logic [31:0] compare_power;
  logic [9:0]  compare_lag;

  assign compare_wins = compare_follows ? (previous_high_greater || (previous_high_equal && previous_low_greater))
                                        : (compare_high_greater || (compare_high_equal && compare_low_greater));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid   <= 1'b0;
      compare_follows <= 1'b0;
    end else begin
      compare_valid   <= combined_valid && combined_take;
      compare_follows <= compare_valid && compare_wins && !search_clear;
    end
  end

  always_ff @(posedge clk) begin
    compare_high_greater  <= combined_power[31:16] > search_max[31:16];
    compare_high_equal    <= combined_power[31:16] == search_max[31:16];
    compare_low_greater   <= combined_power[15:0] > search_max[15:0];
    previous_high_greater <= combined_power[31:16] > compare_power[31:16];
    previous_high_equal   <= combined_power[31:16] == compare_power[31:16];
    previous_low_greater  <= combined_power[15:0] > compare_power[15:0];
    compare_power         <= combined_power;
    compare_lag           <= combined_lag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || search_clear) begin
      search_max <= '0;
      search_lag <= '0;
    end else if (compare_valid && compare_wins) begin
      search_max <= compare_power;
      search_lag <= compare_lag;
    end
  end

  // Threshold test of the maximum, in halves
  logic threshold_high_greater;
  logic threshold_high_equal;
  logic threshold_low_reached;
  logic threshold_reached;

  always_ff @(posedge clk) begin
    threshold_high_greater <= search_max[31:16] > acq_thresh[31:16];
    threshold_high_equal   <= search_max[31:16] == acq_thresh[31:16];
    threshold_low_reached  <= search_max[15:0] >= acq_thresh[15:0];
  end

  assign threshold_reached = threshold_high_greater || (threshold_high_equal && threshold_low_reached);

  // Guarded pulls of the last pass: a group counts only when the POLL ahead of
  // it found every partition's search complete
  logic       guard_active;
  logic       guard_open;
  logic [4:0] guard_taken;
  logic [4:0] guard_goal;
  logic       guard_complete;

  assign guard_complete = guard_taken == guard_goal;
  assign search_take = return_valid && purpose == PURPOSE_SEARCH
                    && (!guard_active || (return_kind == KIND_SUM_LAG && guard_open && !guard_complete));

  always_ff @(posedge clk) begin
    if (!rst_n || burst_start) begin
      guard_open  <= 1'b0;
      guard_taken <= '0;
    end else if (return_valid && guard_active) begin
      if (return_kind == KIND_POLL)
        guard_open <= return_upper[6] && return_lower[6];
      else if (search_take)
        guard_taken <= guard_taken + 5'd1;
    end
  end

  // Window writes into the first-path search
  logic [6:0] window_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fp_write_valid <= 1'b0;
    end else begin
      fp_write_valid <= combined_valid && purpose == PURPOSE_WINDOW;
    end
  end

  always_ff @(posedge clk) begin
    fp_write_position <= window_base + combined_index[6:0];
    fp_write_power    <= combined_power;
  end

  // Discriminator sums
  logic [29:0] disc_early;
  logic [29:0] disc_late;
  logic [29:0] disc_real;
  logic [29:0] disc_imaginary;
  logic [31:0] disc_power;

  always_ff @(posedge clk) begin
    if (combined_valid && purpose == PURPOSE_DISC) begin
      case (combined_index[2:0])
        3'd0:    disc_early     <= combined[29:0];
        3'd1:    disc_late      <= combined[29:0];
        3'd3:    disc_real      <= combined[29:0];
        3'd4:    disc_imaginary <= combined[29:0];
        3'd5:    disc_power     <= combined[31:0];
        default: ;
      endcase
    end
  end

  // Slot items
  logic [31:0] tap_upper;
  logic [31:0] tap_lower;
  logic [31:0] peak_word [0:7];
  logic        slot_collision;
  logic        slot_underrun;
  logic        status_clear;

  always_ff @(posedge clk) begin
    if (return_valid && purpose == PURPOSE_TAP) begin
      tap_upper <= return_upper[31:0];
      tap_lower <= return_lower[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid && purpose == PURPOSE_PEAK) begin
      peak_word[return_index[2:0]] <= {return_upper[35:9], return_upper[4:0]};
      if (return_index[2:0] <= 3'd2)
        peak_word[3'd7 - return_index[2:0]] <= {return_lower[35:9], return_lower[4:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || status_clear) begin
      slot_collision <= 1'b0;
      slot_underrun  <= 1'b0;
    end else if (return_valid && purpose == PURPOSE_STATUS) begin
      if (return_upper[1] || (return_index[2:0] <= 3'd2 && return_lower[1]))
        slot_collision <= 1'b1;
      if (return_upper[3] || (return_index[2:0] <= 3'd2 && return_lower[3]))
        slot_underrun <= 1'b1;
    end
  end

  // Boundary from the strobe
  logic tracking_open;
  logic track_start_reached;
  logic frame_waiting;
  logic boundary_taken;
  logic strobe_accept;
  logic bnd_stage;

  // The result port flags a FRAME a cycle after its request
  assign frame_waiting = frame_request || frame_pending;

  assign strobe_accept = sof && !frame_waiting && (tracking_open || track_start_reached) && !boundary_taken;

  rbb_top_boundary u_boundary (
    .clk         (clk),
    .rst_n       (rst_n),
    .accept      (strobe_accept),
    .sample_time (sample_time),
    .sof_lead    (sof_lead),
    .pending     (bnd_stage),
    .bnd_valid   (bnd_valid),
    .bnd_index   (bnd_index)
  );

  // Loop update queue and dispatch
  logic        queue_valid [0:1];
  logic [31:0] queue_apply [0:1];
  logic [31:0] queue_open [0:1];
  logic [1:0]  queue_slip [0:1];
  logic        queue_send_freq [0:1];
  logic [15:0] queue_freq [0:1];
  logic        queue_push;
  logic [31:0] push_apply;
  logic [31:0] push_open;
  logic [1:0]  push_slip;
  logic        push_send_freq;
  logic [15:0] push_freq;
  logic        queue_flush;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] open_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  open_hold_off;
  logic        dispatch_open;
  logic        dispatch_freq_done;
  logic        dispatch_freq;
  logic        dispatch_slip;
  logic        dispatch_pop;

  rbb_top_add_pipe #(
    .WIDTH (32)
  ) u_open (
    .clk       (clk),
    .operand_a (sample_time),
    .operand_b (~queue_open[0]),
    .carry_in  (1'b1),
    .sum       (open_difference)
  );

  assign dispatch_open = queue_valid[0] && open_hold_off == 2'd0 && !open_difference[31];
  assign dispatch_freq = dispatch_open && queue_send_freq[0] && !dispatch_freq_done;
  assign dispatch_slip = dispatch_open && !dispatch_freq && queue_slip[0] != SLIP_NONE;
  assign dispatch_pop  = dispatch_open && !dispatch_freq;

  always_ff @(posedge clk) begin
    if (!rst_n || queue_flush) begin
      queue_valid[0]     <= 1'b0;
      queue_valid[1]     <= 1'b0;
      open_hold_off      <= 2'd3;
      dispatch_freq_done <= 1'b0;
    end else begin
      if (open_hold_off != 2'd0)
        open_hold_off <= open_hold_off - 2'd1;
      if (dispatch_freq)
        dispatch_freq_done <= 1'b1;
      if (dispatch_pop) begin
        dispatch_freq_done <= 1'b0;
        open_hold_off      <= 2'd3;
        queue_valid[0]     <= queue_valid[1] || queue_push;
        queue_valid[1]     <= queue_valid[1] && queue_push;
      end else if (queue_push) begin
        if (!queue_valid[0]) begin
          queue_valid[0] <= 1'b1;
          open_hold_off  <= 2'd3;
        end else begin
          queue_valid[1] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_pop) begin
      if (queue_valid[1]) begin
        queue_apply[0]     <= queue_apply[1];
        queue_open[0]      <= queue_open[1];
        queue_slip[0]      <= queue_slip[1];
        queue_send_freq[0] <= queue_send_freq[1];
        queue_freq[0]      <= queue_freq[1];
      end else begin
        queue_apply[0]     <= push_apply;
        queue_open[0]      <= push_open;
        queue_slip[0]      <= push_slip;
        queue_send_freq[0] <= push_send_freq;
        queue_freq[0]      <= push_freq;
      end
      queue_apply[1]     <= push_apply;
      queue_open[1]      <= push_open;
      queue_slip[1]      <= push_slip;
      queue_send_freq[1] <= push_send_freq;
      queue_freq[1]      <= push_freq;
    end else if (queue_push) begin
      if (!queue_valid[0]) begin
        queue_apply[0]     <= push_apply;
        queue_open[0]      <= push_open;
        queue_slip[0]      <= push_slip;
        queue_send_freq[0] <= push_send_freq;
        queue_freq[0]      <= push_freq;
      end else begin
        queue_apply[1]     <= push_apply;
        queue_open[1]      <= push_open;
        queue_slip[1]      <= push_slip;
        queue_send_freq[1] <= push_send_freq;
        queue_freq[1]      <= push_freq;
      end
    end
  end

  // ctl requests: queued loop updates first, then the sequence below
  logic        engine_ctl_valid;
  logic [3:0]  engine_ctl_op;
  logic [15:0] engine_ctl_arg;
  logic [31:0] engine_ctl_data;
  logic        engine_ctl_granted;

  assign engine_ctl_granted = engine_ctl_valid && !dispatch_freq && !dispatch_slip;

  always_comb begin
    ctl_request      = dispatch_freq || dispatch_slip || engine_ctl_valid;
    ctl_request_op   = engine_ctl_op;
    ctl_request_arg  = engine_ctl_arg;
    ctl_request_data = engine_ctl_data;
    if (dispatch_freq) begin
      ctl_request_op   = OP_FREQ;
      ctl_request_arg  = queue_freq[0];
      ctl_request_data = queue_apply[0];
    end else if (dispatch_slip) begin
      ctl_request_op   = OP_SLIP;
      ctl_request_arg  = {15'd0, queue_slip[0] == SLIP_FORWARD};
      ctl_request_data = queue_apply[0];
    end
  end

  // Frame and loop state
  logic [31:0] origin;
  logic [31:0] origin_next;
  logic [31:0] track_origin;
  logic        diagnostic;
  logic [5:0]  pass;
  logic        detected;
  logic [15:0] freq_acquired;
  logic [9:0]  prompt_lag;
  logic [9:0]  window_lag;
  logic [31:0] grid [0:2];
  logic [1:0]  grid_slip [0:2];
  logic [15:0] grid_freq [0:2];
  logic [33:0] timing_acc;
  logic [33:0] timing_candidate;
  logic        timing_over;
  logic [15:0] freq_running;
  logic [1:0]  slip_decision;
  logic [7:0]  net_running;
  logic [9:0]  tracked;
  logic [31:0] power_last;
  logic [2:0]  blocks_ready;
  logic        report_wait;
  logic [2:0]  block;
  logic [6:0]  fp_provisional;
  logic        fp_owner_provisional;
  logic        fp_owner_final;
  logic [31:0] boundary;
  logic [31:0] walk_candidate;
  logic [31:0] walk_next;
  logic [1:0]  walk_step;
  logic [31:0] boundary_start;
  logic [15:0] boundary_freq;
  logic [7:0]  boundary_net;
  logic [31:0] power_boundary;
  logic [9:0]  tracked_boundary;
  logic [10:0] window_offset;
  logic [31:0] sts_base;
  logic        frame_feed_underrun;
  logic [15:0] cordic_result;
  logic [6:0]  fp_final;
  logic        fp_missing;
  logic [9:0]  first_lag;
  logic [9:0]  provisional_lag;
  logic        outside_window;
  logic [39:0] timestamp;
  logic [2:0]  hop;
  logic [15:0] phase [0:7];
  logic        second_tap;
  logic [29:0] shift_real;
  logic [29:0] shift_imaginary;
  logic [15:0] carrier_step;
  logic [15:0] freq_sum;
  logic        cordic_wait;
  logic [9:0]  taps_tap;
  logic [8:0]  taps_remaining;
  logic [2:0]  taps_antenna;
  logic        taps_set;
  logic        taps_active;
  logic        command_running;
  logic        window_busy;

  // The sample time steps by 2 at most once a cycle, so it meets the even tracking
  // start index exactly, and tracking opens in that cycle
  assign track_start_reached = state == ENGINE_TRACK_WAIT && sample_time == track_origin;

  // Saturation to 20 bits
  function automatic logic [19:0] saturate_20(input logic [29:0] value);
    if (value[29:19] == {11{value[29]}})
      saturate_20 = value[19:0];
    else if (value[29])
      saturate_20 = 20'h80000;
    else
      saturate_20 = 20'h7FFFF;
  endfunction

  // Window position to lag, modulo 1016
  function automatic logic [9:0] lag_of(input logic [9:0] base, input logic [6:0] position);
    logic [10:0] total;
    total = {1'b0, base} + {4'd0, position};
    if (total >= 11'd1016)
      lag_of = 10'(total - 11'd1016);
    else
      lag_of = total[9:0];
  endfunction

  assign window_busy = fp_busy || fp_start;
  assign fp_threshold  = fp_thresh;
  assign fp_iterations = (fp_iter == 4'd0) ? 4'd1 : (fp_iter > 4'd8) ? 4'd8 : fp_iter;

  // Frame words
  always_comb begin
    case (frame_word_index)
      5'd0:    frame_word = boundary;
      5'd1:    frame_word = timestamp[31:0];
      5'd2:    frame_word = {6'd0, first_lag, 8'd0, timestamp[39:32]};
      5'd3:    frame_word = {boundary_freq, boundary_net, 3'd0, slot_underrun, slot_collision || frame_feed_underrun, 1'b0, outside_window, fp_missing};
      5'd4:    frame_word = {phase[1], phase[0]};
      5'd5:    frame_word = {phase[3], phase[2]};
      5'd6:    frame_word = {phase[5], phase[4]};
      5'd7:    frame_word = {phase[7], phase[6]};
      5'd8:    frame_word = peak_word[0];
      5'd9:    frame_word = peak_word[1];
      5'd10:   frame_word = peak_word[2];
      5'd11:   frame_word = peak_word[3];
      5'd12:   frame_word = peak_word[4];
      5'd13:   frame_word = peak_word[5];
      5'd14:   frame_word = peak_word[6];
      5'd15:   frame_word = peak_word[7];
      5'd16:   frame_word = {6'd0, tracked_boundary, 6'd0, provisional_lag};
      default: frame_word = power_boundary;
    endcase
  end

  // ACQ words, latched when the report is requested
  logic [31:0] acq_origin;
  logic [9:0]  acq_lag;
  logic        acq_detected;
  logic [31:0] acq_power;

  always_comb begin
    case (acq_word_index)
      2'd0:    acq_word = acq_origin;
      2'd1:    acq_word = {15'd0, acq_detected, 6'd0, acq_lag};
      default: acq_word = acq_power;
    endcase
  end

  // Abort and abandon
  logic abort_now;
  logic abandon_now;
  logic leave;

  assign abort_now   = command_valid && command_code == 2'd3 && !command_done;
  assign abandon_now = ingress_reset && state != ENGINE_IDLE;
  assign leave       = abort_now || abandon_now;

  assign taps_word = (taps_antenna <= 3'd4) ? tap_upper : tap_lower;

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state                <= ENGINE_IDLE;
      step                 <= '0;
      purpose              <= PURPOSE_NONE;
      alu_wait             <= '0;
      alu_a                <= '0;
      alu_b                <= '0;
      alu_carry            <= 1'b0;
      settle               <= '0;
      burst_start          <= 1'b0;
      burst_kind           <= KIND_POLL;
      burst_tag            <= '0;
      burst_count          <= 8'd1;
      burst_guard          <= 1'b0;
      burst_stop           <= 1'b0;
      guard_active         <= 1'b0;
      guard_goal           <= '0;
      engine_ctl_valid     <= 1'b0;
      engine_ctl_op        <= '0;
      engine_ctl_arg       <= '0;
      engine_ctl_data      <= '0;
      command_done         <= 1'b0;
      command_refused      <= 1'b0;
      status_set           <= '0;
      status_request       <= 1'b0;
      frame_request        <= 1'b0;
      acq_request          <= 1'b0;
      taps_request         <= 1'b0;
      taps_cancel          <= 1'b0;
      taps_count           <= 9'd1;
      taps_word_valid      <= 1'b0;
      taps_active          <= 1'b0;
      command_running      <= 1'b0;
      fp_start             <= 1'b0;
      cordic_start         <= 1'b0;
      cordic_wait          <= 1'b0;
      feed_start           <= 1'b0;
      feed_stop            <= 1'b0;
      feed_first_due       <= '0;
      feed_count           <= '0;
      queue_push           <= 1'b0;
      queue_flush          <= 1'b0;
      search_clear         <= 1'b0;
      status_clear         <= 1'b0;
      tracking_open        <= 1'b0;
      boundary_taken       <= 1'b0;
      fp_owner_provisional <= 1'b0;
      fp_owner_final       <= 1'b0;
      fp_provisional       <= 7'd96;
      origin               <= '0;
      diagnostic           <= 1'b0;
      acq_origin           <= '0;
      acq_lag              <= '0;
      acq_detected         <= 1'b0;
      acq_power            <= '0;
    end else begin
      burst_start    <= 1'b0;
      burst_stop     <= 1'b0;
      command_done   <= 1'b0;
      status_set     <= '0;
      status_request <= 1'b0;
      frame_request  <= 1'b0;
      acq_request    <= 1'b0;
      taps_request   <= 1'b0;
      taps_cancel    <= 1'b0;
      fp_start       <= 1'b0;
      cordic_start   <= 1'b0;
      feed_start     <= 1'b0;
      feed_stop      <= 1'b0;
      queue_push     <= 1'b0;
      queue_flush    <= 1'b0;
      search_clear   <= 1'b0;
      status_clear   <= 1'b0;

      if (alu_wait != 2'd0)
        alu_wait <= alu_wait - 2'd1;
      if (settle != 4'd0)
        settle <= settle - 4'd1;
      if (engine_ctl_granted) begin
        engine_ctl_valid <= 1'b0;
        settle           <= 4'd8;
      end
      if (cordic_done) begin
        cordic_wait   <= 1'b0;
        cordic_result <= cordic_angle;
      end

      // Provisional first path
      if (fp_done && fp_owner_provisional) begin
        fp_owner_provisional <= 1'b0;
        fp_provisional       <= fp_first_position;
      end

      // Strobe outcome
      if (sof && frame_waiting)
        status_set[2] <= 1'b1;
      else if (sof && !strobe_accept)
        status_set[3] <= 1'b1;
      if (strobe_accept)
        boundary_taken <= 1'b1;
      if (bnd_valid)
        boundary <= bnd_index;

      if (leave) begin
        state                <= ENGINE_IDLE;
        step                 <= '0;
        purpose              <= PURPOSE_NONE;
        tracking_open        <= 1'b0;
        boundary_taken       <= 1'b0;
        fp_owner_provisional <= 1'b0;
        fp_owner_final       <= 1'b0;
        cordic_wait          <= 1'b0;
        queue_flush          <= 1'b1;
        feed_stop            <= 1'b1;
        taps_word_valid      <= 1'b0;
        engine_ctl_valid     <= 1'b0;
        burst_stop           <= burst_guard;
        burst_guard          <= 1'b0;
        guard_active         <= 1'b0;
        if (taps_active)
          taps_cancel <= 1'b1;
        taps_active <= 1'b0;
        if (command_running) begin
          command_done    <= 1'b1;
          command_refused <= 1'b0;
        end
        command_running <= 1'b0;
        if (abandon_now) begin
          status_set[1]  <= 1'b1;
          status_request <= 1'b1;
        end
        if (abort_now) begin
          command_done     <= 1'b1;
          command_refused  <= 1'b0;
          engine_ctl_valid <= 1'b1;
          engine_ctl_op    <= OP_ABORT;
          engine_ctl_arg   <= '0;
          engine_ctl_data  <= '0;
        end
      end else begin
        if (state != ENGINE_IDLE && command_valid && !command_done && !command_running) begin
          command_done    <= 1'b1;
          command_refused <= 1'b1;
        end

        case (state)
          ENGINE_IDLE: begin
            step <= '0;
            // SEARCH and TAPREAD answer the decoder when they finish
            if (command_valid && !command_done && !command_running) begin
              command_done    <= ingress_reset || !ports_open || engine_ctl_valid;
              command_refused <= ingress_reset || !ports_open || engine_ctl_valid;
              if (!ingress_reset && ports_open && !engine_ctl_valid) begin
                command_running <= 1'b1;
                if (command_code == 2'd1) begin
                  diagnostic       <= 1'b1;
                  engine_ctl_valid <= 1'b1;
                  engine_ctl_op    <= OP_SEARCH;
                  engine_ctl_arg   <= '0;
                  engine_ctl_data  <= '0;
                  search_clear     <= 1'b1;
                  pass             <= '0;
                  state            <= ENGINE_SEARCH_POLL;
                end else begin
                  taps_active    <= 1'b1;
                  taps_request   <= 1'b1;
                  taps_count     <= command_count;
                  taps_antenna   <= command_antenna;
                  taps_set       <= command_set;
                  taps_tap       <= command_tap;
                  taps_remaining <= command_count;
                  state          <= ENGINE_TAPS_REQUEST;
                end
              end
            end else if (ctrl_enable && ports_open && !ingress_reset && !frame_waiting && !engine_ctl_valid) begin
              diagnostic    <= 1'b0;
              freq_acquired <= freq_init;
              alu_a         <= {2'd0, sample_time};
              alu_b         <= 34'd1279;
              alu_carry     <= 1'b0;
              alu_wait      <= ALU_WAIT;
              state         <= ENGINE_ACQ_ORIGIN;
            end
          end

          // First multiple of 1024 at or above T + 256
          ENGINE_ACQ_ORIGIN: begin
            if (alu_ready) begin
              origin <= {alu_sum[31:10], 10'd0};
              step   <= '0;
              state  <= ENGINE_ACQ_SEND;
            end
          end

          // CLEAR, ACQ_START(O), FREQ(FREQ_INIT) and PHASE(0) at O
          ENGINE_ACQ_SEND: begin
            if (!engine_ctl_valid) begin
              step             <= step + 4'd1;
              engine_ctl_valid <= 1'b1;
              engine_ctl_data  <= origin;
              case (step)
                4'd0: begin
                  engine_ctl_op   <= OP_CLEAR;
                  engine_ctl_arg  <= 16'h000F;
                  engine_ctl_data <= '0;
                end
                4'd1: begin
                  engine_ctl_op  <= OP_ACQ_START;
                  engine_ctl_arg <= '0;
                end
                4'd2: begin
                  engine_ctl_op  <= OP_FREQ;
                  engine_ctl_arg <= freq_acquired;
                end
                default: begin
                  engine_ctl_op  <= OP_PHASE;
                  engine_ctl_arg <= '0;
                  search_clear   <= 1'b1;
                  pass           <= '0;
                  step           <= '0;
                  state          <= ENGINE_SEARCH_POLL;
                end
              endcase
            end
          end

          // Wait for a finished search pass, then clear its flag
          ENGINE_SEARCH_POLL: begin
            case (step)
              4'd0: begin
                if (can_burst && !engine_ctl_valid) begin
                  burst_start <= 1'b1;
                  burst_kind  <= KIND_POLL;
                  burst_tag   <= '0;
                  burst_count <= 8'd1;
                  purpose     <= PURPOSE_POLL;
                  step        <= 4'd1;
                end
              end
              default: begin
                if (burst_done) begin
                  purpose <= PURPOSE_NONE;
                  if (flags[2]) begin
                    engine_ctl_valid <= 1'b1;
                    engine_ctl_op    <= OP_CLEAR;
                    engine_ctl_arg   <= 16'h0004;
                    engine_ctl_data  <= '0;
                    step             <= '0;
                    state            <= ENGINE_SEARCH_PULL;
                  end else begin
                    step <= '0;
                  end
                end
              end
            endcase
          end

          ENGINE_SEARCH_PULL: begin
            case (step)
              4'd0: begin
                if (can_burst && !engine_ctl_valid) begin
                  burst_start <= 1'b1;
                  burst_kind  <= KIND_SUM_LAG;
                  burst_tag   <= {2'b10, 10'(pass * LANES)};
                  burst_count <= (pass == 6'(PASS_COUNT - 1)) ? 8'(LAST_PASS_LAGS) : 8'(LANES);
                  purpose     <= PURPOSE_SEARCH;
                  step        <= 4'd1;
                end
              end
              default: begin
                if (burst_done) begin
                  purpose <= PURPOSE_NONE;
                  pass    <= pass + 6'd1;
                  step    <= '0;
                  if (pass == 6'(PASS_COUNT - 2))
                    state <= ENGINE_SEARCH_LAST;
                  else
                    state <= ENGINE_SEARCH_POLL;
                end
              end
            endcase
          end

          // Last pass: guarded groups until one is taken whole
          ENGINE_SEARCH_LAST: begin
            case (step)
              4'd0: begin
                if (can_burst && !engine_ctl_valid) begin
                  burst_start  <= 1'b1;
                  burst_guard  <= 1'b1;
                  burst_kind   <= KIND_SUM_LAG;
                  burst_tag    <= {2'b10, 10'(pass * LANES)};
                  burst_count  <= 8'(LAST_PASS_LAGS);
                  guard_goal   <= 5'(LAST_PASS_LAGS);
                  guard_active <= 1'b1;
                  purpose      <= PURPOSE_SEARCH;
                  step         <= 4'd1;
                end
              end
              4'd1: begin
                if (guard_complete) begin
                  burst_stop   <= 1'b1;
                  burst_guard  <= 1'b0;
                  guard_active <= 1'b0;
                  purpose      <= PURPOSE_NONE;
                  pass         <= pass + 6'd1;
                  step         <= 4'd2;
                end
              end
              default: begin
                // The last taken word reaches the threshold test six cycles after its return
                step <= step + 4'd1;
                if (step == 4'd4) begin
                  step  <= '0;
                  state <= ENGINE_DECIDE;
                end
              end
            endcase
          end

          // Threshold test, ACQ report, pass flag clear and next start index
          ENGINE_DECIDE: begin
            case (step)
              4'd0: begin
                step <= 4'd1;
              end
              4'd1: begin
                detected <= threshold_reached;
                if (ctrl_acq_report && !acq_pending) begin
                  acq_request  <= 1'b1;
                  acq_origin   <= origin;
                  acq_lag      <= search_lag;
                  acq_detected <= threshold_reached;
                  acq_power    <= search_max;
                end
                engine_ctl_valid <= 1'b1;
                engine_ctl_op    <= OP_CLEAR;
                engine_ctl_arg   <= 16'h0004;
                engine_ctl_data  <= '0;
                alu_a            <= {2'd0, origin};
                alu_b            <= 34'(ACQ_SYMBOLS * 1016);
                alu_carry        <= 1'b0;
                alu_wait         <= ALU_WAIT;
                step             <= diagnostic ? 4'd7 : 4'd2;
              end
              4'd7: begin
                if (!engine_ctl_valid) begin
                  command_done    <= 1'b1;
                  command_refused <= 1'b0;
                  command_running <= 1'b0;
                  step            <= '0;
                  state           <= ENGINE_IDLE;
                end
              end
              4'd2: begin
                if (alu_ready) begin
                  origin_next <= alu_sum[31:0];
                  alu_a       <= {2'd0, alu_sum[31:0]};
                  alu_b       <= ~{2'd0, sample_time};
                  alu_carry   <= 1'b1;
                  alu_wait    <= ALU_WAIT;
                  step        <= 4'd3;
                end
              end
              4'd3: begin
                // Too close to the stream: move on by whole symbols
                if (alu_ready) begin
                  if (alu_sum[31] || alu_sum[31:8] == 24'd0) begin
                    alu_a     <= {2'd0, origin_next};
                    alu_b     <= 34'd1016;
                    alu_carry <= 1'b0;
                    alu_wait  <= ALU_WAIT;
                    step      <= 4'd4;
                  end else begin
                    step <= 4'd5;
                  end
                end
              end
              4'd4: begin
                if (alu_ready) begin
                  origin_next <= alu_sum[31:0];
                  alu_a       <= {2'd0, alu_sum[31:0]};
                  alu_b       <= ~{2'd0, sample_time};
                  alu_carry   <= 1'b1;
                  alu_wait    <= ALU_WAIT;
                  step        <= 4'd3;
                end
              end
              default: begin
                step <= '0;
                if (detected) begin
                  prompt_lag   <= search_lag;
                  window_lag   <= (search_lag >= 10'd96) ? search_lag - 10'd96 : search_lag + 10'd920;
                  track_origin <= origin_next;
                  state      <= ENGINE_TRACK_SEND;
                end else if (ctrl_enable) begin
                  origin        <= origin_next;
                  freq_acquired <= freq_init;
                  state         <= ENGINE_ACQ_SEND;
                end else begin
                  state <= ENGINE_IDLE;
                end
              end
            endcase
          end

          // WINDOW(W0), TRACK_START(P, O)
          ENGINE_TRACK_SEND: begin
            if (!engine_ctl_valid) begin
              engine_ctl_valid <= 1'b1;
              if (step == 4'd0) begin
                engine_ctl_op   <= OP_WINDOW;
                engine_ctl_arg  <= {6'd0, window_lag};
                engine_ctl_data <= '0;
                step            <= 4'd1;
              end else begin
                engine_ctl_op   <= OP_TRACK_START;
                engine_ctl_arg  <= {6'd0, prompt_lag};
                engine_ctl_data <= track_origin;
                alu_a           <= {2'd0, track_origin};
                alu_b           <= 34'd1016;
                alu_carry       <= 1'b0;
                alu_wait        <= ALU_WAIT;
                step            <= '0;
                state           <= ENGINE_TRACK_INIT;
              end
            end
          end

          // Symbol grid S0..S2 and loop state
          ENGINE_TRACK_INIT: begin
            if (alu_ready) begin
              if (step == 4'd0) begin
                grid[2]   <= track_origin;
                grid[1]   <= alu_sum[31:0];
                alu_a     <= {2'd0, track_origin};
                alu_b     <= 34'd2032;
                alu_wait  <= ALU_WAIT;
                step      <= 4'd1;
              end else begin
                grid[0]      <= alu_sum[31:0];
                grid_slip[0] <= SLIP_NONE;
                grid_slip[1] <= SLIP_NONE;
                grid_slip[2] <= SLIP_NONE;
                grid_freq[0] <= freq_acquired;
                grid_freq[1] <= freq_acquired;
                grid_freq[2] <= freq_acquired;
                timing_acc   <= '0;
                freq_running <= freq_acquired;
                net_running  <= '0;
                tracked      <= '0;
                power_last   <= '0;
                blocks_ready <= '0;
                report_wait  <= 1'b0;
                block        <= '0;
                fp_provisional <= 7'd96;
                queue_flush  <= 1'b1;
                alu_a        <= {2'd0, sample_time};
                alu_b        <= ~{2'd0, track_origin};
                alu_carry    <= 1'b1;
                alu_wait     <= ALU_WAIT;
                step         <= '0;
                state        <= ENGINE_TRACK_WAIT;
              end
            end
          end

          // Strobes count from the tracking start index on. The subtraction issued at
          // the start catches an index that the stream had already passed.
          ENGINE_TRACK_WAIT: begin
            if (track_start_reached || (alu_ready && !alu_sum[31])) begin
              tracking_open <= 1'b1;
              state         <= ENGINE_TRACK_POLL;
            end
          end

          // Tracking service: disc results and window blocks. After the strobe
          // only disc results are taken, until T is 256 samples past the boundary.
          ENGINE_TRACK_POLL: begin
            case (step)
              4'd0: begin
                if (!boundary_taken) begin
                  step <= report_wait ? 4'd5 : 4'd4;
                end else if (!bnd_stage && !bnd_valid) begin
                  alu_a     <= {2'd0, sample_time};
                  alu_b     <= ~{2'd0, boundary};
                  alu_carry <= 1'b1;
                  alu_wait  <= ALU_WAIT;
                  step      <= 4'd3;
                end
              end
              4'd3: begin
                if (alu_ready) begin
                  if (!alu_sum[31] && alu_sum[31:8] != 24'd0) begin
                    tracking_open <= 1'b0;
                    step          <= '0;
                    state         <= ENGINE_WALK;
                  end else begin
                    step <= report_wait ? 4'd5 : 4'd4;
                  end
                end
              end

              // A late lane that reports twice raises ready flag 0 twice, and the second
              // report overwrites the items. The flag is left set, and the items are not
              // pulled, until T is 256 samples past the grid start that repeated its chip.
              4'd5: begin
                if (alu_ready) begin
                  alu_a     <= {2'd0, sample_time};
                  alu_b     <= ~{2'd0, grid[1]};
                  alu_carry <= 1'b1;
                  alu_wait  <= ALU_WAIT;
                  step      <= 4'd6;
                end
              end
              4'd6: begin
                if (alu_ready) begin
                  if (!alu_sum[31] && alu_sum[31:8] != 24'd0)
                    report_wait <= 1'b0;
                  step <= 4'd4;
                end
              end

              4'd4: begin
                if (can_burst && !engine_ctl_valid) begin
                  burst_start <= 1'b1;
                  burst_kind  <= KIND_POLL;
                  burst_tag   <= '0;
                  burst_count <= 8'd1;
                  purpose     <= PURPOSE_POLL;
                  step        <= 4'd1;
                end
              end
              4'd1: begin
                if (burst_done) begin
                  purpose <= PURPOSE_NONE;
                  if (flags[1] || (flags[0] && !report_wait)) begin
                    engine_ctl_valid <= 1'b1;
                    engine_ctl_op    <= OP_CLEAR;
                    engine_ctl_arg   <= {14'd0, flags[1], flags[0] && !report_wait};
                    engine_ctl_data  <= '0;
                  end
                  if (flags[1] && blocks_ready != 3'd7)
                    blocks_ready <= blocks_ready + 3'd1;
                  step <= 4'd2;
                end
              end
              default: begin
                step <= '0;
                if (flags[0] && !report_wait)
                  state <= ENGINE_DISC_PULL;
                else if (blocks_ready != 3'd0 && !window_busy && !boundary_taken)
                  state <= ENGINE_BLOCK_PULL;
              end
            endcase
          end

          ENGINE_DISC_PULL: begin
            case (step)
              4'd0: begin
                if (can_burst && !engine_ctl_valid) begin
                  burst_start <= 1'b1;
                  burst_kind  <= KIND_SUM_DISC;
                  burst_tag   <= '0;
                  burst_count <= 8'd6;
                  purpose     <= PURPOSE_DISC;
                  step        <= 4'd1;
                end
              end
              default: begin
                if (burst_done) begin
                  purpose <= PURPOSE_NONE;
                  step    <= '0;
                  state   <= ENGINE_LOOP;
                end
              end
            endcase
          end

          // Timing loop, carrier loop, next grid start
          ENGINE_LOOP: begin
            case (step)
              4'd0: begin
                alu_a           <= {{4{disc_early[29]}}, disc_early};
                alu_b           <= ~{{4{disc_late[29]}}, disc_late};
                alu_carry       <= 1'b1;
                alu_wait        <= ALU_WAIT;
                shift_real      <= $signed(disc_real) >>> loop_cf;
                shift_imaginary <= $signed(disc_imaginary) >>> loop_cf;
                step            <= 4'd1;
              end
              4'd1: begin
                if (alu_ready && !cordic_wait) begin
                  alu_a        <= timing_acc;
                  alu_b        <= alu_sum;
                  alu_carry    <= 1'b0;
                  alu_wait     <= ALU_WAIT;
                  cordic_start <= 1'b1;
                  cordic_wait  <= 1'b1;
                  cordic_x     <= {saturate_20(shift_real), 2'b00};
                  cordic_y     <= {saturate_20(shift_imaginary), 2'b00};
                  step         <= 4'd2;
                end
              end
              4'd2: begin
                if (alu_ready) begin
                  timing_candidate <= alu_sum;
                  alu_a            <= {2'd0, timing_thresh};
                  alu_b            <= ~alu_sum;
                  alu_carry        <= 1'b0;
                  alu_wait         <= ALU_WAIT;
                  step             <= 4'd3;
                end
              end
              4'd3: begin
                if (alu_ready) begin
                  timing_over <= alu_sum[33];
                  alu_a       <= timing_candidate;
                  alu_b       <= {2'd0, timing_thresh};
                  alu_carry   <= 1'b0;
                  alu_wait    <= ALU_WAIT;
                  step        <= 4'd4;
                end
              end
              4'd4: begin
                if (alu_ready) begin
                  slip_decision <= SLIP_NONE;
                  if (ctrl_timing) begin
                    if (timing_over) begin
                      slip_decision <= SLIP_FORWARD;
                      timing_acc    <= '0;
                    end else if (alu_sum[33]) begin
                      slip_decision <= SLIP_BACKWARD;
                      timing_acc    <= '0;
                    end else begin
                      timing_acc <= timing_candidate;
                    end
                  end
                  step <= 4'd5;
                end
              end
              4'd5: begin
                if (!cordic_wait) begin
                  carrier_step <= 16'($signed(cordic_result) >>> (5'd2 + {1'b0, loop_kf}));
                  step         <= 4'd6;
                end
              end
              4'd6: begin
                freq_sum <= freq_running + carrier_step;
                if (slip_decision == SLIP_FORWARD)
                  net_running <= net_running + 8'd1;
                else if (slip_decision == SLIP_BACKWARD)
                  net_running <= net_running - 8'd1;
                alu_a     <= {2'd0, grid[0]};
                alu_b     <= (grid_slip[0] == SLIP_FORWARD) ? 34'd1015 :
                             (grid_slip[0] == SLIP_BACKWARD) ? 34'd1017 : 34'd1016;
                alu_carry <= 1'b0;
                alu_wait  <= ALU_WAIT;
                step      <= 4'd7;
              end
              4'd7: begin
                if (alu_ready) begin
                  if (ctrl_carrier)
                    freq_running <= freq_sum;
                  push_apply <= alu_sum[31:0];
                  alu_a      <= alu_sum;
                  alu_b      <= {2'd0, 32'hFFFF_FC49};
                  alu_carry  <= 1'b0;
                  alu_wait   <= ALU_WAIT;
                  step       <= 4'd8;
                end
              end
              4'd8: begin
                if (alu_ready && !(queue_valid[0] && queue_valid[1])) begin
                  push_open      <= alu_sum[31:0];
                  push_slip      <= slip_decision;
                  push_send_freq <= ctrl_carrier;
                  push_freq      <= freq_running;
                  queue_push     <= ctrl_carrier || slip_decision != SLIP_NONE;
                  grid[0]        <= push_apply;
                  grid[1]        <= grid[0];
                  grid[2]        <= grid[1];
                  grid_slip[0]   <= slip_decision;
                  grid_slip[1]   <= grid_slip[0];
                  grid_slip[2]   <= grid_slip[1];
                  report_wait    <= prompt_lag == 10'd6 && grid_slip[0] == SLIP_BACKWARD;
                  grid_freq[0]   <= freq_running;
                  grid_freq[1]   <= grid_freq[0];
                  grid_freq[2]   <= grid_freq[1];
                  power_last     <= disc_power;
                  if (tracked != 10'd1023)
                    tracked <= tracked + 10'd1;
                  step  <= '0;
                  if (blocks_ready != 3'd0 && !window_busy && !boundary_taken)
                    state <= ENGINE_BLOCK_PULL;
                  else
                    state <= ENGINE_TRACK_POLL;
                end
              end
              default: begin
                step <= '0;
              end
            endcase
          end

          // One window block into the working window
          ENGINE_BLOCK_PULL: begin
            case (step)
              4'd0: begin
                if (can_burst && !engine_ctl_valid && !window_busy) begin
                  burst_start <= 1'b1;
                  burst_kind  <= KIND_SUM_LAG;
                  burst_tag   <= {5'd0, 7'(block * BLOCK_SIZE)};
                  burst_count <= (block == 3'(BLOCK_COUNT - 1)) ? 8'(LAST_BLOCK_SIZE) : 8'(BLOCK_SIZE);
                  window_base <= 7'(block * BLOCK_SIZE);
                  purpose     <= PURPOSE_WINDOW;
                  step        <= 4'd1;
                end
              end
              default: begin
                if (burst_done) begin
                  purpose      <= PURPOSE_NONE;
                  blocks_ready <= blocks_ready - 3'd1;
                  step         <= '0;
                  state        <= ENGINE_TRACK_POLL;
                  if (block == 3'(BLOCK_COUNT - 1)) begin
                    block                <= '0;
                    fp_start             <= 1'b1;
                    fp_owner_provisional <= 1'b1;
                  end else begin
                    block <= block + 3'd1;
                  end
                end
              end
            endcase
          end

          // Grid start Sb of the symbol holding the boundary
          ENGINE_WALK: begin
            case (step)
              4'd0: begin
                walk_candidate   <= grid[2];
                boundary_freq    <= grid_freq[2];
                boundary_net     <= net_running;
                power_boundary   <= power_last;
                tracked_boundary <= tracked;
                walk_next        <= grid[1];
                walk_step        <= 2'd0;
                if (!fp_owner_provisional && !window_busy)
                  step <= 4'd1;
              end
              4'd1: begin
                alu_a     <= {2'd0, boundary};
                alu_b     <= ~{2'd0, walk_next};
                alu_carry <= 1'b1;
                alu_wait  <= ALU_WAIT;
                step      <= 4'd2;
              end
              4'd2: begin
                if (alu_ready) begin
                  if (alu_sum[31]) begin
                    step <= 4'd4;
                  end else begin
                    walk_candidate <= walk_next;
                    if (walk_step == 2'd0) begin
                      boundary_freq <= grid_freq[1];
                      walk_next     <= grid[0];
                      walk_step     <= 2'd1;
                      step          <= 4'd1;
                    end else begin
                      boundary_freq <= grid_freq[0];
                      alu_a         <= {2'd0, walk_next};
                      alu_b         <= (walk_step == 2'd1 && grid_slip[0] == SLIP_FORWARD) ? 34'd1015 :
                                       (walk_step == 2'd1 && grid_slip[0] == SLIP_BACKWARD) ? 34'd1017 : 34'd1016;
                      alu_carry     <= 1'b0;
                      alu_wait      <= ALU_WAIT;
                      walk_step     <= 2'd2;
                      step          <= 4'd3;
                    end
                  end
                end
              end
              4'd3: begin
                if (alu_ready) begin
                  walk_next <= alu_sum[31:0];
                  step      <= 4'd1;
                end
              end
              4'd4: begin
                boundary_start <= walk_candidate;
                window_offset  <= {1'b0, window_lag} + {4'd0, fp_provisional};
                step           <= 4'd5;
              end
              4'd5: begin
                // (W0 + fp_prov - 8) mod 1016
                if (window_offset < 11'd8)
                  window_offset <= window_offset + 11'd1008;
                else if (window_offset >= 11'd1024)
                  window_offset <= window_offset - 11'd1024;
                else
                  window_offset <= window_offset - 11'd8;
                provisional_lag <= lag_of(window_lag, fp_provisional);
                alu_a           <= {2'd0, boundary_start};
                alu_b           <= {18'd0, sts_offset};
                alu_carry       <= 1'b0;
                alu_wait        <= ALU_WAIT;
                step            <= 4'd6;
              end
              4'd6: begin
                if (alu_ready) begin
                  alu_a     <= alu_sum;
                  alu_b     <= {23'd0, window_offset};
                  alu_carry <= 1'b0;
                  alu_wait  <= ALU_WAIT;
                  step      <= 4'd7;
                end
              end
              4'd7: begin
                if (alu_ready) begin
                  sts_base        <= alu_sum[31:0];
                  alu_a           <= alu_sum;
                  alu_b           <= {2'd0, 32'hFFFF_FFE0};
                  alu_carry       <= 1'b0;
                  alu_wait        <= ALU_WAIT;
                  step            <= 4'd8;
                end
              end
              default: begin
                if (alu_ready) begin
                  feed_first_due <= alu_sum[31:0];
                  feed_count     <= sts_len;
                  step           <= '0;
                  state          <= ENGINE_STS_SEND;
                end
              end
            endcase
          end

          // STS_START(N, sts_base) and the chip feed
          ENGINE_STS_SEND: begin
            if (!engine_ctl_valid) begin
              engine_ctl_valid <= 1'b1;
              engine_ctl_op    <= OP_STS_START;
              engine_ctl_arg   <= {4'd0, sts_len};
              engine_ctl_data  <= sts_base;
              feed_start       <= 1'b1;
              status_clear     <= 1'b1;
              step             <= '0;
              state            <= ENGINE_FINAL_POLL;
            end
          end

          // Final CIR ready
          ENGINE_FINAL_POLL: begin
            case (step)
              4'd0: begin
                if (can_burst && !engine_ctl_valid) begin
                  burst_start <= 1'b1;
                  burst_kind  <= KIND_POLL;
                  burst_tag   <= '0;
                  burst_count <= 8'd1;
                  purpose     <= PURPOSE_POLL;
                  step        <= 4'd1;
                end
              end
              default: begin
                if (burst_done) begin
                  purpose <= PURPOSE_NONE;
                  step    <= '0;
                  if (flags[3]) begin
                    engine_ctl_valid <= 1'b1;
                    engine_ctl_op    <= OP_CLEAR;
                    engine_ctl_arg   <= 16'h0008;
                    engine_ctl_data  <= '0;
                    state            <= ENGINE_FINAL_PULL;
                  end
                end
              end
            endcase
          end

          ENGINE_FINAL_PULL: begin
            case (step)
              4'd0: begin
                if (can_burst && !engine_ctl_valid && !window_busy) begin
                  burst_start          <= 1'b1;
                  burst_kind           <= KIND_SUM_LAG;
                  burst_tag            <= '0;
                  burst_count          <= 8'd128;
                  window_base          <= '0;
                  purpose              <= PURPOSE_WINDOW;
                  fp_owner_provisional <= 1'b0;
                  step                 <= 4'd1;
                end
              end
              default: begin
                if (burst_done) begin
                  purpose        <= PURPOSE_NONE;
                  fp_start       <= 1'b1;
                  fp_owner_final <= 1'b1;
                  step           <= '0;
                  state          <= ENGINE_FINAL_SEARCH;
                end
              end
            endcase
          end

          ENGINE_FINAL_SEARCH: begin
            if (fp_done && fp_owner_final) begin
              fp_owner_final <= 1'b0;
              fp_final       <= fp_first_position;
              fp_missing     <= fp_no_path;
              step           <= '0;
              state          <= ENGINE_FINAL_ARITH;
            end
          end

          // First path lag, window test and timestamp
          ENGINE_FINAL_ARITH: begin
            case (step)
              4'd0: begin
                first_lag      <= lag_of(window_lag, fp_final);
                outside_window <= ({1'b0, fp_final} + 8'd8 < {1'b0, fp_provisional}) ||
                                  ({1'b0, fp_final} + 8'd8 > {1'b0, fp_provisional} + 8'd31);
                step           <= 4'd1;
              end
              4'd1: begin
                alu_a     <= {2'd0, boundary_start};
                alu_b     <= {24'd0, first_lag};
                alu_carry <= 1'b0;
                alu_wait  <= ALU_WAIT;
                step      <= 4'd2;
              end
              default: begin
                if (alu_ready) begin
                  timestamp <= {2'b00, alu_sum[31:0], 6'd0};
                  step      <= '0;
                  state     <= ENGINE_TAP_REQUEST;
                end
              end
            endcase
          end

          // TAPREQ(set 0, fp), wait for the holding registers
          ENGINE_TAP_REQUEST: begin
            case (step)
              4'd0: begin
                if (!engine_ctl_valid) begin
                  engine_ctl_valid <= 1'b1;
                  engine_ctl_op    <= OP_TAPREQ;
                  engine_ctl_arg   <= {9'd0, fp_final};
                  engine_ctl_data  <= '0;
                  hop              <= '0;
                  step             <= 4'd1;
                end
              end
              4'd1: begin
                if (can_burst && !engine_ctl_valid) begin
                  burst_start <= 1'b1;
                  burst_kind  <= KIND_POLL;
                  burst_tag   <= '0;
                  burst_count <= 8'd1;
                  purpose     <= PURPOSE_POLL;
                  step        <= 4'd2;
                end
              end
              default: begin
                if (burst_done) begin
                  purpose <= PURPOSE_NONE;
                  step    <= flags[5] ? 4'd0 : 4'd1;
                  if (flags[5])
                    state <= ENGINE_TAP_SLOT;
                end
              end
            endcase
          end

          // Tap of antenna hop (upper) and 7 - hop (lower)
          ENGINE_TAP_SLOT: begin
            case (step)
              4'd0: begin
                if (can_burst) begin
                  burst_start <= 1'b1;
                  burst_kind  <= KIND_SLOT;
                  burst_tag   <= {9'd0, hop};
                  burst_count <= 8'd1;
                  purpose     <= PURPOSE_TAP;
                  step        <= 4'd1;
                end
              end
              default: begin
                if (burst_done) begin
                  purpose    <= PURPOSE_NONE;
                  second_tap <= 1'b0;
                  step       <= '0;
                  state      <= ENGINE_PHASE;
                end
              end
            endcase
          end

          ENGINE_PHASE: begin
            case (step)
              4'd0: begin
                if (!cordic_wait) begin
                  cordic_start <= 1'b1;
                  cordic_wait  <= 1'b1;
                  cordic_x     <= second_tap ? {{4{tap_lower[15]}}, tap_lower[15:0], 2'b00} :
                                               {{4{tap_upper[15]}}, tap_upper[15:0], 2'b00};
                  cordic_y     <= second_tap ? {{4{tap_lower[31]}}, tap_lower[31:16], 2'b00} :
                                               {{4{tap_upper[31]}}, tap_upper[31:16], 2'b00};
                  step         <= 4'd1;
                end
              end
              default: begin
                if (!cordic_wait && !cordic_start) begin
                  step <= '0;
                  if (second_tap)
                    phase[3'd7 - hop] <= cordic_result;
                  else
                    phase[hop] <= cordic_result;
                  if (!second_tap && hop <= 3'd2) begin
                    second_tap <= 1'b1;
                  end else if (hop == 3'd4) begin
                    state <= ENGINE_PEAK_POLL;
                  end else begin
                    hop   <= hop + 3'd1;
                    state <= ENGINE_TAP_SLOT;
                  end
                end
              end
            endcase
          end

          // STS peaks once every partition has finished its STS
          ENGINE_PEAK_POLL: begin
            case (step)
              4'd0: begin
                if (can_burst) begin
                  burst_start <= 1'b1;
                  burst_kind  <= KIND_POLL;
                  burst_tag   <= '0;
                  burst_count <= 8'd1;
                  purpose     <= PURPOSE_POLL;
                  step        <= 4'd1;
                end
              end
              default: begin
                if (burst_done) begin
                  purpose <= PURPOSE_NONE;
                  step    <= '0;
                  if (flags[4])
                    state <= ENGINE_PEAK_SLOT;
                end
              end
            endcase
          end

          ENGINE_PEAK_SLOT: begin
            case (step)
              4'd0: begin
                if (can_burst) begin
                  burst_start <= 1'b1;
                  burst_kind  <= KIND_SLOT;
                  burst_tag   <= {4'd0, 4'd1, 4'd0};
                  burst_count <= 8'd5;
                  purpose     <= PURPOSE_PEAK;
                  step        <= 4'd1;
                end
              end
              default: begin
                if (burst_done) begin
                  purpose <= PURPOSE_NONE;
                  step    <= '0;
                  state   <= ENGINE_STATUS_SLOT;
                end
              end
            endcase
          end

          ENGINE_STATUS_SLOT: begin
            case (step)
              4'd0: begin
                if (can_burst) begin
                  burst_start <= 1'b1;
                  burst_kind  <= KIND_SLOT;
                  burst_tag   <= {4'd0, 4'd2, 4'd0};
                  burst_count <= 8'd5;
                  purpose     <= PURPOSE_STATUS;
                  step        <= 4'd1;
                end
              end
              default: begin
                if (burst_done) begin
                  purpose <= PURPOSE_NONE;
                  step    <= '0;
                  state   <= ENGINE_FRAME;
                end
              end
            endcase
          end

          ENGINE_FRAME: begin
            frame_feed_underrun <= feed_underrun;
            frame_request       <= 1'b1;
            if (slot_collision || feed_underrun || slot_underrun)
              status_set[4] <= 1'b1;
            boundary_taken <= 1'b0;
            state          <= ENGINE_IDLE;
          end

          // TAPREAD: one tap per TAPREQ, POLL and SLOT round
          ENGINE_TAPS_REQUEST: begin
            case (step)
              4'd0: begin
                if (!engine_ctl_valid) begin
                  engine_ctl_valid <= 1'b1;
                  engine_ctl_op    <= OP_TAPREQ;
                  engine_ctl_arg   <= {5'd0, taps_set, taps_tap};
                  engine_ctl_data  <= '0;
                  step             <= 4'd1;
                end
              end
              4'd1: begin
                if (can_burst && !engine_ctl_valid) begin
                  burst_start <= 1'b1;
                  burst_kind  <= KIND_POLL;
                  burst_tag   <= '0;
                  burst_count <= 8'd1;
                  purpose     <= PURPOSE_POLL;
                  step        <= 4'd2;
                end
              end
              default: begin
                if (burst_done) begin
                  purpose <= PURPOSE_NONE;
                  step    <= flags[5] ? 4'd0 : 4'd1;
                  if (flags[5])
                    state <= ENGINE_TAPS_SLOT;
                end
              end
            endcase
          end

          ENGINE_TAPS_SLOT: begin
            case (step)
              4'd0: begin
                if (can_burst) begin
                  burst_start <= 1'b1;
                  burst_kind  <= KIND_SLOT;
                  burst_tag   <= {9'd0, (taps_antenna <= 3'd4) ? taps_antenna : 3'd7 - taps_antenna};
                  burst_count <= 8'd1;
                  purpose     <= PURPOSE_TAP;
                  step        <= 4'd1;
                end
              end
              default: begin
                if (burst_done) begin
                  purpose         <= PURPOSE_NONE;
                  taps_word_valid <= 1'b1;
                  step            <= '0;
                  state           <= ENGINE_TAPS_WORD;
                end
              end
            endcase
          end

          ENGINE_TAPS_WORD: begin
            if (taps_word_ready) begin
              taps_word_valid <= 1'b0;
              taps_remaining  <= taps_remaining - 9'd1;
              taps_tap        <= (taps_tap == 10'd1015) ? 10'd0 : taps_tap + 10'd1;
              if (taps_remaining == 9'd1) begin
                taps_active     <= 1'b0;
                command_done    <= 1'b1;
                command_refused <= 1'b0;
                command_running <= 1'b0;
                state           <= ENGINE_IDLE;
              end else begin
                state <= ENGINE_TAPS_REQUEST;
              end
            end
          end

          default: begin
            state <= ENGINE_IDLE;
          end
        endcase
      end
    end
  end

  // The oldest grid start kept must not lie after the boundary
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] walk_margin;
  /* verilator lint_on UNUSEDSIGNAL */

  assign walk_margin = boundary - grid[2];

  // Assertions wait for the first reset, because every register is arbitrary
  // before it. A 16-bit key written by reset arms them, so a random start arms
  // them only by chance (one in 65,536).
  logic [15:0] checks_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_key <= 16'hC3A5;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_key == 16'hC3A5 && state == ENGINE_WALK && step == 4'd1 && walk_step == 2'd0)
      walk_origin_kept: assert (!walk_margin[31]);
  end

  // Without a recorded path the peak stands in for the first path
  always_ff @(posedge clk) begin
    if (rst_n && checks_key == 16'hC3A5 && fp_done && fp_no_path)
      peak_stands_in: assert (fp_first_position == fp_peak_position);
  end

endmodule
