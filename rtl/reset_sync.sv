// Two-flop synchroniser for an active-low reset input.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic sync_first;
  logic sync_second;

  // The stages carry the reset itself, so they have no reset of their own.
  always_ff @(posedge clk)
    sync_first <= rst_in_n;

  always_ff @(posedge clk)
    sync_second <= sync_first;

  assign rst_out_n = sync_second;

endmodule
