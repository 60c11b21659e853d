// Control clock divider and reset synchronisers of both domains.
module clock_reset (
  input  logic clk,
  input  logic clk_axi_phase,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic test_mode,
  output logic clk_axi,
  output logic rst_core_n,
  output logic rst_axi_n
);

  logic phase_q;
  logic rst_core_sync_n;
  logic rst_axi_sync_n;

  // DIVIDER
  // The phase flop has no reset, so the divider keeps running through both resets.
  always_ff @(posedge clk)
    phase_q <= clk_axi_phase;

  clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (phase_q),
    .test_enable (test_mode),
    .gated_clk   (clk_axi)
  );

  // RESET SYNCHRONISERS
  reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_core_sync_n)
  );

  // The control reset is synchronised on clk_axi, so that its port is timed against the clock of
  // the AXI4-Lite master that drives it.
  reset_sync u_axi_sync (
    .clk       (clk_axi),
    .rst_in_n  (axi_aresetn),
    .rst_out_n (rst_axi_sync_n)
  );

  // TEST BYPASS
  assign rst_core_n = test_mode ? rst_n : rst_core_sync_n;
  assign rst_axi_n = test_mode ? axi_aresetn : rst_axi_sync_n;

endmodule
