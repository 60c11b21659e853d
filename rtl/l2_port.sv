// L2 walk-read port: link register, credit count, request arbiter and response capture.
module l2_port
  import mayon_pkg::*;
#(
  parameter int NUM_WALKERS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   link_enable,

  // WALKER REQUESTS
  input  logic [NUM_WALKERS-1:0] request,
  input  logic [L2_ADDR_W-1:0]   request_address [NUM_WALKERS],
  output logic [NUM_WALKERS-1:0] grant,

  // RESPONSE, TO EVERY WALKER
  output logic                   rsp_valid,
  output logic [3:0]             rsp_id,
  output logic                   rsp_beat,
  output logic [255:0]           rsp_data,
  output logic                   rsp_error,

  // PINS
  output logic                   l2_link_up,
  output logic                   l2_req_valid,
  output logic [L2_ADDR_W-1:0]   l2_req_addr,
  output logic [3:0]             l2_req_id,
  input  logic                   l2_credit,
  input  logic                   l2_rsp_valid,
  input  logic [3:0]             l2_rsp_id,
  input  logic                   l2_rsp_beat,
  input  logic [255:0]           l2_rsp_data,
  input  logic                   l2_rsp_error,

  // EVENTS
  output logic                   ev_l2_read
);

  localparam int N = NUM_WALKERS;

  logic                 link_up_q;
  logic                 credit_q;
  logic [4:0]           credits_q;
  logic                 credit_ok;
  logic                 granted;
  logic [3:0]           grant_walker;
  logic [L2_ADDR_W-1:0] chosen_address;
  logic                 data_clock;

  // LINK
  always_ff @(posedge clk)
    if (!rst_n)
      link_up_q <= 1'b0;
    else
      link_up_q <= link_enable;

  // CREDITS
  // Pin inputs are registered first. While the link is down they are ignored and the count stays 0.
  always_ff @(posedge clk)
    if (!rst_n)
      credit_q <= 1'b0;
    else
      credit_q <= l2_credit & link_up_q;

  assign credit_ok = link_up_q & (credits_q != 5'd0);

  always_ff @(posedge clk)
    if (!rst_n)
      credits_q <= '0;
    else if (!link_up_q)
      credits_q <= '0;
    else if (credit_q & ~granted & (credits_q != 5'(MAX_CREDITS)))
      credits_q <= credits_q + 5'd1;
    else if (~credit_q & granted)
      credits_q <= credits_q - 5'd1;

  // REQUEST ARBITER
  walker_arbiter #(
    .COUNT (N)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request & {N{credit_ok}}),
    .advance (1'b1),
    .grant   (grant)
  );

  walker_encoder #(
    .COUNT (N)
  ) u_encoder (
    .onehot (grant),
    .number (grant_walker)
  );

  select_mux #(
    .COUNT (N),
    .WIDTH (L2_ADDR_W)
  ) u_address_mux (
    .select (grant),
    .data   (request_address),
    .out    (chosen_address)
  );

  assign granted = |grant;

  always_ff @(posedge clk)
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      l2_req_addr <= '0;
      l2_req_id <= '0;
    end
    else begin
      l2_req_valid <= granted;
      l2_req_addr <= chosen_address;
      l2_req_id <= grant_walker;
    end

  // RESPONSE CAPTURE
  always_ff @(posedge clk)
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_id <= '0;
      rsp_beat <= 1'b0;
      rsp_error <= 1'b0;
    end
    else begin
      rsp_valid <= l2_rsp_valid & link_up_q;
      rsp_id <= l2_rsp_id;
      rsp_beat <= l2_rsp_beat;
      rsp_error <= l2_rsp_error;
    end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((l2_rsp_valid & link_up_q) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock)
    if (!rst_n)
      rsp_data <= '0;
    else
      rsp_data <= l2_rsp_data;

  assign l2_link_up = link_up_q;
  assign ev_l2_read = l2_req_valid;

endmodule
