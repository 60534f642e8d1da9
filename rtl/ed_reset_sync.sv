// Reset synchronizer: asserts at once, releases after two edges of its clock.
module ed_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,      // the tester drives the reset pin directly
  output logic rst_n_out
);

  logic meta;
  logic sync;
  logic test_mode_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // TEST-MODE BYPASS
  // The multiplexer is built from kit cells so that synthesis cannot add the
  // redundant term (raw reset AND synchronized reset), which would let the
  // raw reset through in functional mode.
  INVx1_ASAP7_75t_R u_bypass_select (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (sync),
    .Y  (rst_n_out)
  );

endmodule
