// Fill arbiter of one bank: round-robin over walkers into a registered fill bus.
module fill_arbiter
  import mayon_pkg::*;
#(
  parameter int NUM_WALKERS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // WALKER OFFERS
  input  logic [NUM_WALKERS-1:0] request,
  input  fill_t                  offer [NUM_WALKERS],
  output logic [NUM_WALKERS-1:0] grant,

  // FILL BUS
  output logic                   fill_valid,
  output fill_t                  fill_data,
  input  logic                   fill_ready
);

  localparam int N = NUM_WALKERS;
  localparam int FILL_W = 1 + VPN_W + ASID_W + PPN_W + PERM_W + 4 + WALKER_ID_W + 1;

  logic              load;
  logic              take;
  logic [N-1:0]      offer_grant;
  logic [FILL_W-1:0] offer_bits [N];
  logic [FILL_W-1:0] chosen;
  logic              data_clock;

  // The bus register reloads once its fill has been taken by the bank.
  assign load = ~fill_valid | fill_ready;
  assign take = load & (|request);

  walker_arbiter #(
    .COUNT (N)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (load),
    .grant   (offer_grant)
  );

  assign grant = offer_grant & {N{load}};

  for (genvar i = 0; i < N; i++) begin : g_offer
    assign offer_bits[i] = offer[i];
  end

  select_mux #(
    .COUNT (N),
    .WIDTH (FILL_W)
  ) u_mux (
    .select (offer_grant),
    .data   (offer_bits),
    .out    (chosen)
  );

  always_ff @(posedge clk)
    if (!rst_n)
      fill_valid <= 1'b0;
    else if (load)
      fill_valid <= |request;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock)
    if (!rst_n)
      fill_data <= '0;
    else
      fill_data <= chosen;

endmodule
