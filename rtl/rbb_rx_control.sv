// Partition control: request decode, registers, state machine and ready flags.
//
// Requests from the top are decoded from the port registers and passed on in the same cycle
// to the tap counter, rotator and STS correlator, which hold their values. The
// state follows one frame: acquire and search the acquisition set, track on the preamble set
// until the boundary has passed, then run the final CIR and hold the results for the reports.
module rbb_rx_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ingress_rst_n,

  // Request bus and boundary, from the port registers
  input  logic         ctl_valid,
  input  logic [3:0]   ctl_op,
  input  logic [15:0]  ctl_arg,
  input  logic [31:0]  ctl_data,
  input  logic         bnd_valid,
  input  logic [31:0]  bnd_index,

  // Registers
  output logic         dc_enable,
  output logic [3:0]   dc_shift,
  output logic [255:0] code,

  // Tap counter
  output logic         start_request,
  output logic         start_track,
  output logic [31:0]  start_index,
  output logic         slip_request,
  output logic         slip_forward,
  output logic [31:0]  slip_index,
  output logic         boundary_request,
  output logic [31:0]  boundary_index,
  output logic         cancel,
  input  logic         track_started,
  input  logic         acquisition_done,
  input  logic         boundary_passed,
  input  logic         accumulator_busy,

  // Rotator
  output logic         freq_valid,
  output logic [15:0]  freq_word,
  output logic [31:0]  freq_index,
  output logic         phase_valid,
  output logic [15:0]  phase_value,
  output logic [31:0]  phase_index,

  // Lanes and search
  output logic [9:0]   prompt_lag,
  output logic [9:0]   window_base,
  output logic         preload,
  output logic         stream_mode,
  output logic         search_start,
  output logic         search_final,
  output logic         search_cancel,
  input  logic         stream_busy,
  input  logic         pass_done,
  input  logic         search_done,
  input  logic         block_ready,
  input  logic         disc_ready,
  input  logic [7:0]   disc_sequence,

  // STS correlator
  output logic         sts_start,
  output logic [31:0]  sts_base,
  output logic [11:0]  sts_count,
  input  logic         sts_peak_valid,
  input  logic         sts_underrun,

  // Tap holding register
  output logic         tap_valid,
  output logic         tap_set,
  output logic [9:0]   tap_position,
  input  logic         tap_grant,
  input  logic         tap_reject,
  input  logic [127:0] acquisition_data,
  input  logic [127:0] preamble_data,
  output logic [31:0]  tap_holding,

  // Flags
  input  logic         pull_collision,
  input  logic         result_lost,
  output logic [6:0]   ready_flags,
  output logic [15:0]  status_word
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    ACQUIRE = 3'd1,
    SEARCH  = 3'd2,
    TRACK   = 3'd3,
    FINAL   = 3'd4,
    REPORT  = 3'd5
  } state_t;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_ACQ_START = 4'd2;
  localparam logic [3:0] OP_TRACK_START = 4'd3;
  localparam logic [3:0] OP_FREQ = 4'd4;
  localparam logic [3:0] OP_PHASE = 4'd5;
  localparam logic [3:0] OP_SLIP = 4'd6;
  localparam logic [3:0] OP_WINDOW = 4'd7;
  localparam logic [3:0] OP_STS_START = 4'd8;
  localparam logic [3:0] OP_TAPREQ = 4'd9;
  localparam logic [3:0] OP_CLEAR = 4'd10;
  localparam logic [3:0] OP_ABORT = 4'd11;
  localparam logic [3:0] OP_SEARCH = 4'd12;

  state_t      state;
  logic        draining;
  logic        track_running;
  logic        request_write;
  logic        request_acquire;
  logic        request_track;
  logic        request_abort;
  logic        request_search;
  logic        request_window;
  logic        request_clear;
  logic        request_tap;
  logic        in_frame;

  logic [1:0]  tap_wait;
  logic [2:0]  tap_address_delayed [2:1];
  logic        tap_capture_set;
  logic [1:0]  tap_capture_bank;
  logic        tap_rejected;

  logic        disc_flag;
  logic        block_flag;
  logic        pass_flag;
  logic        final_flag;
  logic        tap_flag;
  logic        complete_flag;
  logic        abandoned;
  logic        collision;
  logic        overrun;
  logic        work_cancelled;

  assign request_write = ctl_valid && ctl_op == OP_WRITE;
  assign request_acquire = ctl_valid && ctl_op == OP_ACQ_START;
  assign request_track = ctl_valid && ctl_op == OP_TRACK_START;
  assign request_abort = ctl_valid && ctl_op == OP_ABORT;
  assign request_search = ctl_valid && ctl_op == OP_SEARCH;
  assign request_window = ctl_valid && ctl_op == OP_WINDOW;
  assign request_clear = ctl_valid && ctl_op == OP_CLEAR;
  assign request_tap = ctl_valid && ctl_op == OP_TAPREQ;
  assign in_frame = state == ACQUIRE || state == SEARCH || state == TRACK || state == FINAL;

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dc_enable <= 1'b1;
      dc_shift <= 4'd10;
      code <= '0;
    end else if (request_write) begin
      if (ctl_arg[7:0] == 8'h00)
        dc_enable <= ctl_data[0];
      if (ctl_arg[7:0] == 8'h01)
        dc_shift <= ctl_data[3:0];
      for (int word = 0; word < 8; word++)
        if (ctl_arg[7:0] == 8'(8'h10 + word))
          code[32*word +: 32] <= ctl_data;
    end
  end

  // Requests pass straight from the port registers, whose receivers hold the values
  assign start_request = request_acquire || request_track;
  assign start_track = request_track;
  assign start_index = ctl_data;
  assign slip_request = ctl_valid && ctl_op == OP_SLIP;
  assign slip_forward = ctl_arg[0];
  assign slip_index = ctl_data;
  assign boundary_request = bnd_valid;
  assign boundary_index = bnd_index;
  assign cancel = request_abort || request_search || !ingress_rst_n;
  assign search_cancel = request_abort || request_acquire || request_track || !ingress_rst_n;
  assign freq_valid = ctl_valid && ctl_op == OP_FREQ;
  assign freq_word = ctl_arg;
  assign freq_index = ctl_data;
  assign phase_valid = ctl_valid && ctl_op == OP_PHASE;
  assign phase_value = ctl_arg;
  assign phase_index = ctl_data;
  assign sts_start = ctl_valid && ctl_op == OP_STS_START;
  assign sts_count = ctl_arg[11:0];
  assign sts_base = ctl_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      preload <= 1'b0;
    else
      preload <= request_track || (request_window && state == TRACK && !track_running);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prompt_lag <= 10'd0;
      window_base <= 10'd0;
    end else begin
      if (request_track)
        prompt_lag <= ctl_arg[9:0];
      if (request_window)
        window_base <= ctl_arg[9:0];
    end
  end

  // State machine
  always_ff @(posedge clk) begin
    if (!rst_n || !ingress_rst_n) begin
      state <= IDLE;
      draining <= 1'b0;
      track_running <= 1'b0;
      search_start <= 1'b0;
      search_final <= 1'b0;
    end else begin
      search_start <= 1'b0;
      if (request_abort) begin
        state <= IDLE;
        draining <= 1'b0;
      end else if (request_acquire) begin
        state <= ACQUIRE;
        draining <= 1'b0;
      end else if (request_track) begin
        state <= TRACK;
        draining <= 1'b0;
        track_running <= 1'b0;
      end else if (request_search) begin
        state <= SEARCH;
        draining <= 1'b0;
        search_start <= 1'b1;
        search_final <= 1'b0;
      end else begin
        case (state)
          ACQUIRE: begin
            if (acquisition_done)
              draining <= 1'b1;
            if (draining && !accumulator_busy) begin
              draining <= 1'b0;
              state <= SEARCH;
              search_start <= 1'b1;
              search_final <= 1'b0;
            end
          end
          SEARCH: begin
            if (search_done)
              state <= IDLE;
          end
          TRACK: begin
            if (track_started)
              track_running <= 1'b1;
            if (boundary_passed)
              draining <= 1'b1;
            if (draining && !accumulator_busy && !stream_busy) begin
              draining <= 1'b0;
              state <= FINAL;
              search_start <= 1'b1;
              search_final <= 1'b1;
            end
          end
          FINAL: begin
            if (search_done)
              state <= REPORT;
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign stream_mode = state == TRACK;

  // Set and bank of the granted request. They come from delayed copies of the request, the
  // later one when a new request was granted in the cycle after, so the late bank grant drives
  // only tap_wait and no capture enable.
  always_ff @(posedge clk) begin
    tap_address_delayed[1] <= {tap_set, tap_position[1:0]};
    tap_address_delayed[2] <= tap_address_delayed[1];
  end

  assign {tap_capture_set, tap_capture_bank} = tap_wait[0] ? tap_address_delayed[1] : tap_address_delayed[2];

  // Tap holding register, two cycles after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_wait <= 2'd0;
      tap_rejected <= 1'b0;
      tap_holding <= 32'd0;
    end else begin
      tap_wait <= {tap_wait[0], tap_valid && (tap_grant || tap_reject)};
      if (tap_valid && (tap_grant || tap_reject)) begin
        tap_valid <= 1'b0;
        tap_rejected <= tap_reject;
      end
      if (request_tap) begin
        tap_valid <= 1'b1;
        tap_set <= ctl_arg[10];
        tap_position <= ctl_arg[9:0];
      end
      if (tap_wait[1]) begin
        if (tap_rejected)
          tap_holding <= 32'd0;
        else if (tap_capture_set)
          tap_holding <= preamble_data[32*tap_capture_bank +: 32];
        else
          tap_holding <= acquisition_data[32*tap_capture_bank +: 32];
      end
    end
  end

  // Cancelled tracking work
  // Work cut by a cancel still finishes: the discriminator's a few samples later, after the
  // top's next CLEAR, and the window result queue's only when the next TRACK_START opens the
  // stream. Their flags are dropped until the stream reaches the next tracking start, where
  // the discriminator and the block count restart, so they cannot count in the next frame.
  always_ff @(posedge clk) begin
    if (!rst_n || !ingress_rst_n)
      work_cancelled <= 1'b1;
    else if (request_abort || request_search || request_acquire || request_track)
      work_cancelled <= 1'b1;
    else if (track_started)
      work_cancelled <= 1'b0;
  end

  // Ready flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disc_flag <= 1'b0;
      block_flag <= 1'b0;
      pass_flag <= 1'b0;
      final_flag <= 1'b0;
      tap_flag <= 1'b0;
      complete_flag <= 1'b0;
      abandoned <= 1'b0;
      collision <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (disc_ready && !work_cancelled)
        disc_flag <= 1'b1;
      if (block_ready && !work_cancelled)
        block_flag <= 1'b1;
      if (pass_done && state == SEARCH) begin
        pass_flag <= 1'b1;
        if (pass_flag)
          overrun <= 1'b1;
      end
      if (search_done && state == FINAL)
        final_flag <= 1'b1;
      if (search_done && state == SEARCH)
        complete_flag <= 1'b1;
      if (tap_wait[1])
        tap_flag <= 1'b1;
      if (request_tap)
        tap_flag <= 1'b0;
      if (request_acquire || request_track || request_search || request_abort)
        complete_flag <= 1'b0;
      if (pull_collision || result_lost || (tap_wait[1] && tap_rejected))
        collision <= 1'b1;
      if (!ingress_rst_n && in_frame)
        abandoned <= 1'b1;
      if (request_clear) begin
        if (ctl_arg[0])
          disc_flag <= 1'b0;
        if (ctl_arg[1])
          block_flag <= 1'b0;
        if (ctl_arg[2])
          pass_flag <= 1'b0;
        if (ctl_arg[3])
          final_flag <= 1'b0;
        abandoned <= 1'b0;
        collision <= 1'b0;
        overrun <= 1'b0;
      end
    end
  end

  assign ready_flags = {complete_flag, tap_flag, sts_peak_valid, final_flag, pass_flag, block_flag, disc_flag};
  assign status_word = {disc_sequence, 4'd0, sts_underrun, overrun, collision, abandoned};

endmodule
