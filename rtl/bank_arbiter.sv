// Central S1 arbiter that gives each TLB bank one lookup or fill per cycle.
module bank_arbiter
  import mayon_pkg::*;
#(
  parameter int NUM_WALKERS = 16
) (
  input  logic clk,
  input  logic rst_n,

  // PORT HEADS
  input  logic [NUM_PORTS-1:0] head_valid,
  input  logic [VPN_W-1:0] head_vpn [NUM_PORTS],
  input  logic [ASID_W-1:0] head_asid [NUM_PORTS],
  output logic [NUM_PORTS-1:0] grant,

  // BANK SLOTS
  input  logic [NUM_BANKS-1:0] fill_request,
  input  logic [NUM_BANKS-1:0] fill_urgent,
  output logic [NUM_BANKS-1:0] bank_lookup,
  output logic [NUM_BANKS-1:0] bank_fill,
  output logic [VPN_W-1:2] bank_vpn [NUM_BANKS],
  output logic [ASID_W-1:0] bank_asid [NUM_BANKS],

  // OCCUPANCY AND MISS-QUEUE GUARD
  output logic [NUM_PORTS-1:0] lookup_s2,
  output logic [NUM_PORTS-1:0] lookup_s3,
  output logic [NUM_PORTS-1:0] lookup_s4,
  input  logic [NUM_PORTS-1:0] miss_push_valid,
  input  logic [4:0] miss_free,

  // WALK RESPONSE SLOTS
  input  logic [NUM_PORTS-1:0] walk_rsp_staged,
  input  logic [NUM_PORTS-1:0] walk_rsp_waiting,

  // FILL BACKLOG
  input  logic [NUM_WALKERS-1:0] fill_pending,
  output logic ev_backlog
);

  localparam int BACKLOG_THRESHOLD = 3;

  // OCCUPANCY
  // One bit per port and stage from S2 to S4. The S5 slot of a port is its
  // response register, which a hit in S4 claims ahead of a walk response.
  logic [NUM_PORTS-1:0] lookup_s2_q;
  logic [NUM_PORTS-1:0] lookup_s3_q;
  logic [NUM_PORTS-1:0] lookup_s4_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_s2_q <= '0;
      lookup_s3_q <= '0;
      lookup_s4_q <= '0;
    end else begin
      lookup_s2_q <= grant;
      lookup_s3_q <= lookup_s2_q;
      lookup_s4_q <= lookup_s3_q;
    end
  end

  assign lookup_s2 = lookup_s2_q;
  assign lookup_s3 = lookup_s3_q;
  assign lookup_s4 = lookup_s4_q;

  // MISS-QUEUE GUARD
  // Every lookup from S2 to S4, and every miss being pushed in S5, may still
  // take a miss-queue entry that miss_free does not yet show as used.
  logic [3:0] in_flight;
  logic [5:0] in_flight_plus_one;
  logic allow_one;
  logic allow_two;

  always_comb begin
    in_flight = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      in_flight = in_flight + {3'd0, lookup_s2_q[p]} + {3'd0, lookup_s3_q[p]} + {3'd0, lookup_s4_q[p]} + {3'd0, miss_push_valid[p]};
    end
  end

  assign in_flight_plus_one = {2'd0, in_flight} + 6'd1;
  assign allow_one = {2'd0, in_flight} < {1'b0, miss_free};
  assign allow_two = in_flight_plus_one < {1'b0, miss_free};

  // WALK RESPONSE WITHHOLD
  // A walk response that finds its S5 slot taken withholds the next grant of
  // its port once, which frees an S5 slot four cycles later.
  logic [NUM_PORTS-1:0] withhold_q;
  logic [NUM_PORTS-1:0] withhold_armed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withhold_q <= '0;
      withhold_armed_q <= '0;
    end else begin
      withhold_q <= walk_rsp_waiting & ~withhold_armed_q;
      withhold_armed_q <= walk_rsp_staged & (withhold_armed_q | walk_rsp_waiting);
    end
  end

  // PORT GRANTS
  // An urgent fill takes its bank ahead of both ports. Two ports that meet on
  // one bank, or on the last free miss-queue entry, are served by priority,
  // and the port that lost gets priority next.
  logic [1:0] head_bank [NUM_PORTS];
  logic [NUM_PORTS-1:0] candidate;
  logic [NUM_BANKS-1:0] urgent_fill;
  logic conflict;
  logic priority_q;

  assign urgent_fill = fill_request & fill_urgent;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      head_bank[p] = head_vpn[p][1:0];
      candidate[p] = head_valid[p] & !withhold_q[p] & !urgent_fill[head_bank[p]];
    end
  end

  assign conflict = candidate[0] & candidate[1] & ((head_bank[0] == head_bank[1]) | !allow_two);

  always_comb begin
    if (conflict) begin
      grant[0] = !priority_q & allow_one;
      grant[1] = priority_q & allow_one;
    end else begin
      grant[0] = candidate[0] & allow_one;
      grant[1] = candidate[1] & allow_one;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= 1'b0;
    end else if (conflict & allow_one) begin
      priority_q <= !priority_q;
    end
  end

  // BANK SLOTS
  // A fill takes the slot whenever no lookup was granted to its bank.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_lookup[b] = (grant[0] & (head_bank[0] == b[1:0])) | (grant[1] & (head_bank[1] == b[1:0]));
      bank_fill[b] = fill_request[b] & !bank_lookup[b];
      if (grant[1] & (head_bank[1] == b[1:0])) begin
        bank_vpn[b] = head_vpn[1][VPN_W-1:2];
        bank_asid[b] = head_asid[1];
      end else begin
        bank_vpn[b] = head_vpn[0][VPN_W-1:2];
        bank_asid[b] = head_asid[0];
      end
    end
  end

  // FILL BACKLOG
  // Walkers holding a line with fills pending, against the backlog threshold.
  logic [4:0] pending_walkers;
  logic fill_backlog;
  logic ev_backlog_q;

  always_comb begin
    pending_walkers = '0;
    for (int w = 0; w < NUM_WALKERS; w++) begin
      pending_walkers = pending_walkers + {4'd0, fill_pending[w]};
    end
  end

  assign fill_backlog = pending_walkers >= 5'(BACKLOG_THRESHOLD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_backlog_q <= 1'b0;
    end else begin
      ev_backlog_q <= fill_backlog;
    end
  end

  assign ev_backlog = ev_backlog_q;

endmodule
