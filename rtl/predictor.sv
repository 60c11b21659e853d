// Harvest distance predictor and the forced-harvest leaf count.
module predictor
  import mayon_pkg::*;
#(
  parameter int NUM_WALKERS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   predictor_reset,

  // TRAINING FROM PREFETCH-BUFFER HITS
  input  logic [NUM_BANKS-1:0]   pb_hit_valid,
  input  logic [3:0]             pb_hit_dist [NUM_BANKS],

  // LEAF TICKETS
  input  logic [NUM_WALKERS-1:0] leaf_request,
  output logic [NUM_WALKERS-1:0] leaf_grant,
  output logic                   leaf_forced,
  output logic [15:0]            harvest_enable      // indexed by the 4-bit distance
);

  localparam int COUNTERS = 14;
  localparam logic [3:0] START_VALUE = 4'd4;
  localparam logic [4:0] SATURATED = 5'd15;

  logic [3:0] counter_q [COUNTERS];
  localparam logic [3:0] FORCED_PERIOD = 4'd15;

  logic [3:0] leaf_count_q;
  logic [3:0] counter_dist [COUNTERS];
  logic [2:0] increment [COUNTERS];
  logic [4:0] sum [COUNTERS];
  logic [COUNTERS-1:0] reaches;
  logic       halve;

  // COUNTER DISTANCES
  // Counters 0 to 6 hold distances -7 to -1 and counters 7 to 13 hold +1 to +7.
  always_comb
    for (int c = 0; c < COUNTERS; c++)
      counter_dist[c] = (c < 7) ? 4'(c - 7) : 4'(c - 6);

  // UPDATE
  // Every hit of the cycle is counted. When any sum reaches 15 every sum is halved in the same update.
  always_comb
    for (int c = 0; c < COUNTERS; c++) begin
      increment[c] = '0;
      for (int b = 0; b < NUM_BANKS; b++)
        increment[c] = increment[c] + {2'b00, pb_hit_valid[b] & (pb_hit_dist[b] == counter_dist[c])};
      sum[c] = {1'b0, counter_q[c]} + {2'b00, increment[c]};
      reaches[c] = sum[c] >= SATURATED;
    end

  assign halve = |reaches;

  always_ff @(posedge clk)
    if (!rst_n | predictor_reset)
      for (int c = 0; c < COUNTERS; c++)
        counter_q[c] <= START_VALUE;
    else
      for (int c = 0; c < COUNTERS; c++)
        counter_q[c] <= halve ? sum[c][4:1] : sum[c][3:0];

  // HARVEST ENABLES
  always_comb begin
    harvest_enable = '0;
    for (int c = 0; c < COUNTERS; c++)
      harvest_enable[counter_dist[c]] = counter_q[c] >= START_VALUE;
  end

  // LEAF TICKETS
  // One level-3 leaf a cycle takes a ticket, and the leaf that finds the count at 0 harvests every valid neighbour.
  // The count runs over 15 leaves, not 16: a sweep walks 8 pages a line, and a period of 16 kept landing on
  // the same page of each line, whose neighbours were all present already.
  walker_arbiter #(
    .COUNT (NUM_WALKERS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (leaf_request),
    .advance (1'b1),
    .grant   (leaf_grant)
  );

  always_ff @(posedge clk)
    if (!rst_n | predictor_reset)
      leaf_count_q <= '0;
    else if (|leaf_request & (leaf_count_q == FORCED_PERIOD - 1))
      leaf_count_q <= '0;
    else if (|leaf_request)
      leaf_count_q <= leaf_count_q + 4'd1;

  assign leaf_forced = leaf_count_q == 4'd0;

endmodule
