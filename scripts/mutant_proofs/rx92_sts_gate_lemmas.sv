// Strengthening for the STS correlator with its control clock gate always enabled
module rx92_sts_gate_lemmas (
  input logic        later,

  input logic        busy,
  input logic        collecting,
  input logic        clearing,
  input logic        scanning,
  input logic        a_valid,
  input logic        b_valid,
  input logic        b_beyond,
  input logic        b_last,
  input logic        b_missed,
  input logic        c_valid,
  input logic        c_last,
  input logic        d_valid,
  input logic        d_last,
  input logic [4:0]  scan_step,
  input logic [4:0]  scan_lag,
  input logic [7:0]  read_select,
  input logic [27:0] d_term_i_0,
  input logic [27:0] d_term_q_0,

  input logic        equal_a_offset,
  input logic        equal_a_i,
  input logic        equal_a_q,
  input logic        equal_b_group,
  input logic        equal_b_chip_number,
  input logic        equal_b_chip_step,
  input logic        equal_b_chip_exists,
  input logic        equal_b_i,
  input logic        equal_b_q,
  input logic        equal_c_group,
  input logic        equal_c_i,
  input logic        equal_c_q,
  input logic        equal_d_term_i_0,
  input logic        equal_d_term_q_0,
  input logic        equal_read_select,
  input logic        equal_scan_value,
  input logic        equal_lag_power
);

  logic stages_empty;

  assign stages_empty = !a_valid
                     && !b_valid && !b_beyond && !b_last && !b_missed
                     && !c_valid && !c_last
                     && !d_valid && !d_last;

  // The original holds the control registers while idle and the copy reloads them, so only
  // these stage registers may differ, each where nothing reads it
  always_comb begin
    if (later) begin
      // Sequence
      assert (busy || (!collecting && !clearing && !scanning && stages_empty));
      assert (!scanning || (!collecting && !clearing));
      assert (scanning || (scan_step == 5'd0 && scan_lag == 5'd0));
      assert (!clearing || (stages_empty && read_select == 8'd0 && d_term_i_0 == '0 && d_term_q_0 == '0));

      // Collection has stopped four cycles into the scan, so the stages are empty
      assert (!scanning || (scan_lag == 5'd0 && scan_step < 5'd4) || stages_empty);

      // Stage registers wherever they are read
      assert (!a_valid || (equal_a_offset && equal_a_i && equal_a_q));
      assert (!b_valid || (equal_b_group && equal_b_chip_number && equal_b_chip_step && equal_b_chip_exists && equal_b_i && equal_b_q));
      assert (!c_valid || (equal_c_group && equal_c_i && equal_c_q));
      assert (!(d_valid || clearing) || (equal_d_term_i_0 && equal_d_term_q_0));
      assert (!(d_valid || clearing || scanning) || equal_read_select);
      assert (!(scanning && scan_step != 5'd0) || (equal_scan_value && equal_lag_power));
    end
  end

endmodule
