// Current RTL and release 1.0 in lockstep, compared at every output on every clock.
module txp #(
  parameter int SCROLL_CANDIDATES = 2
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,

  input  logic [39:0] src_prev_data,
  input  logic        src_prev_valid,
  input  logic        src_prev_sof,
  input  logic        src_prev_sol,
  input  logic [39:0] src_next_data,
  input  logic        src_next_valid,
  input  logic        src_next_sof,
  input  logic        src_next_sol,

  input  logic [39:0] interp_data,
  input  logic        interp_valid,
  input  logic        interp_sof,
  input  logic        interp_sol,

  output logic [39:0] out_data,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_sol,

  input  logic        me_clk,
  input  logic        me_rst_n,
  input  logic [31:0] vec_in_data,
  input  logic        vec_in_valid,
  output logic        vec_in_ready,
  output logic [31:0] vec_out_data,
  output logic        vec_out_valid,
  input  logic        vec_out_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [39:0] release_out_data;
  logic        release_out_valid;
  logic        release_out_sof;
  logic        release_out_sol;
  logic        release_vec_in_ready;
  logic [31:0] release_vec_out_data;
  logic        release_vec_out_valid;
  logic [7:0]  release_scan_out;

  txp_next #(.SCROLL_CANDIDATES(SCROLL_CANDIDATES)) u_next (.*);

  release_txp #(.SCROLL_CANDIDATES(SCROLL_CANDIDATES)) u_release (
    .pix_clk, .pix_rst_n,
    .src_prev_data, .src_prev_valid, .src_prev_sof, .src_prev_sol,
    .src_next_data, .src_next_valid, .src_next_sof, .src_next_sol,
    .interp_data, .interp_valid, .interp_sof, .interp_sol,
    .out_data      (release_out_data),
    .out_valid     (release_out_valid),
    .out_sof       (release_out_sof),
    .out_sol       (release_out_sol),
    .me_clk, .me_rst_n, .vec_in_data, .vec_in_valid,
    .vec_in_ready  (release_vec_in_ready),
    .vec_out_data  (release_vec_out_data),
    .vec_out_valid (release_vec_out_valid),
    .vec_out_ready,
    .scan_en, .test_mode, .scan_in,
    .scan_out      (release_scan_out)
  );

  // COMPARISON
  // Outputs are compared on the falling edge of their clock once both copies
  // have been through a reset, since a random start state differs between
  // the copies until the reset has reached every register.
  longint unsigned pix_compared;
  longint unsigned me_compared;
  logic            pix_running;
  logic            me_running;

  logic            pix_was_reset;
  logic            me_was_reset;

  assign pix_running = pix_was_reset && u_next.pix_reset_n === 1'b1 && u_release.pix_reset_n === 1'b1;
  assign me_running  = me_was_reset && u_next.me_reset_n === 1'b1 && u_release.me_reset_n === 1'b1 && pix_running;

  initial begin
    pix_compared  = 0;
    me_compared   = 0;
    pix_was_reset = 1'b0;
    me_was_reset  = 1'b0;
  end

  always @(negedge pix_clk) begin
    if (u_next.pix_reset_n === 1'b0 && u_release.pix_reset_n === 1'b0) begin
      pix_was_reset <= 1'b1;
    end
  end

  always @(negedge me_clk) begin
    if (u_next.me_reset_n === 1'b0 && u_release.me_reset_n === 1'b0) begin
      me_was_reset <= 1'b1;
    end
  end

  always @(negedge pix_clk) begin
    if (pix_running) begin
      pix_compared <= pix_compared + 1;
      if ({out_data, out_valid, out_sof, out_sol, scan_out} !== {release_out_data, release_out_valid, release_out_sof, release_out_sol, release_scan_out}) begin
        $display("LOCKSTEP MISMATCH at %0t on pix_clk: out %h %b%b%b scan %h, release 1.0 out %h %b%b%b scan %h", $time,
          out_data, out_valid, out_sof, out_sol, scan_out,
          release_out_data, release_out_valid, release_out_sof, release_out_sol, release_scan_out);
        $fatal(1, "LOCKSTEP FAIL");
      end
    end
  end

  always @(negedge me_clk) begin
    if (me_running) begin
      me_compared <= me_compared + 1;
      if ({vec_in_ready, vec_out_data, vec_out_valid} !== {release_vec_in_ready, release_vec_out_data, release_vec_out_valid}) begin
        $display("LOCKSTEP MISMATCH at %0t on me_clk: ready %b out %h %b, release 1.0 ready %b out %h %b", $time,
          vec_in_ready, vec_out_data, vec_out_valid, release_vec_in_ready, release_vec_out_data, release_vec_out_valid);
        $fatal(1, "LOCKSTEP FAIL");
      end
    end
  end

  final begin
    $display("LOCKSTEP %0d pix_clk and %0d me_clk edges compared with release 1.0", pix_compared, me_compared);
  end

endmodule
