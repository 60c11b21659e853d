// Twelve 32-bit event counters in the core domain.
module event_counters (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // EVENT INCREMENTS
  input  logic [1:0]        ev_lookup,
  input  logic [1:0]        ev_tlb_hit,
  input  logic [1:0]        ev_pb_hit,
  input  logic [1:0]        ev_miss,
  input  logic [1:0]        ev_merge,
  input  logic [1:0]        ev_walk,
  input  logic              ev_wc_hit,
  input  logic              ev_l2_read,
  input  logic [2:0]        ev_tlb_fill,
  input  logic [2:0]        ev_pb_fill,
  input  logic [2:0]        ev_parity,
  input  logic              ev_backlog,

  input  logic [11:0]       counter_clear,
  output logic [11:0][31:0] counters
);

  localparam int NUM_COUNTERS = 12;

  logic [NUM_COUNTERS-1:0][2:0] increment;
  logic [NUM_COUNTERS-1:0][2:0] increment_q;

  // INCREMENT ORDER
  assign increment[0] = {1'b0, ev_lookup};
  assign increment[1] = {1'b0, ev_tlb_hit};
  assign increment[2] = {1'b0, ev_pb_hit};
  assign increment[3] = {1'b0, ev_miss};
  assign increment[4] = {1'b0, ev_merge};
  assign increment[5] = {1'b0, ev_walk};
  assign increment[6] = {2'b00, ev_wc_hit};
  assign increment[7] = {2'b00, ev_l2_read};
  assign increment[8] = ev_tlb_fill;
  assign increment[9] = ev_pb_fill;
  assign increment[10] = ev_parity;
  assign increment[11] = {2'b00, ev_backlog};

  // INCREMENT REGISTER
  // The events come from the centre of the block, so they are registered here before the adders.
  always_ff @(posedge clk)
    if (!rst_n)
      increment_q <= '0;
    else
      increment_q <= increment;

  // COUNTERS
  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic        count_enable;
    logic        count_clk;
    logic [31:0] count_q;

    // The reset must also open the gate, because it is synchronous.
    assign count_enable = ~rst_n | counter_clear[i] | (increment_q[i] != 3'd0);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk)
      if (!rst_n)
        count_q <= '0;
      else if (counter_clear[i])
        count_q <= '0;
      else
        count_q <= count_q + 32'(increment_q[i]);

    assign counters[i] = count_q;
  end

endmodule
