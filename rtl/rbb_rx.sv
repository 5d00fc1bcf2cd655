// Receive partition of one antenna.
//
// Samples cross from the ADC clock in the ingress, are rotated, and are summed tap by tap into
// the acquisition or the preamble set. The lanes search a frozen set in passes or despread the
// accumulation stream while tracking, and the report node adds this antenna's terms to the
// chain. Every core-domain input is registered here before any logic.
module rbb_rx #(
  parameter int unsigned LANES = 24
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_ingress_rst_n,
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [23:0] adc_sample,

  input  logic        ctl_valid,
  input  logic [3:0]  ctl_op,
  input  logic [15:0] ctl_arg,
  input  logic [31:0] ctl_data,
  input  logic        bnd_valid,
  input  logic [31:0] bnd_index,
  input  logic        sts_valid,
  input  logic        sts_chip,

  input  logic        rpt_in_valid,
  input  logic [1:0]  rpt_in_kind,
  input  logic [11:0] rpt_in_tag,
  input  logic [35:0] rpt_in_data,
  output logic        rpt_out_valid,
  output logic [1:0]  rpt_out_kind,
  output logic [11:0] rpt_out_tag,
  output logic [35:0] rpt_out_data,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic [6:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [6:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 7'd0;

  // Port registers
  logic        core_reset_q;
  logic        ingress_reset_q;
  logic        ctl_valid_q;
  logic [3:0]  ctl_op_q;
  logic [15:0] ctl_arg_q;
  logic [31:0] ctl_data_q;
  logic        bnd_valid_q;
  logic [31:0] bnd_index_q;
  logic        sts_valid_q;
  logic        sts_chip_q;
  logic        rpt_valid_q;
  logic [1:0]  rpt_kind_q;
  logic [11:0] rpt_tag_q;
  logic [35:0] rpt_data_q;
  logic        stream_rst_n;

  always_ff @(posedge core_clk) begin
    core_reset_q <= core_rst_n;
    ingress_reset_q <= core_ingress_rst_n;
  end

  assign stream_rst_n = core_reset_q && ingress_reset_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_q) begin
      ctl_valid_q <= 1'b0;
      bnd_valid_q <= 1'b0;
      sts_valid_q <= 1'b0;
      rpt_valid_q <= 1'b0;
    end else begin
      ctl_valid_q <= ctl_valid;
      bnd_valid_q <= bnd_valid;
      sts_valid_q <= sts_valid;
      rpt_valid_q <= rpt_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ctl_op_q <= ctl_op;
    ctl_arg_q <= ctl_arg;
    ctl_data_q <= ctl_data;
    bnd_index_q <= bnd_index;
    sts_chip_q <= sts_chip;
    rpt_kind_q <= rpt_in_kind;
    rpt_tag_q <= rpt_in_tag;
    rpt_data_q <= rpt_in_data;
  end

  // Control
  logic         dc_enable;
  logic [3:0]   dc_shift;
  logic [255:0] code;
  logic         start_request;
  logic         start_track;
  logic [31:0]  start_index;
  logic         slip_request;
  logic         slip_forward;
  logic [31:0]  slip_index;
  logic         boundary_request;
  logic [31:0]  boundary_index;
  logic         cancel;
  logic         freq_valid;
  logic [15:0]  freq_word;
  logic [31:0]  freq_index;
  logic         phase_valid;
  logic [15:0]  phase_value;
  logic [31:0]  phase_index;
  logic [9:0]   prompt_lag;
  logic [9:0]   window_base;
  logic         preload;
  logic         stream_mode;
  logic         search_start;
  logic         search_final;
  logic         search_cancel;
  logic         sts_start;
  logic [31:0]  sts_base;
  logic [11:0]  sts_count;
  logic         tap_valid;
  logic         tap_set;
  logic [9:0]   tap_position;
  logic         tap_grant;
  logic         tap_reject;
  logic [31:0]  tap_holding;
  logic [6:0]   ready_flags;
  logic [15:0]  status_word;

  // Sample streams
  logic         early_valid;
  logic [31:0]  early_index;
  logic [16:0]  window_power;
  logic [16:0]  earlier_window_power;
  logic [5:0]   dc_i;
  logic [5:0]   dc_q;
  logic         dc_valid;
  logic [31:0]  dc_index;
  logic         late_valid;
  logic [31:0]  late_index;
  logic [5:0]   late_i;
  logic [5:0]   late_q;

  // Tap counter
  logic [9:0]   sample_tap;
  logic         sample_write;
  logic         sample_set;
  logic         sample_first;
  logic         sample_repeat;
  logic         sample_skip;
  logic         sample_start;
  logic         symbol_start;
  logic         acquisition_done;
  logic         boundary_passed;

  // Accumulator and sets
  logic         rmw_read_request;
  logic         rmw_read_set;
  logic [9:0]   rmw_read_tap;
  logic         rmw_write_pending;
  logic         rmw_write_set;
  logic [9:0]   rmw_write_tap;
  logic [31:0]  rmw_write_data;
  logic [31:0]  element_value;
  logic [11:0]  element_sample;
  logic         accumulator_busy;
  logic [127:0] acquisition_data;
  logic [127:0] preamble_data;

  // Search
  localparam int unsigned SELECT_WIDTH = $clog2(LANES / 4);

  logic         search_lock;
  logic         search_set;
  logic         search_read;
  logic [7:0]   search_address;
  logic         search_hold;
  logic         window_shift;
  logic [1:0]   window_offset;
  logic         lane_enable;
  logic         lane_start;
  logic         lane_negative;
  logic         lane_nonzero;
  logic         lane_capture;
  logic         drain_set;
  logic [3:0]   drain_valid;
  logic [31:0]  drain_address;
  logic [4*SELECT_WIDTH-1:0] drain_select;
  logic         pass_done;
  logic         search_done;
  logic [16*LANES-1:0] window_i;
  logic [16*LANES-1:0] window_q;

  // Tracking lanes
  logic [LANES-1:0] stream_enable;
  logic [LANES-1:0] stream_start;
  logic [LANES-1:0] stream_negative;
  logic [LANES-1:0] stream_nonzero;
  logic         window_result_valid;
  logic [6:0]   window_result_position;
  logic [$clog2(LANES)-1:0] window_result_lane;
  logic         window_result_grant;
  logic         window_result_force;
  logic         result_force;
  logic         block_ready;
  logic         result_lost;
  logic         disc_capture;
  logic         late_last;
  logic         late_following;
  logic         stream_busy;
  logic [15:0]  first_value;
  logic [5:0]   first_sample;
  logic [15:0]  second_value;
  logic [5:0]   second_sample;

  // Result writes
  logic [3:0]   result_valid;
  logic         result_set;
  logic [31:0]  result_address;
  logic [127:0] result_data;
  logic [3:0]   result_grant;

  // Lanes' outputs
  logic [12:0]  early_i;
  logic [12:0]  early_q;
  logic [12:0]  prompt_i;
  logic [12:0]  prompt_q;
  logic [12:0]  late_sum_i;
  logic [12:0]  late_sum_q;

  // Report node and discriminator
  logic         pull_valid;
  logic         pull_set;
  logic [9:0]   pull_tap;
  logic         pull_grant;
  logic         pull_collision;
  logic         disc_valid;
  logic [2:0]   disc_item;
  logic [15:0]  disc_a;
  logic [15:0]  disc_b;
  logic         disc_accept;
  logic         disc_result_valid;
  logic [2:0]   disc_result_item;
  logic [27:0]  disc_result;
  logic [3:0]   disc_select;
  logic [35:0]  disc_value;
  logic         disc_ready;
  logic [7:0]   disc_sequence;

  // STS
  // verilator lint_off UNUSEDSIGNAL
  logic         sts_busy;
  // verilator lint_on UNUSEDSIGNAL
  logic         sts_peak_valid;
  logic [4:0]   sts_peak_lag;
  logic [30:0]  sts_peak_power;
  logic         sts_underrun;

  rbb_rx_control u_control (
    .clk              (core_clk),
    .rst_n            (core_reset_q),
    .ingress_rst_n    (ingress_reset_q),
    .ctl_valid        (ctl_valid_q),
    .ctl_op           (ctl_op_q),
    .ctl_arg          (ctl_arg_q),
    .ctl_data         (ctl_data_q),
    .bnd_valid        (bnd_valid_q),
    .bnd_index        (bnd_index_q),
    .dc_enable        (dc_enable),
    .dc_shift         (dc_shift),
    .code             (code),
    .start_request    (start_request),
    .start_track      (start_track),
    .start_index      (start_index),
    .slip_request     (slip_request),
    .slip_forward     (slip_forward),
    .slip_index       (slip_index),
    .boundary_request (boundary_request),
    .boundary_index   (boundary_index),
    .cancel           (cancel),
    .track_started    (early_valid && sample_start && sample_set),
    .acquisition_done (acquisition_done),
    .boundary_passed  (boundary_passed),
    .accumulator_busy (accumulator_busy),
    .freq_valid       (freq_valid),
    .freq_word        (freq_word),
    .freq_index       (freq_index),
    .phase_valid      (phase_valid),
    .phase_value      (phase_value),
    .phase_index      (phase_index),
    .prompt_lag       (prompt_lag),
    .window_base      (window_base),
    .preload          (preload),
    .stream_mode      (stream_mode),
    .search_start     (search_start),
    .search_final     (search_final),
    .search_cancel    (search_cancel),
    .stream_busy      (stream_busy),
    .pass_done        (pass_done),
    .search_done      (search_done),
    .block_ready      (block_ready),
    .disc_ready       (disc_ready),
    .disc_sequence    (disc_sequence),
    .sts_start        (sts_start),
    .sts_base         (sts_base),
    .sts_count        (sts_count),
    .sts_peak_valid   (sts_peak_valid),
    .sts_underrun     (sts_underrun),
    .tap_valid        (tap_valid),
    .tap_set          (tap_set),
    .tap_position     (tap_position),
    .tap_grant        (tap_grant),
    .tap_reject       (tap_reject),
    .acquisition_data (acquisition_data),
    .preamble_data    (preamble_data),
    .tap_holding      (tap_holding),
    .pull_collision   (pull_collision),
    .result_lost      (result_lost),
    .ready_flags      (ready_flags),
    .status_word      (status_word)
  );

  rbb_rx_ingress u_ingress (
    .adc_clk            (adc_clk),
    .adc_rst_n          (adc_rst_n),
    .adc_sample         (adc_sample),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_q),
    .core_ingress_rst_n (ingress_reset_q),
    .dc_enable          (dc_enable),
    .dc_shift           (dc_shift),
    .symbol_start       (symbol_start),
    .window_last        (late_last),
    .early_valid        (early_valid),
    .early_index        (early_index),
    .window_power       (window_power),
    .earlier_window_power (earlier_window_power),
    .dc_i               (dc_i),
    .dc_q               (dc_q),
    .dc_valid           (dc_valid),
    .dc_index           (dc_index)
  );

  rbb_rotator u_rotator (
    .clk         (core_clk),
    .rst_n       (stream_rst_n),
    .dc_valid    (dc_valid),
    .dc_index    (dc_index),
    .dc_i        (dc_i),
    .dc_q        (dc_q),
    .freq_valid  (freq_valid),
    .freq_word   (freq_word),
    .freq_index  (freq_index),
    .phase_valid (phase_valid),
    .phase_value (phase_value),
    .phase_index (phase_index),
    .late_valid  (late_valid),
    .late_index  (late_index),
    .late_i      (late_i),
    .late_q      (late_q)
  );

  rbb_sts_correlator u_sts (
    .clk           (core_clk),
    .rst_n         (stream_rst_n),
    .scan_en       (scan_en),
    .late_valid    (late_valid),
    .late_index    (late_index),
    .late_i        (late_i),
    .late_q        (late_q),
    .start         (sts_start),
    .base_index    (sts_base),
    .chip_count    (sts_count),
    .chip_valid    (sts_valid_q),
    .chip          (sts_chip_q),
    .busy          (sts_busy),
    .peak_valid    (sts_peak_valid),
    .peak_lag      (sts_peak_lag),
    .peak_power    (sts_peak_power),
    .chip_underrun (sts_underrun)
  );

  rbb_tap_counter u_tap_counter (
    .clk              (core_clk),
    .rst_n            (stream_rst_n),
    .early_valid      (early_valid),
    .early_index      (early_index),
    .start_request    (start_request),
    .start_track      (start_track),
    .start_index      (start_index),
    .slip_request     (slip_request),
    .slip_forward     (slip_forward),
    .slip_index       (slip_index),
    .boundary_request (boundary_request),
    .boundary_index   (boundary_index),
    .cancel           (cancel),
    .sample_tap       (sample_tap),
    .sample_write     (sample_write),
    .sample_set       (sample_set),
    .sample_first     (sample_first),
    .sample_repeat    (sample_repeat),
    .sample_skip      (sample_skip),
    .sample_start     (sample_start),
    .symbol_start     (symbol_start),
    .acquisition_done (acquisition_done),
    .boundary_passed  (boundary_passed)
  );

  rbb_accumulator u_accumulator (
    .clk              (core_clk),
    .rst_n            (stream_rst_n),
    .early_valid      (early_valid),
    .sample_tap       (sample_tap),
    .sample_write     (sample_write),
    .sample_set       (sample_set),
    .sample_first     (sample_first),
    .sample_repeat    (sample_repeat),
    .late_valid       (late_valid),
    .late_i           (late_i),
    .late_q           (late_q),
    .acquisition_data (acquisition_data),
    .preamble_data    (preamble_data),
    .read_request     (rmw_read_request),
    .read_set         (rmw_read_set),
    .read_tap         (rmw_read_tap),
    .write_pending    (rmw_write_pending),
    .write_set        (rmw_write_set),
    .write_tap        (rmw_write_tap),
    .write_data       (rmw_write_data),
    .element_value    (element_value),
    .element_sample   (element_sample),
    .busy             (accumulator_busy)
  );

  // Result writes: search drain or one tracking window result. The select takes the mode a
  // cycle late, like the lanes' result select, to keep the mode's fan-out off the bank inputs.
  logic result_stream;

  always_ff @(posedge core_clk) begin
    result_stream <= stream_mode;
  end

  assign result_set = result_stream ? 1'b0 : drain_set;

  for (genvar bank = 0; bank < 4; bank++) begin : g_result
    assign result_valid[bank] = result_stream ? (window_result_valid && window_result_position[1:0] == 2'(bank))
                                              : drain_valid[bank];
    assign result_address[8*bank +: 8] = result_stream ? {3'd0, window_result_position[6:2]} : drain_address[8*bank +: 8];
  end

  assign window_result_grant = result_stream && (|result_grant);
  assign result_force = result_stream && window_result_force;

  rbb_accumulator_sets u_sets (
    .clk              (core_clk),
    .rst_n            (core_reset_q),
    .scan_en          (scan_en),
    .early_valid      (early_valid),
    .read_request     (rmw_read_request),
    .read_set         (rmw_read_set),
    .read_tap         (rmw_read_tap),
    .write_pending    (rmw_write_pending),
    .write_set        (rmw_write_set),
    .write_tap        (rmw_write_tap),
    .write_data       (rmw_write_data),
    .search_lock      (search_lock),
    .search_set       (search_set),
    .search_read      (search_read),
    .search_address   (search_address),
    .search_hold      (search_hold),
    .pull_valid       (pull_valid),
    .pull_set         (pull_set),
    .pull_tap         (pull_tap),
    .pull_grant       (pull_grant),
    .tap_valid        (tap_valid),
    .tap_set          (tap_set),
    .tap_position     (tap_position),
    .tap_grant        (tap_grant),
    .tap_reject       (tap_reject),
    .result_valid     (result_valid),
    .result_set       (result_set),
    .result_address   (result_address),
    .result_data      (result_data),
    .result_force     (result_force),
    .result_grant     (result_grant),
    .acquisition_data (acquisition_data),
    .preamble_data    (preamble_data)
  );

  rbb_search #(
    .LANES (LANES)
  ) u_search (
    .clk            (core_clk),
    .rst_n          (core_reset_q),
    .start          (search_start),
    .final_mode     (search_final),
    .window_base    (window_base),
    .cancel         (search_cancel),
    .code           (code),
    .locked         (search_lock),
    .search_set     (search_set),
    .read           (search_read),
    .read_address   (search_address),
    .hold           (search_hold),
    .window_shift   (window_shift),
    .window_offset  (window_offset),
    .lane_enable    (lane_enable),
    .lane_start     (lane_start),
    .lane_negative  (lane_negative),
    .lane_nonzero   (lane_nonzero),
    .lane_capture   (lane_capture),
    .result_set     (drain_set),
    .result_valid   (drain_valid),
    .result_address (drain_address),
    .drain_select   (drain_select),
    .result_grant   (result_grant),
    .pass_done      (pass_done),
    .search_done    (search_done)
  );

  rbb_window_register #(
    .LANES (LANES)
  ) u_window (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .shift            (window_shift),
    .offset           (window_offset),
    .set              (search_set),
    .acquisition_data (acquisition_data),
    .preamble_data    (preamble_data),
    .taps_i           (window_i),
    .taps_q           (window_q)
  );

  rbb_stream_control #(
    .LANES (LANES)
  ) u_stream (
    .clk                   (core_clk),
    .rst_n                 (stream_rst_n),
    .code                  (code),
    .early_valid           (early_valid),
    .sample_tap            (sample_tap),
    .sample_write          (sample_write),
    .sample_set            (sample_set),
    .sample_start          (sample_start),
    .sample_repeat         (sample_repeat),
    .sample_skip           (sample_skip),
    .element_value         (element_value),
    .element_sample        (element_sample),
    .prompt_lag            (prompt_lag),
    .window_base           (window_base),
    .preload               (preload),
    .stream_enable         (stream_enable),
    .stream_start          (stream_start),
    .stream_negative       (stream_negative),
    .stream_nonzero        (stream_nonzero),
    .first_value           (first_value),
    .first_sample          (first_sample),
    .second_value          (second_value),
    .second_sample         (second_sample),
    .result_valid          (window_result_valid),
    .result_position       (window_result_position),
    .result_lane           (window_result_lane),
    .result_force          (window_result_force),
    .result_grant          (window_result_grant),
    .block_ready           (block_ready),
    .result_lost           (result_lost),
    .late_last             (late_last),
    .late_following        (late_following),
    .discriminator_capture (disc_capture),
    .busy                  (stream_busy)
  );

  rbb_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .stream_mode     (stream_mode),
    .search_enable   (lane_enable),
    .search_start    (lane_start),
    .search_negative (lane_negative),
    .search_nonzero  (lane_nonzero),
    .hold            (search_hold),
    .search_capture  (lane_capture),
    .window_i        (window_i),
    .window_q        (window_q),
    .stream_enable   (stream_enable),
    .stream_start    (stream_start),
    .stream_negative (stream_negative),
    .stream_nonzero  (stream_nonzero),
    .first_value     (first_value),
    .first_sample    (first_sample),
    .second_value    (second_value),
    .second_sample   (second_sample),
    .drain_select    (drain_select),
    .stream_select   (window_result_lane),
    .result_data     (result_data),
    .early_i         (early_i),
    .early_q         (early_q),
    .prompt_i        (prompt_i),
    .prompt_q        (prompt_q),
    .late_i          (late_sum_i),
    .late_q          (late_sum_q)
  );

  rbb_discriminator u_discriminator (
    .clk               (core_clk),
    .rst_n             (core_reset_q),
    .track_start       (early_valid && sample_start && sample_set),
    .capture           (disc_capture),
    .early_i           (early_i),
    .early_q           (early_q),
    .prompt_i          (prompt_i),
    .prompt_q          (prompt_q),
    .late_i            (late_sum_i),
    .late_q            (late_sum_q),
    .late_following    (late_following),
    .window_power      (window_power),
    .earlier_window_power (earlier_window_power),
    .request_valid     (disc_valid),
    .request_item      (disc_item),
    .request_a         (disc_a),
    .request_b         (disc_b),
    .request_accept    (disc_accept),
    .result_valid      (disc_result_valid),
    .result_item       (disc_result_item),
    .result            (disc_result),
    .item_select       (disc_select),
    .item_value        (disc_value),
    .ready             (disc_ready),
    .sequence_number   (disc_sequence)
  );

  rbb_report_node u_report (
    .clk               (core_clk),
    .rst_n             (core_reset_q),
    .in_valid          (rpt_valid_q),
    .in_kind           (rpt_kind_q),
    .in_tag            (rpt_tag_q),
    .in_data           (rpt_data_q),
    .pull_valid        (pull_valid),
    .pull_set          (pull_set),
    .pull_tap          (pull_tap),
    .pull_grant        (pull_grant),
    .acquisition_data  (acquisition_data),
    .preamble_data     (preamble_data),
    .disc_valid        (disc_valid),
    .disc_item         (disc_item),
    .disc_a            (disc_a),
    .disc_b            (disc_b),
    .disc_accept       (disc_accept),
    .disc_result_valid (disc_result_valid),
    .disc_result_item  (disc_result_item),
    .disc_result       (disc_result),
    .disc_select       (disc_select),
    .disc_value        (disc_value),
    .tap_holding       (tap_holding),
    .sts_lag           (sts_peak_lag),
    .sts_power         (sts_peak_power),
    .status_word       (status_word),
    .ready_flags       (ready_flags),
    .collision         (pull_collision),
    .out_valid         (rpt_out_valid),
    .out_kind          (rpt_out_kind),
    .out_tag           (rpt_out_tag),
    .out_data          (rpt_out_data)
  );

endmodule
