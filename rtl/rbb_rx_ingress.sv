// Sample ingress of the receive partition
//
// The ADC side registers its port, numbers every word from the release of adc_rst_n
// and writes word and index into the ingress FIFO. The core side unpacks one sample
// per cycle, removes DC on both rails one cycle later and sums the sample power over
// each symbol grid period.
module rbb_rx_ingress (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [23:0] adc_sample,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_ingress_rst_n,

  input  logic        dc_enable,
  input  logic [3:0]  dc_shift,
  input  logic        symbol_start,
  input  logic        window_last,

  output logic        early_valid,
  output logic [31:0] early_index,
  output logic [16:0] window_power,
  output logic [16:0] earlier_window_power,
  output logic [5:0]  dc_i,
  output logic [5:0]  dc_q,
  output logic        dc_valid,
  output logic [31:0] dc_index
);

  // ADC port registers
  logic        adc_port_rst_n;
  logic [23:0] adc_port_sample;

  always_ff @(posedge adc_clk) begin
    adc_port_rst_n <= adc_rst_n;
    adc_port_sample <= adc_sample;
  end

  // Word index
  // The port register shows the release and word 0 in the same cycle, so word 0 is
  // written with index 0 at the first edge that sees the reset high.
  logic [30:0] word_index;

  always_ff @(posedge adc_clk) begin
    if (!adc_port_rst_n) begin
      word_index <= '0;
    end else begin
      word_index <= word_index + 31'd1;
    end
  end

  // FIFO
  logic        read_rst_n;
  logic        pop;
  logic [54:0] head_data;
  logic        head_has_next;
  logic        flush;

  assign read_rst_n = core_rst_n && core_ingress_rst_n;

  rbb_ingress_fifo #(
    .WIDTH (55)
  ) u_fifo (
    .write_clk     (adc_clk),
    .write_rst_n   (adc_port_rst_n),
    .write_data    ({adc_port_sample, word_index}),
    .read_clk      (core_clk),
    .read_rst_n    (read_rst_n),
    .pop           (pop),
    .head_data     (head_data),
    .head_has_next (head_has_next),
    .flush         (flush)
  );

  // Unpacking
  logic [5:0] early_i;
  logic [5:0] early_q;

  rbb_unpack u_unpack (
    .clk           (core_clk),
    .flush         (flush),
    .head_word     (head_data[54:31]),
    .head_index    (head_data[30:0]),
    .head_has_next (head_has_next),
    .pop           (pop),
    .sample_valid  (early_valid),
    .sample_index  (early_index),
    .sample_i      (early_i),
    .sample_q      (early_q)
  );

  // DC removal
  rbb_dc_removal u_dc_i (
    .clk          (core_clk),
    .rst_n        (read_rst_n),
    .enable       (dc_enable),
    .shift        (dc_shift),
    .sample_valid (early_valid),
    .sample       (early_i),
    .removed      (dc_i)
  );

  rbb_dc_removal u_dc_q (
    .clk          (core_clk),
    .rst_n        (read_rst_n),
    .enable       (dc_enable),
    .shift        (dc_shift),
    .sample_valid (early_valid),
    .sample       (early_q),
    .removed      (dc_q)
  );

  logic dc_mark;

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      dc_valid <= 1'b0;
    end else begin
      dc_valid <= early_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    dc_index <= early_index;
    dc_mark <= symbol_start && early_valid;
  end

  // Power estimate
  rbb_power_estimate u_power (
    .clk              (core_clk),
    .rst_n            (read_rst_n),
    .sample_valid     (dc_valid),
    .symbol_mark      (dc_mark),
    .sample_i         (dc_i),
    .sample_q         (dc_q),
    .window_last      (window_last),
    .window_estimate  (window_power),
    .earlier_estimate (earlier_window_power)
  );

endmodule
