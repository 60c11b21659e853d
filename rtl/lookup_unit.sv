// Lookup side of the MMU: two ports, the bank arbiter, four TLB banks and the response select.
module lookup_unit
  import mayon_pkg::*;
#(
  parameter int NUM_WALKERS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // LOOKUP PORT 0
  input  logic lsu0_req_valid,
  input  logic [VPN_W-1:0] lsu0_req_vpn,
  input  logic [ASID_W-1:0] lsu0_req_asid,
  input  logic [TAG_W-1:0] lsu0_req_tag,
  output logic lsu0_req_ready,
  output logic lsu0_rsp_valid,
  output logic [TAG_W-1:0] lsu0_rsp_tag,
  output logic [PPN_W-1:0] lsu0_rsp_ppn,
  output logic [PERM_W-1:0] lsu0_rsp_perm,
  output logic [1:0] lsu0_rsp_fault,

  // LOOKUP PORT 1
  input  logic lsu1_req_valid,
  input  logic [VPN_W-1:0] lsu1_req_vpn,
  input  logic [ASID_W-1:0] lsu1_req_asid,
  input  logic [TAG_W-1:0] lsu1_req_tag,
  output logic lsu1_req_ready,
  output logic lsu1_rsp_valid,
  output logic [TAG_W-1:0] lsu1_rsp_tag,
  output logic [PPN_W-1:0] lsu1_rsp_ppn,
  output logic [PERM_W-1:0] lsu1_rsp_perm,
  output logic [1:0] lsu1_rsp_fault,

  // CORE CONTROL
  input  logic accept_enable,
  input  logic sweep_active,
  input  logic [6:0] sweep_row,
  output logic lookup_idle,

  // MISS QUEUE
  output logic [NUM_PORTS-1:0] miss_push_valid,
  output lookup_req_t miss_push_req [NUM_PORTS],
  input  logic [4:0] miss_free,

  // WALK RESPONSES
  input  logic [NUM_PORTS-1:0] walk_rsp_valid,
  input  logic [TAG_W-1:0] walk_rsp_tag [NUM_PORTS],
  input  xlate_t walk_rsp_xlate [NUM_PORTS],
  output logic [NUM_PORTS-1:0] walk_rsp_ready,

  // FILLS
  input  logic [NUM_BANKS-1:0] fill_valid,
  input  fill_t fill_data [NUM_BANKS],
  output logic [NUM_BANKS-1:0] fill_ready,
  output logic [NUM_BANKS-1:0] fill_written,
  output logic [WALKER_ID_W-1:0] fill_written_walker [NUM_BANKS],
  output logic [NUM_BANKS-1:0] fill_written_demand,
  input  logic [NUM_WALKERS-1:0] fill_pending,

  // PREDICTOR TRAINING
  output logic [NUM_BANKS-1:0] pb_hit_valid,
  output logic [3:0] pb_hit_dist [NUM_BANKS],

  // EVENTS
  output logic [1:0] ev_lookup,
  output logic [1:0] ev_tlb_hit,
  output logic [1:0] ev_pb_hit,
  output logic [1:0] ev_miss,
  output logic [2:0] ev_parity,
  output logic [2:0] ev_tlb_fill,
  output logic [2:0] ev_pb_fill,
  output logic ev_backlog
);

  // PORTS
  logic [NUM_PORTS-1:0] req_ready;
  logic [NUM_PORTS-1:0] head_valid;
  logic [VPN_W-1:0] head_vpn [NUM_PORTS];
  logic [ASID_W-1:0] head_asid [NUM_PORTS];
  logic [TAG_W-1:0] head_tag [NUM_PORTS];
  logic [NUM_PORTS-1:0] grant;
  logic [NUM_PORTS-1:0] accepted;

  // LOCAL RESETS
  // The core reset is registered once beside each bank and once for the north side, so that no net carries
  // it from the synchroniser to every flop of the unit in one cycle.
  logic north_rst_n;
  logic [3:0] bank_rst_n;

  always_ff @(posedge clk)
    north_rst_n <= rst_n;

  always_ff @(posedge clk)
    bank_rst_n <= {4{rst_n}};

  lsu_port u_port_0 (
    .clk(clk),
    .rst_n(north_rst_n),
    .scan_en(scan_en),
    .accept_enable(accept_enable),
    .req_valid(lsu0_req_valid),
    .req_vpn(lsu0_req_vpn),
    .req_asid(lsu0_req_asid),
    .req_tag(lsu0_req_tag),
    .req_ready(req_ready[0]),
    .head_valid(head_valid[0]),
    .head_vpn(head_vpn[0]),
    .head_asid(head_asid[0]),
    .head_tag(head_tag[0]),
    .dequeue(grant[0]),
    .accepted(accepted[0])
  );

  lsu_port u_port_1 (
    .clk(clk),
    .rst_n(north_rst_n),
    .scan_en(scan_en),
    .accept_enable(accept_enable),
    .req_valid(lsu1_req_valid),
    .req_vpn(lsu1_req_vpn),
    .req_asid(lsu1_req_asid),
    .req_tag(lsu1_req_tag),
    .req_ready(req_ready[1]),
    .head_valid(head_valid[1]),
    .head_vpn(head_vpn[1]),
    .head_asid(head_asid[1]),
    .head_tag(head_tag[1]),
    .dequeue(grant[1]),
    .accepted(accepted[1])
  );

  assign lsu0_req_ready = req_ready[0];
  assign lsu1_req_ready = req_ready[1];

  // ARBITER
  logic [NUM_BANKS-1:0] fill_request;
  logic [NUM_BANKS-1:0] fill_urgent;
  logic [NUM_BANKS-1:0] bank_lookup;
  logic [NUM_BANKS-1:0] bank_fill;
  logic [VPN_W-1:2] bank_vpn [NUM_BANKS];
  logic [ASID_W-1:0] bank_asid [NUM_BANKS];
  logic [NUM_PORTS-1:0] lookup_s2;
  logic [NUM_PORTS-1:0] lookup_s3;
  logic [NUM_PORTS-1:0] lookup_s4;
  logic [NUM_PORTS-1:0] walk_rsp_staged;
  logic [NUM_PORTS-1:0] walk_rsp_waiting;

  bank_arbiter #(
    .NUM_WALKERS(NUM_WALKERS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(north_rst_n),
    .head_valid(head_valid),
    .head_vpn(head_vpn),
    .head_asid(head_asid),
    .grant(grant),
    .fill_request(fill_request),
    .fill_urgent(fill_urgent),
    .bank_lookup(bank_lookup),
    .bank_fill(bank_fill),
    .bank_vpn(bank_vpn),
    .bank_asid(bank_asid),
    .lookup_s2(lookup_s2),
    .lookup_s3(lookup_s3),
    .lookup_s4(lookup_s4),
    .miss_push_valid(miss_push_valid),
    .miss_free(miss_free),
    .walk_rsp_staged(walk_rsp_staged),
    .walk_rsp_waiting(walk_rsp_waiting),
    .fill_pending(fill_pending),
    .ev_backlog(ev_backlog)
  );

  // REQUEST SHIFT REGISTER
  logic [VPN_W-1:0] s4_vpn [NUM_PORTS];
  logic [ASID_W-1:0] s4_asid [NUM_PORTS];
  logic [TAG_W-1:0] s4_tag [NUM_PORTS];

  req_pipe u_req_pipe (
    .clk(clk),
    .rst_n(north_rst_n),
    .scan_en(scan_en),
    .grant(grant),
    .lookup_s2(lookup_s2),
    .lookup_s3(lookup_s3),
    .head_vpn(head_vpn),
    .head_asid(head_asid),
    .head_tag(head_tag),
    .s4_vpn(s4_vpn),
    .s4_asid(s4_asid),
    .s4_tag(s4_tag)
  );

  // BANKS
  logic [NUM_BANKS-1:0] result_hit;
  logic [NUM_BANKS-1:0] result_pb;
  logic [NUM_BANKS-1:0] result_parity;
  logic [PPN_W-1:0] result_ppn [NUM_BANKS];
  logic [PERM_W-1:0] result_perm [NUM_BANKS];
  logic [NUM_BANKS-1:0] fill_written_pb;

  tlb_bank u_bank_0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .scan_en(scan_en),
    .grant_lookup(bank_lookup[0]),
    .grant_fill(bank_fill[0]),
    .grant_vpn(bank_vpn[0]),
    .grant_asid(bank_asid[0]),
    .fill_slot_request(fill_request[0]),
    .fill_slot_urgent(fill_urgent[0]),
    .result_hit(result_hit[0]),
    .result_pb(result_pb[0]),
    .result_parity(result_parity[0]),
    .result_ppn(result_ppn[0]),
    .result_perm(result_perm[0]),
    .result_dist(pb_hit_dist[0]),
    .fill_valid(fill_valid[0]),
    .fill_data(fill_data[0]),
    .fill_ready(fill_ready[0]),
    .fill_written(fill_written[0]),
    .fill_written_walker(fill_written_walker[0]),
    .fill_written_demand(fill_written_demand[0]),
    .fill_written_pb(fill_written_pb[0]),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row)
  );

  tlb_bank u_bank_1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .scan_en(scan_en),
    .grant_lookup(bank_lookup[1]),
    .grant_fill(bank_fill[1]),
    .grant_vpn(bank_vpn[1]),
    .grant_asid(bank_asid[1]),
    .fill_slot_request(fill_request[1]),
    .fill_slot_urgent(fill_urgent[1]),
    .result_hit(result_hit[1]),
    .result_pb(result_pb[1]),
    .result_parity(result_parity[1]),
    .result_ppn(result_ppn[1]),
    .result_perm(result_perm[1]),
    .result_dist(pb_hit_dist[1]),
    .fill_valid(fill_valid[1]),
    .fill_data(fill_data[1]),
    .fill_ready(fill_ready[1]),
    .fill_written(fill_written[1]),
    .fill_written_walker(fill_written_walker[1]),
    .fill_written_demand(fill_written_demand[1]),
    .fill_written_pb(fill_written_pb[1]),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row)
  );

  tlb_bank u_bank_2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .scan_en(scan_en),
    .grant_lookup(bank_lookup[2]),
    .grant_fill(bank_fill[2]),
    .grant_vpn(bank_vpn[2]),
    .grant_asid(bank_asid[2]),
    .fill_slot_request(fill_request[2]),
    .fill_slot_urgent(fill_urgent[2]),
    .result_hit(result_hit[2]),
    .result_pb(result_pb[2]),
    .result_parity(result_parity[2]),
    .result_ppn(result_ppn[2]),
    .result_perm(result_perm[2]),
    .result_dist(pb_hit_dist[2]),
    .fill_valid(fill_valid[2]),
    .fill_data(fill_data[2]),
    .fill_ready(fill_ready[2]),
    .fill_written(fill_written[2]),
    .fill_written_walker(fill_written_walker[2]),
    .fill_written_demand(fill_written_demand[2]),
    .fill_written_pb(fill_written_pb[2]),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row)
  );

  tlb_bank u_bank_3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .scan_en(scan_en),
    .grant_lookup(bank_lookup[3]),
    .grant_fill(bank_fill[3]),
    .grant_vpn(bank_vpn[3]),
    .grant_asid(bank_asid[3]),
    .fill_slot_request(fill_request[3]),
    .fill_slot_urgent(fill_urgent[3]),
    .result_hit(result_hit[3]),
    .result_pb(result_pb[3]),
    .result_parity(result_parity[3]),
    .result_ppn(result_ppn[3]),
    .result_perm(result_perm[3]),
    .result_dist(pb_hit_dist[3]),
    .fill_valid(fill_valid[3]),
    .fill_data(fill_data[3]),
    .fill_ready(fill_ready[3]),
    .fill_written(fill_written[3]),
    .fill_written_walker(fill_written_walker[3]),
    .fill_written_demand(fill_written_demand[3]),
    .fill_written_pb(fill_written_pb[3]),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row)
  );

  assign pb_hit_valid = result_pb;

  // RESPONSE SELECT
  logic [NUM_PORTS-1:0] rsp_valid;
  logic [TAG_W-1:0] rsp_tag [NUM_PORTS];
  xlate_t rsp_xlate [NUM_PORTS];

  rsp_select u_rsp_select (
    .clk(clk),
    .rst_n(north_rst_n),
    .scan_en(scan_en),
    .lookup_s4(lookup_s4),
    .s4_vpn(s4_vpn),
    .s4_asid(s4_asid),
    .s4_tag(s4_tag),
    .result_hit(result_hit),
    .result_pb(result_pb),
    .result_ppn(result_ppn),
    .result_perm(result_perm),
    .walk_rsp_valid(walk_rsp_valid),
    .walk_rsp_tag(walk_rsp_tag),
    .walk_rsp_xlate(walk_rsp_xlate),
    .walk_rsp_ready(walk_rsp_ready),
    .walk_rsp_staged(walk_rsp_staged),
    .walk_rsp_waiting(walk_rsp_waiting),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_xlate(rsp_xlate),
    .miss_push_valid(miss_push_valid),
    .miss_push_req(miss_push_req),
    .ev_tlb_hit(ev_tlb_hit),
    .ev_pb_hit(ev_pb_hit),
    .ev_miss(ev_miss)
  );

  assign lsu0_rsp_valid = rsp_valid[0];
  assign lsu0_rsp_tag = rsp_tag[0];
  assign lsu0_rsp_ppn = rsp_xlate[0].ppn;
  assign lsu0_rsp_perm = rsp_xlate[0].perm;
  assign lsu0_rsp_fault = rsp_xlate[0].fault;
  assign lsu1_rsp_valid = rsp_valid[1];
  assign lsu1_rsp_tag = rsp_tag[1];
  assign lsu1_rsp_ppn = rsp_xlate[1].ppn;
  assign lsu1_rsp_perm = rsp_xlate[1].perm;
  assign lsu1_rsp_fault = rsp_xlate[1].fault;

  // IDLE
  // Built from flops only. A lookup accepted in the cycle that idle is seen
  // shows up in the queue one cycle later.
  assign lookup_idle = !(|head_valid) & !(|lookup_s2) & !(|lookup_s3) & !(|lookup_s4) & !(|rsp_valid) & !(|miss_push_valid) & !(|walk_rsp_staged) & (&fill_ready);

  // EVENTS
  logic [1:0] ev_lookup_q;
  logic [2:0] ev_parity_q;
  logic [2:0] ev_tlb_fill_q;
  logic [2:0] ev_pb_fill_q;

  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      ev_lookup_q <= '0;
      ev_parity_q <= '0;
      ev_tlb_fill_q <= '0;
      ev_pb_fill_q <= '0;
    end else begin
      ev_lookup_q <= {1'b0, accepted[0]} + {1'b0, accepted[1]};
      ev_parity_q <= {2'b0, result_parity[0]} + {2'b0, result_parity[1]} + {2'b0, result_parity[2]} + {2'b0, result_parity[3]};
      ev_tlb_fill_q <= {2'b0, fill_written[0] & !fill_written_pb[0]} + {2'b0, fill_written[1] & !fill_written_pb[1]} + {2'b0, fill_written[2] & !fill_written_pb[2]} + {2'b0, fill_written[3] & !fill_written_pb[3]};
      ev_pb_fill_q <= {2'b0, fill_written[0] & fill_written_pb[0]} + {2'b0, fill_written[1] & fill_written_pb[1]} + {2'b0, fill_written[2] & fill_written_pb[2]} + {2'b0, fill_written[3] & fill_written_pb[3]};
    end
  end

  assign ev_lookup = ev_lookup_q;
  assign ev_parity = ev_parity_q;
  assign ev_tlb_fill = ev_tlb_fill_q;
  assign ev_pb_fill = ev_pb_fill_q;

endmodule
