// Tap counter and sample tagging at the FIFO output.
//
// Every sample on the early stream gets its tap t and the flags that the read-modify-write
// pipeline needs in the same cycle. The index compares for the start, slip and boundary are
// made one sample ahead and registered, so the tap is a plain select of registered candidates.
// Accumulation runs from the start sample until 8 symbols (acquisition) or the boundary (tracking).
module rbb_tap_counter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        early_valid,
  input  logic [31:0] early_index,

  input  logic        start_request,
  input  logic        start_track,
  input  logic [31:0] start_index,
  input  logic        slip_request,
  input  logic        slip_forward,
  input  logic [31:0] slip_index,
  input  logic        boundary_request,
  input  logic [31:0] boundary_index,
  input  logic        cancel,

  output logic [9:0]  sample_tap,
  output logic        sample_write,
  output logic        sample_set,
  output logic        sample_first,
  output logic        sample_repeat,
  output logic        sample_skip,
  output logic        sample_start,
  output logic        symbol_start,
  output logic        acquisition_done,
  output logic        boundary_passed
);

  localparam int unsigned TAPS = 1016;
  localparam int unsigned ACQUISITION_SAMPLES = 8 * TAPS;

  // Pending requests
  logic        start_armed;
  logic        start_mode;
  logic        slip_armed;
  logic        slip_ahead;
  logic        boundary_armed;
  logic [31:0] index_delayed;

  // Flags for the next sample
  logic        start_next;
  logic        slip_next;
  logic        boundary_next;

  // Tap candidates for the next sample
  logic        running;
  logic [9:0]  tap_same;
  logic [9:0]  tap_plus1;
  logic [9:0]  tap_plus2;

  // Accumulation
  logic        active;
  logic        active_set;
  logic [12:0] count;

  logic        is_start;
  logic        active_now;
  logic        set_now;
  logic [12:0] count_now;
  logic        squash;
  logic        track_context;
  logic        last_acquisition;
  logic [9:0]  tap_next1;
  logic [9:0]  tap_next2;
  logic        start_reached;
  logic        slip_reached;
  logic        boundary_reached;
  logic        skipped_zero;

  // Current sample
  // A forward slip that skips tap 0 starts the symbol on its tap 1 sample
  assign skipped_zero = !start_next && slip_next && slip_ahead && tap_plus1 == 10'd0;

  always_comb begin
    is_start = start_next;
    if (is_start)
      sample_tap = 10'd0;
    else if (slip_next && slip_ahead)
      sample_tap = tap_plus2;
    else if (slip_next)
      sample_tap = tap_same;
    else
      sample_tap = tap_plus1;

    active_now = is_start || active;
    set_now = is_start ? start_mode : active_set;
    count_now = is_start ? 13'd0 : count;
    track_context = (active_now && set_now) || (start_armed && start_mode && !is_start);
    squash = boundary_next && track_context;
    last_acquisition = active_now && !set_now && (count_now == 13'(ACQUISITION_SAMPLES - 1));

    sample_write = active_now && !squash;
    sample_set = set_now;
    sample_first = count_now < 13'(TAPS);
    sample_repeat = !is_start && slip_next && !slip_ahead;
    sample_skip = !is_start && slip_next && slip_ahead;
    sample_start = is_start;
    symbol_start = early_valid && (running || is_start) && (sample_tap == 10'd0 || skipped_zero);
  end

  // Tap arithmetic modulo 1016
  always_comb begin
    tap_next1 = (sample_tap == 10'(TAPS - 1)) ? 10'd0 : sample_tap + 10'd1;
    if (sample_tap == 10'(TAPS - 2))
      tap_next2 = 10'd0;
    else if (sample_tap == 10'(TAPS - 1))
      tap_next2 = 10'd1;
    else
      tap_next2 = sample_tap + 10'd2;
  end

  // One-ahead index compares
  always_ff @(posedge clk) begin
    if (early_valid)
      index_delayed <= early_index;
  end

  rbb_index_match u_start_match (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (start_request),
    .target        (start_index),
    .early_valid   (early_valid),
    .early_index   (early_index),
    .index_delayed (index_delayed),
    .reached       (start_reached)
  );

  rbb_index_match u_slip_match (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (slip_request),
    .target        (slip_index),
    .early_valid   (early_valid),
    .early_index   (early_index),
    .index_delayed (index_delayed),
    .reached       (slip_reached)
  );

  rbb_index_match u_boundary_match (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (boundary_request),
    .target        (boundary_index),
    .early_valid   (early_valid),
    .early_index   (early_index),
    .index_delayed (index_delayed),
    .reached       (boundary_reached)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      start_armed <= 1'b0;
      start_mode <= 1'b0;
      slip_armed <= 1'b0;
      boundary_armed <= 1'b0;
      start_next <= 1'b0;
      slip_next <= 1'b0;
      boundary_next <= 1'b0;
      active <= 1'b0;
      active_set <= 1'b0;
      count <= 13'd0;
      acquisition_done <= 1'b0;
      boundary_passed <= 1'b0;
    end else begin
      acquisition_done <= 1'b0;
      boundary_passed <= 1'b0;

      if (early_valid) begin
        start_next <= start_armed && !is_start && start_reached;
        slip_next <= slip_armed && !slip_next && slip_reached;
        boundary_next <= boundary_armed && !squash && boundary_reached;

        if (is_start)
          start_armed <= 1'b0;
        if (slip_next)
          slip_armed <= 1'b0;
        if (squash) begin
          boundary_armed <= 1'b0;
          start_armed <= 1'b0;
          boundary_passed <= 1'b1;
        end
        if (last_acquisition)
          acquisition_done <= 1'b1;

        active <= active_now && !squash && !last_acquisition;
        active_set <= set_now;
        if (count_now != 13'h1fff)
          count <= count_now + 13'd1;
        else
          count <= count_now;
      end

      // Requests replace a pending one of the same kind
      if (start_request) begin
        start_armed <= 1'b1;
        start_mode <= start_track;
        start_next <= 1'b0;
        active <= 1'b0;
        boundary_armed <= 1'b0;
        boundary_next <= 1'b0;
      end
      if (slip_request) begin
        slip_armed <= 1'b1;
        slip_next <= 1'b0;
      end
      if (boundary_request) begin
        boundary_armed <= 1'b1;
        boundary_next <= 1'b0;
      end
    end
  end

  // Request registers and tap candidates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      tap_same <= 10'd0;
      tap_plus1 <= 10'd0;
      tap_plus2 <= 10'd0;
    end else if (early_valid) begin
      running <= running || is_start;
      tap_same <= sample_tap;
      tap_plus1 <= tap_next1;
      tap_plus2 <= tap_next2;
    end
  end

  always_ff @(posedge clk) begin
    if (slip_request)
      slip_ahead <= slip_forward;
  end

endmodule
