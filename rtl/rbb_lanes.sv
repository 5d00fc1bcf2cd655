// Correlator lanes with their control registers and the result select.
//
// In a search pass every lane takes its tap from the window register and all share one chip.
// While the preamble set accumulates, lanes 0..2 despread the rotated samples (early, prompt,
// late) and the others the written taps, each under its own control. A lane adds I in its first
// step and Q in the next cycle. Results leave the lanes' result registers through one select per
// bank, which also serves the single window result of the tracking lanes. Each group of four
// lanes has one clock gate, open from a member's step until its upper part has landed.
module rbb_lanes #(
  parameter int unsigned LANES = 24
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  stream_mode,

  // Search control, shared by all lanes
  input  logic                  search_enable,
  input  logic                  search_start,
  input  logic                  search_negative,
  input  logic                  search_nonzero,
  input  logic                  hold,
  input  logic                  search_capture,
  input  logic [16*LANES-1:0]   window_i,
  input  logic [16*LANES-1:0]   window_q,

  // Tracking control, one per lane
  input  logic [LANES-1:0]      stream_enable,
  input  logic [LANES-1:0]      stream_start,
  input  logic [LANES-1:0]      stream_negative,
  input  logic [LANES-1:0]      stream_nonzero,
  input  logic [15:0]           first_value,
  input  logic [5:0]            first_sample,
  input  logic [15:0]           second_value,
  input  logic [5:0]            second_sample,

  // Result select
  input  logic [4*$clog2(LANES/4)-1:0] drain_select,
  input  logic [$clog2(LANES)-1:0]     stream_select,
  output logic [127:0]          result_data,

  // Early, prompt and late sums
  output logic [12:0]           early_i,
  output logic [12:0]           early_q,
  output logic [12:0]           prompt_i,
  output logic [12:0]           prompt_q,
  output logic [12:0]           late_i,
  output logic [12:0]           late_q
);

  localparam int unsigned SELECT_WIDTH = $clog2(LANES / 4);
  localparam int unsigned GROUPS = LANES / 4;

  logic [LANES-1:0] control_enable;
  logic [LANES-1:0] control_second;
  logic [LANES-1:0] control_start;
  logic [LANES-1:0] control_negative;
  logic [LANES-1:0] control_nonzero;
  logic [LANES-1:0] control_stream;
  logic             result_stream;
  logic [15:0]      first_rail_sample;
  logic [15:0]      second_rail_sample;
  logic [12:0]      sum_i [LANES];
  logic [12:0]      sum_q [LANES];
  logic [31:0]      result [LANES];
  logic [31:0]      group_result [4];
  logic [31:0]      stream_result;
  logic [LANES-1:0] lane_enable;
  logic [GROUPS-1:0] group_step;
  logic [GROUPS-1:0] group_low;
  logic [GROUPS-1:0] group_high;
  logic [GROUPS-1:0] group_clk;

  // Rotated sample rails, I for the first step and Q for the second
  assign first_rail_sample = {{10{first_sample[5]}}, first_sample};
  assign second_rail_sample = {{10{second_sample[5]}}, second_sample};

  // Lane control registers hold while the search stalls; the chip stays for the Q step
  always_ff @(posedge clk) begin
    if (stream_mode) begin
      control_enable <= stream_enable;
      control_second <= control_enable;
      for (int lane = 0; lane < LANES; lane++) begin
        if (stream_enable[lane]) begin
          control_start[lane] <= stream_start[lane];
          control_negative[lane] <= stream_negative[lane];
          control_nonzero[lane] <= stream_nonzero[lane];
          control_stream[lane] <= 1'b1;
        end
      end
    end else if (!hold) begin
      control_enable <= {LANES{search_enable}};
      control_second <= control_enable;
      if (search_enable) begin
        control_start <= {LANES{search_start}};
        control_negative <= {LANES{search_negative}};
        control_nonzero <= {LANES{search_nonzero}};
        control_stream <= '0;
      end
    end
  end

  // Each lane keeps the mode of its last step, so that the value selects do not hang on one
  // mode net of over a thousand loads. The result select takes the mode a cycle late, which is
  // safe because tracking ends only with its result queue empty.
  always_ff @(posedge clk) begin
    result_stream <= stream_mode;
  end

  // Lane clock groups
  for (genvar lane = 0; lane < LANES; lane++) begin : g_enable
    assign lane_enable[lane] = (control_enable[lane] && !hold) || control_second[lane];
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_step[group] = |lane_enable[4*group +: 4];

    rbb_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (group_step[group] || group_low[group] || group_high[group] || search_capture),
      .scan_en   (scan_en),
      .gated_clk (group_clk[group])
    );
  end

  always_ff @(posedge clk) begin
    group_low <= group_step;
    group_high <= group_low;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] value;
    logic [15:0] stream_first;
    logic [15:0] stream_second;

    if (lane < 3) begin : g_tracking
      assign stream_first = first_rail_sample;
      assign stream_second = second_rail_sample;
    end else begin : g_window
      assign stream_first = first_value;
      assign stream_second = second_value;
    end

    always_comb begin
      if (control_second[lane])
        value = control_stream[lane] ? stream_second : window_q[16*lane +: 16];
      else
        value = control_stream[lane] ? stream_first : window_i[16*lane +: 16];
    end

    rbb_lane u_lane (
      .clk      (group_clk[lane / 4]),
      .enable   (lane_enable[lane]),
      .start    (control_start[lane]),
      .negative (control_negative[lane]),
      .nonzero  (control_nonzero[lane]),
      .value    (value),
      .stream   (control_stream[lane]),
      .capture  (search_capture),
      .low_sum_i (sum_i[lane]),
      .low_sum_q (sum_q[lane]),
      .result   (result[lane])
    );
  end

  // Result select: lane 4*select+bank per bank, or one tracking lane for all
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [SELECT_WIDTH-1:0] select;
    logic [$clog2(LANES)-1:0] lane;

    assign select = result_stream ? stream_select[$clog2(LANES)-1:2] : drain_select[SELECT_WIDTH*bank +: SELECT_WIDTH];
    assign lane = {select, 2'(bank)};
    assign group_result[bank] = result[lane];
    assign result_data[32*bank +: 32] = result_stream ? stream_result : group_result[bank];
  end

  assign stream_result = group_result[stream_select[1:0]];

  assign early_i = sum_i[0];
  assign early_q = sum_q[0];
  assign prompt_i = sum_i[1];
  assign prompt_q = sum_q[1];
  assign late_i = sum_i[2];
  assign late_q = sum_q[2];

endmodule
