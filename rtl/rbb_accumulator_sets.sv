// Acquisition and preamble sets, four banks each, with the per-bank arbitration.
//
// The read-modify-write stream and the search reads take their banks unconditionally. A pull
// read (SUM_LAG before TAPREQ) gets any other bank, and a result write waits for a cycle in
// which its bank is free. Bank outputs are registered once per set before any fan-out, on a
// clock that runs only in the cycle after a read of that set.
module rbb_accumulator_sets (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Read-modify-write stream, strobed by early_valid
  input  logic         early_valid,
  input  logic         read_request,
  input  logic         read_set,
  input  logic [9:0]   read_tap,
  input  logic         write_pending,
  input  logic         write_set,
  input  logic [9:0]   write_tap,
  input  logic [31:0]  write_data,

  // Search passes, all four banks of one set
  input  logic         search_lock,
  input  logic         search_set,
  input  logic         search_read,
  input  logic [7:0]   search_address,
  input  logic         search_hold,

  // Pull reads
  input  logic         pull_valid,
  input  logic         pull_set,
  input  logic [9:0]   pull_tap,
  output logic         pull_grant,
  input  logic         tap_valid,
  input  logic         tap_set,
  input  logic [9:0]   tap_position,
  output logic         tap_grant,
  output logic         tap_reject,

  // Result writes, one port per bank
  input  logic [3:0]   result_valid,
  input  logic         result_set,
  input  logic [31:0]  result_address,
  input  logic [127:0] result_data,
  input  logic         result_force,
  output logic [3:0]   result_grant,

  output logic [127:0] acquisition_data,
  output logic [127:0] preamble_data
);

  logic [7:0]   bank_enable;
  logic [7:0]   bank_write;
  logic [7:0]   bank_address [8];
  logic [31:0]  bank_write_data [8];
  logic [31:0]  bank_read_data [8];
  logic [7:0]   bank_read;
  logic [7:0]   pull_grants;
  logic [7:0]   tap_grants;
  logic [7:0]   tap_rejects;
  logic [7:0]   result_grants;

  logic [1:0]   capture_pending;
  logic [1:0]   capture_enable;
  logic [1:0]   set_clock;

  // Assertions wait for the first reset, because every register is arbitrary
  // before it. A 16-bit key written by reset arms them, so a random start arms
  // them only by chance (one in 65,536).
  logic [15:0] checks_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_key <= 16'hC3A5;
  end

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      localparam int unsigned N = 4 * set + bank;

      logic read_select;
      logic write_select;
      logic rmw_read;
      logic rmw_write;
      logic search_access;
      logic busy;
      logic search_busy;
      logic pull_hit;
      logic tap_hit;
      logic result_hit;
      logic force_hit;

      // Requests on this bank. The stream decode is formed from registered state and gated
      // by early_valid last, because early_valid arrives late through its buffer tree.
      assign read_select = read_request && (read_set == 1'(set)) && (read_tap[1:0] == 2'(bank));
      assign write_select = write_pending && (write_set == 1'(set)) && (write_tap[1:0] == 2'(bank));
      assign rmw_read = early_valid && read_select;
      assign rmw_write = early_valid && write_select;
      assign search_access = search_read && (search_set == 1'(set));
      assign search_busy = search_access || (search_lock && search_set == 1'(set));
      assign busy = rmw_read || rmw_write || search_busy;
      assign pull_hit = pull_valid && (pull_set == 1'(set)) && (pull_tap[1:0] == 2'(bank));
      assign tap_hit = tap_valid && (tap_set == 1'(set)) && (tap_position[1:0] == 2'(bank));
      assign result_hit = result_valid[bank] && (result_set == 1'(set));
      assign force_hit = result_hit && result_force;

      // Priority: stream and search, then pulls, then result writes, except that a window
      // result that has waited its limit goes before pulls. A result always goes to a set that
      // the read-modify-write stream is not using at the time (window results to the
      // acquisition set while the preamble set accumulates, search results only after the
      // stream has drained), so the result grant leaves the stream's late tap decode out. The
      // access assertion below covers it.
      assign pull_grants[N] = pull_hit && !busy && !force_hit;
      assign tap_grants[N] = tap_hit && !busy && !pull_hit && !force_hit;
      assign tap_rejects[N] = tap_hit && busy;
      assign result_grants[N] = result_hit && !search_busy && (force_hit || (!pull_hit && !tap_hit));

      assign bank_read[N] = rmw_read || search_access || pull_grants[N] || tap_grants[N];
      assign bank_enable[N] = bank_read[N] || rmw_write || result_grants[N];
      assign bank_write[N] = rmw_write || result_grants[N];

      always_comb begin
        if (rmw_read)
          bank_address[N] = read_tap[9:2];
        else if (rmw_write)
          bank_address[N] = write_tap[9:2];
        else if (search_access)
          bank_address[N] = search_address;
        else if (pull_hit && !force_hit)
          bank_address[N] = pull_tap[9:2];
        else if (tap_hit && !force_hit)
          bank_address[N] = tap_position[9:2];
        else
          bank_address[N] = result_address[8*bank +: 8];
      end

      assign bank_write_data[N] = rmw_write ? write_data : result_data[32*bank +: 32];

      rbb_bank u_bank (
        .clk        (clk),
        .enable     (bank_enable[N]),
        .write      (bank_write[N]),
        .address    (bank_address[N]),
        .write_data (bank_write_data[N]),
        .read_data  (bank_read_data[N])
      );

      // One access per bank and cycle
      logic [5:0] accesses;

      assign accesses = {rmw_read, rmw_write, search_access, pull_grants[N], tap_grants[N], result_grants[N]};

      always_ff @(posedge clk) begin
        if (rst_n && checks_key == 16'hC3A5)
          assert ((accesses & (accesses - 6'd1)) == 6'd0);
      end
    end

    // Output register, clocked after a read of this set
    assign capture_enable[set] = capture_pending[set] && !(search_hold && search_set == 1'(set));

    rbb_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (capture_enable[set]),
      .scan_en   (scan_en),
      .gated_clk (set_clock[set])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_pending <= 2'b00;
    else
      capture_pending <= {|bank_read[7:4], |bank_read[3:0]} | (capture_pending & ~capture_enable);
  end

  always_ff @(posedge set_clock[0]) begin
    acquisition_data <= {bank_read_data[3], bank_read_data[2], bank_read_data[1], bank_read_data[0]};
  end

  always_ff @(posedge set_clock[1]) begin
    preamble_data <= {bank_read_data[7], bank_read_data[6], bank_read_data[5], bank_read_data[4]};
  end

  assign pull_grant = |pull_grants;
  assign tap_grant = |tap_grants;
  assign tap_reject = |tap_rejects;
  assign result_grant = result_grants[3:0] | result_grants[7:4];

endmodule
