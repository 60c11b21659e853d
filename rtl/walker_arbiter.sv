// Round-robin arbiter that grants the first requester after the last one served.
module walker_arbiter #(
  parameter int COUNT = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] request,
  input  logic             advance,   // the grant was taken this cycle
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:0] above_q;        // requesters after the last grant
  logic [COUNT-1:0] masked;
  logic [COUNT-1:0] masked_below;
  logic [COUNT-1:0] request_below;
  logic [COUNT-1:0] grant_below;
  logic             masked_any;

  // LOWEST REQUESTER, MASKED AND PLAIN
  assign masked = request & above_q;

  always_comb
    for (int i = 0; i < COUNT; i++)
      masked_below[i] = |(masked & ((COUNT'(1) << i) - COUNT'(1)));

  always_comb
    for (int i = 0; i < COUNT; i++)
      request_below[i] = |(request & ((COUNT'(1) << i) - COUNT'(1)));

  assign masked_any = |masked;
  assign grant = masked_any ? (masked & ~masked_below) : (request & ~request_below);

  // POINTER
  always_comb
    for (int i = 0; i < COUNT; i++)
      grant_below[i] = |(grant & ((COUNT'(1) << i) - COUNT'(1)));

  always_ff @(posedge clk)
    if (!rst_n)
      above_q <= '0;
    else if (advance & (|request))
      above_q <= grant_below;

endmodule
