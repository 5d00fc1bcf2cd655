// Top of the eight-antenna receive baseband. Eight rbb_rx partitions stand in
// two report chains (antennas 0 to 4 and 7 to 5). The top synchronizes and
// distributes the resets, repeats the ADC buses, keeps the sample time, and
// runs configuration, the frame engine with its first-path search and CORDIC,
// the STS chip feed and the result port.
module rbb_top (
  input  logic         core_clk,
  input  logic         adc_clk,
  input  logic         core_rst_n,
  input  logic         adc_rst_n,
  input  logic [191:0] adc_sample,
  input  logic         sof_strobe,
  input  logic [31:0]  sts_chips,
  input  logic         sts_valid,
  output logic         sts_ready,
  input  logic [31:0]  cfg_tdata,
  input  logic         cfg_tvalid,
  input  logic         cfg_tlast,
  output logic         cfg_tready,
  output logic [31:0]  res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  input  logic         res_tready,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [59:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [59:0]  scan_out
);

  // Reset synchronizers, each pin into both domains
  logic core_pin_in_core;
  logic adc_pin_in_core;
  logic core_pin_in_adc;
  logic adc_pin_in_adc;

  rbb_sync_2ff u_sync_core_rst_core (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_pin_in_core)
  );

  rbb_sync_2ff u_sync_adc_rst_core (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (adc_rst_n),
    .data_out (adc_pin_in_core)
  );

  rbb_sync_2ff u_sync_core_rst_adc (
    .clk      (adc_clk),
    .rst_n    (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_pin_in_adc)
  );

  rbb_sync_2ff u_sync_adc_rst_adc (
    .clk      (adc_clk),
    .rst_n    (1'b1),
    .data_in  (adc_rst_n),
    .data_out (adc_pin_in_adc)
  );

  // Registered reset distribution, one stage to every partition and to the top
  logic part_core_rst_n;
  logic part_ingress_rst_n;
  logic part_adc_rst_n;

  always_ff @(posedge core_clk) begin
    part_core_rst_n    <= core_pin_in_core;
    part_ingress_rst_n <= core_pin_in_core && adc_pin_in_core;
  end

  always_ff @(posedge adc_clk) begin
    part_adc_rst_n <= adc_pin_in_adc && core_pin_in_adc;
  end

  // The partitions take the core resets one stage later, from registers that
  // drive nothing else, so the placer puts them between the bands rather than
  // in the top region. A release still reaches all eight on the same edge.
  logic rx_core_rst_n;
  logic rx_ingress_rst_n;

  always_ff @(posedge core_clk) begin
    rx_core_rst_n    <= part_core_rst_n;
    rx_ingress_rst_n <= part_ingress_rst_n;
  end

  // Ports open 16 cycles after both resets are released
  logic       resets_released;
  logic [4:0] open_count;
  logic       ports_open;

  assign resets_released = core_pin_in_core && adc_pin_in_core;

  always_ff @(posedge core_clk) begin
    if (!resets_released)
      open_count <= '0;
    else if (open_count != 5'd16)
      open_count <= open_count + 5'd1;
  end

  assign ports_open = resets_released && open_count == 5'd16;

  // ADC pin registers and one repeater per antenna bus
  logic [23:0] adc_pin [0:7];
  logic [23:0] adc_repeat [0:7];

  always_ff @(posedge adc_clk) begin
    for (int antenna = 0; antenna < 8; antenna++) begin
      adc_pin[antenna]    <= adc_sample[24*antenna +: 24];
      adc_repeat[antenna] <= adc_pin[antenna];
    end
  end

  // Top sample time
  logic [31:0] sample_time;

  rbb_top_timebase u_timebase (
    .adc_clk     (adc_clk),
    .adc_rst_n   (part_adc_rst_n),
    .core_clk    (core_clk),
    .core_rst_n  (part_core_rst_n),
    .sample_time (sample_time)
  );

  // Strobe port register
  logic sof;

  always_ff @(posedge core_clk) begin
    if (!part_core_rst_n)
      sof <= 1'b0;
    else
      sof <= sof_strobe;
  end

  // Configuration
  logic        ctrl_enable;
  logic        ctrl_acq_report;
  logic        ctrl_carrier;
  logic        ctrl_timing;
  logic [31:0] acq_thresh;
  logic [31:0] fp_thresh;
  logic [3:0]  fp_iter;
  logic [9:0]  sof_lead;
  logic [15:0] sts_offset;
  logic [11:0] sts_len;
  logic [3:0]  loop_kf;
  logic [3:0]  loop_cf;
  logic [31:0] timing_thresh;
  logic [15:0] freq_init;
  logic [5:0]  status;
  logic [4:1]  status_set;
  logic        frame_sent;
  logic        part_write_valid;
  logic [7:0]  part_write_address;
  logic [31:0] part_write_data;
  logic        part_write_ready;
  logic        command_valid;
  logic [1:0]  command_code;
  logic [2:0]  command_antenna;
  logic        command_set;
  logic [8:0]  command_count;
  logic [9:0]  command_tap;
  logic        command_done;
  logic        command_refused;
  logic        read_valid;
  logic [15:0] read_address;
  logic [7:0]  read_count;
  logic        read_done;
  logic [15:0] register_address;
  logic [31:0] register_data;

  rbb_top_config u_config (
    .clk                (core_clk),
    .rst_n              (part_core_rst_n),
    .ports_open         (ports_open),
    .cfg_tdata          (cfg_tdata),
    .cfg_tvalid         (cfg_tvalid),
    .cfg_tlast          (cfg_tlast),
    .cfg_tready         (cfg_tready),
    .ctrl_enable        (ctrl_enable),
    .ctrl_acq_report    (ctrl_acq_report),
    .ctrl_carrier       (ctrl_carrier),
    .ctrl_timing        (ctrl_timing),
    .acq_thresh         (acq_thresh),
    .fp_thresh          (fp_thresh),
    .fp_iter            (fp_iter),
    .sof_lead           (sof_lead),
    .sts_offset         (sts_offset),
    .sts_len            (sts_len),
    .loop_kf            (loop_kf),
    .loop_cf            (loop_cf),
    .timing_thresh      (timing_thresh),
    .freq_init          (freq_init),
    .status             (status),
    .status_set         (status_set),
    .frame_sent         (frame_sent),
    .part_write_valid   (part_write_valid),
    .part_write_address (part_write_address),
    .part_write_data    (part_write_data),
    .part_write_ready   (part_write_ready),
    .command_valid      (command_valid),
    .command_code       (command_code),
    .command_antenna    (command_antenna),
    .command_set        (command_set),
    .command_count      (command_count),
    .command_tap        (command_tap),
    .command_done       (command_done),
    .command_refused    (command_refused),
    .read_valid         (read_valid),
    .read_address       (read_address),
    .read_count         (read_count),
    .read_done          (read_done),
    .register_address   (register_address),
    .register_data      (register_data)
  );

  // Frame engine
  logic        engine_ctl_request;
  logic [3:0]  engine_ctl_op;
  logic [15:0] engine_ctl_arg;
  logic [31:0] engine_ctl_data;
  logic        bnd_valid;
  logic [31:0] bnd_index;
  logic        burst_start;
  logic [1:0]  burst_kind;
  logic [11:0] burst_tag;
  logic [7:0]  burst_count;
  logic        burst_guard;
  logic        burst_stop;
  logic        burst_idle;
  logic        return_valid;
  logic [6:0]  return_index;
  logic [1:0]  return_kind;
  logic [9:0]  return_lag;
  logic [35:0] return_upper;
  logic [35:0] return_lower;
  logic        fp_write_valid;
  logic [6:0]  fp_write_position;
  logic [31:0] fp_write_power;
  logic        fp_start;
  logic [31:0] fp_threshold;
  logic [3:0]  fp_iterations;
  logic        fp_busy;
  logic        fp_done;
  logic [6:0]  fp_first_position;
  logic [6:0]  fp_peak_position;
  logic        fp_no_path;
  logic        cordic_start;
  logic [21:0] cordic_x;
  logic [21:0] cordic_y;
  logic        cordic_done;
  logic [15:0] cordic_angle;
  logic        feed_start;
  logic [31:0] feed_first_due;
  logic [11:0] feed_count;
  logic        feed_stop;
  logic        feed_underrun;
  logic        frame_request;
  logic        frame_pending;
  logic [4:0]  frame_word_index;
  logic [31:0] frame_word;
  logic        acq_request;
  logic        acq_pending;
  logic [1:0]  acq_word_index;
  logic [31:0] acq_word;
  logic        status_request;
  logic        taps_request;
  logic [8:0]  taps_count;
  logic        taps_cancel;
  logic        taps_word_valid;
  logic [31:0] taps_word;
  logic        taps_word_ready;

  rbb_top_engine u_engine (
    .clk               (core_clk),
    .rst_n             (part_core_rst_n),
    .ingress_reset     (!part_ingress_rst_n),
    .ports_open        (ports_open),
    .sample_time       (sample_time),
    .sof               (sof),
    .ctrl_enable       (ctrl_enable),
    .ctrl_acq_report   (ctrl_acq_report),
    .ctrl_carrier      (ctrl_carrier),
    .ctrl_timing       (ctrl_timing),
    .acq_thresh        (acq_thresh),
    .fp_thresh         (fp_thresh),
    .fp_iter           (fp_iter),
    .sof_lead          (sof_lead),
    .sts_offset        (sts_offset),
    .sts_len           (sts_len),
    .loop_kf           (loop_kf),
    .loop_cf           (loop_cf),
    .timing_thresh     (timing_thresh),
    .freq_init         (freq_init),
    .status_set        (status_set),
    .command_valid     (command_valid),
    .command_code      (command_code),
    .command_antenna   (command_antenna),
    .command_set       (command_set),
    .command_count     (command_count),
    .command_tap       (command_tap),
    .command_done      (command_done),
    .command_refused   (command_refused),
    .ctl_request       (engine_ctl_request),
    .ctl_request_op    (engine_ctl_op),
    .ctl_request_arg   (engine_ctl_arg),
    .ctl_request_data  (engine_ctl_data),
    .bnd_valid         (bnd_valid),
    .bnd_index         (bnd_index),
    .burst_start       (burst_start),
    .burst_kind        (burst_kind),
    .burst_tag         (burst_tag),
    .burst_count       (burst_count),
    .burst_guard       (burst_guard),
    .burst_stop        (burst_stop),
    .burst_idle        (burst_idle),
    .return_valid      (return_valid),
    .return_index      (return_index),
    .return_kind       (return_kind),
    .return_lag        (return_lag),
    .return_upper      (return_upper),
    .return_lower      (return_lower),
    .fp_write_valid    (fp_write_valid),
    .fp_write_position (fp_write_position),
    .fp_write_power    (fp_write_power),
    .fp_start          (fp_start),
    .fp_threshold      (fp_threshold),
    .fp_iterations     (fp_iterations),
    .fp_busy           (fp_busy),
    .fp_done           (fp_done),
    .fp_first_position (fp_first_position),
    .fp_peak_position  (fp_peak_position),
    .fp_no_path        (fp_no_path),
    .cordic_start      (cordic_start),
    .cordic_x          (cordic_x),
    .cordic_y          (cordic_y),
    .cordic_done       (cordic_done),
    .cordic_angle      (cordic_angle),
    .feed_start        (feed_start),
    .feed_first_due    (feed_first_due),
    .feed_count        (feed_count),
    .feed_stop         (feed_stop),
    .feed_underrun     (feed_underrun),
    .frame_request     (frame_request),
    .frame_pending     (frame_pending),
    .frame_word_index  (frame_word_index),
    .frame_word        (frame_word),
    .acq_request       (acq_request),
    .acq_pending       (acq_pending),
    .acq_word_index    (acq_word_index),
    .acq_word          (acq_word),
    .status_request    (status_request),
    .taps_request      (taps_request),
    .taps_count        (taps_count),
    .taps_cancel       (taps_cancel),
    .taps_word_valid   (taps_word_valid),
    .taps_word         (taps_word),
    .taps_word_ready   (taps_word_ready)
  );

  rbb_first_path u_first_path (
    .clk            (core_clk),
    .rst_n          (part_core_rst_n),
    .write_valid    (fp_write_valid),
    .write_position (fp_write_position),
    .write_power    (fp_write_power),
    .start          (fp_start),
    .threshold      (fp_threshold),
    .iterations     (fp_iterations),
    .ratio          (2'b00),
    .busy           (fp_busy),
    .done           (fp_done),
    .first_position (fp_first_position),
    .peak_position  (fp_peak_position),
    .no_path        (fp_no_path)
  );

  rbb_cordic u_cordic (
    .clk   (core_clk),
    .rst_n (part_core_rst_n),
    .start (cordic_start),
    .x     (cordic_x),
    .y     (cordic_y),
    .done  (cordic_done),
    .angle (cordic_angle)
  );

  // Result port
  rbb_top_result u_result (
    .clk              (core_clk),
    .rst_n            (part_core_rst_n),
    .res_tdata        (res_tdata),
    .res_tvalid       (res_tvalid),
    .res_tlast        (res_tlast),
    .res_tready       (res_tready),
    .frame_request    (frame_request),
    .frame_pending    (frame_pending),
    .frame_sent       (frame_sent),
    .frame_word_index (frame_word_index),
    .frame_word       (frame_word),
    .acq_request      (acq_request),
    .acq_pending      (acq_pending),
    .acq_word_index   (acq_word_index),
    .acq_word         (acq_word),
    .status_request   (status_request),
    .status           (status),
    .read_valid       (read_valid),
    .read_address     (read_address),
    .read_count       (read_count),
    .read_done        (read_done),
    .register_address (register_address),
    .register_data    (register_data),
    .taps_request     (taps_request),
    .taps_count       (taps_count),
    .taps_cancel      (taps_cancel),
    .taps_word_valid  (taps_word_valid),
    .taps_word        (taps_word),
    .taps_word_ready  (taps_word_ready)
  );

  // STS chip feed
  logic chip_valid;
  logic chip_value;

  rbb_top_chip_feed u_chip_feed (
    .clk         (core_clk),
    .rst_n       (part_core_rst_n),
    .sample_time (sample_time),
    .ports_open  (ports_open),
    .start       (feed_start),
    .first_due   (feed_first_due),
    .chip_count  (feed_count),
    .stop        (feed_stop),
    .underrun    (feed_underrun),
    .sts_chips   (sts_chips),
    .sts_valid   (sts_valid),
    .sts_ready   (sts_ready),
    .chip_valid  (chip_valid),
    .chip_value  (chip_value)
  );

  // ctl_ output register, engine requests ahead of forwarded register writes
  logic        ctl_valid;
  logic [3:0]  ctl_op;
  logic [15:0] ctl_arg;
  logic [31:0] ctl_data;

  assign part_write_ready = !engine_ctl_request;

  always_ff @(posedge core_clk) begin
    if (!part_core_rst_n) begin
      ctl_valid <= 1'b0;
      ctl_op    <= '0;
      ctl_arg   <= '0;
      ctl_data  <= '0;
    end else if (engine_ctl_request) begin
      ctl_valid <= 1'b1;
      ctl_op    <= engine_ctl_op;
      ctl_arg   <= engine_ctl_arg;
      ctl_data  <= engine_ctl_data;
    end else begin
      ctl_valid <= part_write_valid;
      ctl_op    <= 4'd1;
      ctl_arg   <= {8'd0, part_write_address};
      ctl_data  <= part_write_data;
    end
  end

  // Band repeaters of ctl_, bnd_ and sts_, equal latency to every partition
  logic        upper_ctl_valid;
  logic [3:0]  upper_ctl_op;
  logic [15:0] upper_ctl_arg;
  logic [31:0] upper_ctl_data;
  logic        lower_ctl_valid;
  logic [3:0]  lower_ctl_op;
  logic [15:0] lower_ctl_arg;
  logic [31:0] lower_ctl_data;
  logic        upper_bnd_valid;
  logic [31:0] upper_bnd_index;
  logic        lower_bnd_valid;
  logic [31:0] lower_bnd_index;
  logic        upper_sts_valid;
  logic        upper_sts_chip;
  logic        lower_sts_valid;
  logic        lower_sts_chip;

  always_ff @(posedge core_clk) begin
    if (!part_core_rst_n) begin
      upper_ctl_valid <= 1'b0;
      lower_ctl_valid <= 1'b0;
      upper_bnd_valid <= 1'b0;
      lower_bnd_valid <= 1'b0;
      upper_sts_valid <= 1'b0;
      lower_sts_valid <= 1'b0;
    end else begin
      upper_ctl_valid <= ctl_valid;
      lower_ctl_valid <= ctl_valid;
      upper_bnd_valid <= bnd_valid;
      lower_bnd_valid <= bnd_valid;
      upper_sts_valid <= chip_valid;
      lower_sts_valid <= chip_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    upper_ctl_op    <= ctl_op;
    upper_ctl_arg   <= ctl_arg;
    upper_ctl_data  <= ctl_data;
    lower_ctl_op    <= ctl_op;
    lower_ctl_arg   <= ctl_arg;
    lower_ctl_data  <= ctl_data;
    upper_bnd_index <= bnd_index;
    lower_bnd_index <= bnd_index;
    upper_sts_chip  <= chip_value;
    lower_sts_chip  <= chip_value;
  end

  // Report chains
  logic        upper_head_valid;
  logic [1:0]  upper_head_kind;
  logic [11:0] upper_head_tag;
  logic [35:0] upper_head_data;
  logic        lower_head_valid;
  logic [1:0]  lower_head_kind;
  logic [11:0] lower_head_tag;
  logic [35:0] lower_head_data;
  logic        rpt_valid [0:7];
  logic [1:0]  rpt_kind [0:7];
  logic [11:0] rpt_tag [0:7];
  logic [35:0] rpt_data [0:7];

  rbb_top_chain u_chain (
    .clk              (core_clk),
    .rst_n            (part_core_rst_n),
    .burst_start      (burst_start),
    .burst_kind       (burst_kind),
    .burst_tag        (burst_tag),
    .burst_count      (burst_count),
    .burst_guard      (burst_guard),
    .burst_stop       (burst_stop),
    .burst_idle       (burst_idle),
    .upper_head_valid (upper_head_valid),
    .upper_head_kind  (upper_head_kind),
    .upper_head_tag   (upper_head_tag),
    .upper_head_data  (upper_head_data),
    .lower_head_valid (lower_head_valid),
    .lower_head_kind  (lower_head_kind),
    .lower_head_tag   (lower_head_tag),
    .lower_head_data  (lower_head_data),
    .upper_tail_valid (rpt_valid[4]),
    .upper_tail_kind  (rpt_kind[4]),
    .upper_tail_tag   (rpt_tag[4]),
    .upper_tail_data  (rpt_data[4]),
    .lower_tail_valid (rpt_valid[5]),
    .lower_tail_kind  (rpt_kind[5]),
    .lower_tail_tag   (rpt_tag[5]),
    .lower_tail_data  (rpt_data[5]),
    .return_valid     (return_valid),
    .return_index     (return_index),
    .return_kind      (return_kind),
    .return_lag       (return_lag),
    .return_upper     (return_upper),
    .return_lower     (return_lower)
  );

  // Upper chain head repeaters
  // The chain master sits in the top region at the east end of the lower band, so
  // its upper words cross the die to antenna 0. They pass two register stages on the
  // way, one halfway along the central channel and one at antenna 0, and the master
  // issues lower words two cycles later to keep the pairing.
  logic        upper_rpt_mid_valid;
  logic [1:0]  upper_rpt_mid_kind;
  logic [11:0] upper_rpt_mid_tag;
  logic [35:0] upper_rpt_mid_data;
  logic        upper_rpt_valid;
  logic [1:0]  upper_rpt_kind;
  logic [11:0] upper_rpt_tag;
  logic [35:0] upper_rpt_data;

  always_ff @(posedge core_clk) begin
    if (!part_core_rst_n)
      upper_rpt_mid_valid <= 1'b0;
    else
      upper_rpt_mid_valid <= upper_head_valid;
  end

  // The stage at antenna 0 clears from the halfway stage a cycle into reset, since a
  // reset net from the top region would not reach it within the cycle
  always_ff @(posedge core_clk) begin
    upper_rpt_valid <= upper_rpt_mid_valid;
  end

  always_ff @(posedge core_clk) begin
    upper_rpt_mid_kind <= upper_head_kind;
    upper_rpt_mid_tag  <= upper_head_tag;
    upper_rpt_mid_data <= upper_head_data;
    upper_rpt_kind     <= upper_rpt_mid_kind;
    upper_rpt_tag      <= upper_rpt_mid_tag;
    upper_rpt_data     <= upper_rpt_mid_data;
  end

  // Partitions, scan outputs are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] partition_scan_out [0:7];
  /* verilator lint_on UNUSEDSIGNAL */

  rbb_rx u_rx0 (
    .core_clk           (core_clk),
    .core_rst_n         (rx_core_rst_n),
    .core_ingress_rst_n (rx_ingress_rst_n),
    .adc_clk            (adc_clk),
    .adc_rst_n          (part_adc_rst_n),
    .adc_sample         (adc_repeat[0]),
    .ctl_valid          (upper_ctl_valid),
    .ctl_op             (upper_ctl_op),
    .ctl_arg            (upper_ctl_arg),
    .ctl_data           (upper_ctl_data),
    .bnd_valid          (upper_bnd_valid),
    .bnd_index          (upper_bnd_index),
    .sts_valid          (upper_sts_valid),
    .sts_chip           (upper_sts_chip),
    .rpt_in_valid       (upper_rpt_valid),
    .rpt_in_kind        (upper_rpt_kind),
    .rpt_in_tag         (upper_rpt_tag),
    .rpt_in_data        (upper_rpt_data),
    .rpt_out_valid      (rpt_valid[0]),
    .rpt_out_kind       (rpt_kind[0]),
    .rpt_out_tag        (rpt_tag[0]),
    .rpt_out_data       (rpt_data[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[6:0]),
    .scan_out           (partition_scan_out[0])
  );

  rbb_rx u_rx1 (
    .core_clk           (core_clk),
    .core_rst_n         (rx_core_rst_n),
    .core_ingress_rst_n (rx_ingress_rst_n),
    .adc_clk            (adc_clk),
    .adc_rst_n          (part_adc_rst_n),
    .adc_sample         (adc_repeat[1]),
    .ctl_valid          (upper_ctl_valid),
    .ctl_op             (upper_ctl_op),
    .ctl_arg            (upper_ctl_arg),
    .ctl_data           (upper_ctl_data),
    .bnd_valid          (upper_bnd_valid),
    .bnd_index          (upper_bnd_index),
    .sts_valid          (upper_sts_valid),
    .sts_chip           (upper_sts_chip),
    .rpt_in_valid       (rpt_valid[0]),
    .rpt_in_kind        (rpt_kind[0]),
    .rpt_in_tag         (rpt_tag[0]),
    .rpt_in_data        (rpt_data[0]),
    .rpt_out_valid      (rpt_valid[1]),
    .rpt_out_kind       (rpt_kind[1]),
    .rpt_out_tag        (rpt_tag[1]),
    .rpt_out_data       (rpt_data[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[13:7]),
    .scan_out           (partition_scan_out[1])
  );

  rbb_rx u_rx2 (
    .core_clk           (core_clk),
    .core_rst_n         (rx_core_rst_n),
    .core_ingress_rst_n (rx_ingress_rst_n),
    .adc_clk            (adc_clk),
    .adc_rst_n          (part_adc_rst_n),
    .adc_sample         (adc_repeat[2]),
    .ctl_valid          (upper_ctl_valid),
    .ctl_op             (upper_ctl_op),
    .ctl_arg            (upper_ctl_arg),
    .ctl_data           (upper_ctl_data),
    .bnd_valid          (upper_bnd_valid),
    .bnd_index          (upper_bnd_index),
    .sts_valid          (upper_sts_valid),
    .sts_chip           (upper_sts_chip),
    .rpt_in_valid       (rpt_valid[1]),
    .rpt_in_kind        (rpt_kind[1]),
    .rpt_in_tag         (rpt_tag[1]),
    .rpt_in_data        (rpt_data[1]),
    .rpt_out_valid      (rpt_valid[2]),
    .rpt_out_kind       (rpt_kind[2]),
    .rpt_out_tag        (rpt_tag[2]),
    .rpt_out_data       (rpt_data[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[20:14]),
    .scan_out           (partition_scan_out[2])
  );

  rbb_rx u_rx3 (
    .core_clk           (core_clk),
    .core_rst_n         (rx_core_rst_n),
    .core_ingress_rst_n (rx_ingress_rst_n),
    .adc_clk            (adc_clk),
    .adc_rst_n          (part_adc_rst_n),
    .adc_sample         (adc_repeat[3]),
    .ctl_valid          (upper_ctl_valid),
    .ctl_op             (upper_ctl_op),
    .ctl_arg            (upper_ctl_arg),
    .ctl_data           (upper_ctl_data),
    .bnd_valid          (upper_bnd_valid),
    .bnd_index          (upper_bnd_index),
    .sts_valid          (upper_sts_valid),
    .sts_chip           (upper_sts_chip),
    .rpt_in_valid       (rpt_valid[2]),
    .rpt_in_kind        (rpt_kind[2]),
    .rpt_in_tag         (rpt_tag[2]),
    .rpt_in_data        (rpt_data[2]),
    .rpt_out_valid      (rpt_valid[3]),
    .rpt_out_kind       (rpt_kind[3]),
    .rpt_out_tag        (rpt_tag[3]),
    .rpt_out_data       (rpt_data[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[27:21]),
    .scan_out           (partition_scan_out[3])
  );

  rbb_rx u_rx4 (
    .core_clk           (core_clk),
    .core_rst_n         (rx_core_rst_n),
    .core_ingress_rst_n (rx_ingress_rst_n),
    .adc_clk            (adc_clk),
    .adc_rst_n          (part_adc_rst_n),
    .adc_sample         (adc_repeat[4]),
    .ctl_valid          (upper_ctl_valid),
    .ctl_op             (upper_ctl_op),
    .ctl_arg            (upper_ctl_arg),
    .ctl_data           (upper_ctl_data),
    .bnd_valid          (upper_bnd_valid),
    .bnd_index          (upper_bnd_index),
    .sts_valid          (upper_sts_valid),
    .sts_chip           (upper_sts_chip),
    .rpt_in_valid       (rpt_valid[3]),
    .rpt_in_kind        (rpt_kind[3]),
    .rpt_in_tag         (rpt_tag[3]),
    .rpt_in_data        (rpt_data[3]),
    .rpt_out_valid      (rpt_valid[4]),
    .rpt_out_kind       (rpt_kind[4]),
    .rpt_out_tag        (rpt_tag[4]),
    .rpt_out_data       (rpt_data[4]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[34:28]),
    .scan_out           (partition_scan_out[4])
  );

  rbb_rx u_rx5 (
    .core_clk           (core_clk),
    .core_rst_n         (rx_core_rst_n),
    .core_ingress_rst_n (rx_ingress_rst_n),
    .adc_clk            (adc_clk),
    .adc_rst_n          (part_adc_rst_n),
    .adc_sample         (adc_repeat[5]),
    .ctl_valid          (lower_ctl_valid),
    .ctl_op             (lower_ctl_op),
    .ctl_arg            (lower_ctl_arg),
    .ctl_data           (lower_ctl_data),
    .bnd_valid          (lower_bnd_valid),
    .bnd_index          (lower_bnd_index),
    .sts_valid          (lower_sts_valid),
    .sts_chip           (lower_sts_chip),
    .rpt_in_valid       (rpt_valid[6]),
    .rpt_in_kind        (rpt_kind[6]),
    .rpt_in_tag         (rpt_tag[6]),
    .rpt_in_data        (rpt_data[6]),
    .rpt_out_valid      (rpt_valid[5]),
    .rpt_out_kind       (rpt_kind[5]),
    .rpt_out_tag        (rpt_tag[5]),
    .rpt_out_data       (rpt_data[5]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[41:35]),
    .scan_out           (partition_scan_out[5])
  );

  rbb_rx u_rx6 (
    .core_clk           (core_clk),
    .core_rst_n         (rx_core_rst_n),
    .core_ingress_rst_n (rx_ingress_rst_n),
    .adc_clk            (adc_clk),
    .adc_rst_n          (part_adc_rst_n),
    .adc_sample         (adc_repeat[6]),
    .ctl_valid          (lower_ctl_valid),
    .ctl_op             (lower_ctl_op),
    .ctl_arg            (lower_ctl_arg),
    .ctl_data           (lower_ctl_data),
    .bnd_valid          (lower_bnd_valid),
    .bnd_index          (lower_bnd_index),
    .sts_valid          (lower_sts_valid),
    .sts_chip           (lower_sts_chip),
    .rpt_in_valid       (rpt_valid[7]),
    .rpt_in_kind        (rpt_kind[7]),
    .rpt_in_tag         (rpt_tag[7]),
    .rpt_in_data        (rpt_data[7]),
    .rpt_out_valid      (rpt_valid[6]),
    .rpt_out_kind       (rpt_kind[6]),
    .rpt_out_tag        (rpt_tag[6]),
    .rpt_out_data       (rpt_data[6]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[48:42]),
    .scan_out           (partition_scan_out[6])
  );

  rbb_rx u_rx7 (
    .core_clk           (core_clk),
    .core_rst_n         (rx_core_rst_n),
    .core_ingress_rst_n (rx_ingress_rst_n),
    .adc_clk            (adc_clk),
    .adc_rst_n          (part_adc_rst_n),
    .adc_sample         (adc_repeat[7]),
    .ctl_valid          (lower_ctl_valid),
    .ctl_op             (lower_ctl_op),
    .ctl_arg            (lower_ctl_arg),
    .ctl_data           (lower_ctl_data),
    .bnd_valid          (lower_bnd_valid),
    .bnd_index          (lower_bnd_index),
    .sts_valid          (lower_sts_valid),
    .sts_chip           (lower_sts_chip),
    .rpt_in_valid       (lower_head_valid),
    .rpt_in_kind        (lower_head_kind),
    .rpt_in_tag         (lower_head_tag),
    .rpt_in_data        (lower_head_data),
    .rpt_out_valid      (rpt_valid[7]),
    .rpt_out_kind       (rpt_kind[7]),
    .rpt_out_tag        (rpt_tag[7]),
    .rpt_out_data       (rpt_data[7]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[55:49]),
    .scan_out           (partition_scan_out[7])
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
