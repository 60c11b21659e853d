// S4 bank select per port, walk-response staging, response and miss-push registers.
module rsp_select
  import mayon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // S4 LOOKUPS
  input  logic [NUM_PORTS-1:0] lookup_s4,
  input  logic [VPN_W-1:0] s4_vpn [NUM_PORTS],
  input  logic [ASID_W-1:0] s4_asid [NUM_PORTS],
  input  logic [TAG_W-1:0] s4_tag [NUM_PORTS],

  // BANK RESULTS
  input  logic [NUM_BANKS-1:0] result_hit,
  input  logic [NUM_BANKS-1:0] result_pb,
  input  logic [PPN_W-1:0] result_ppn [NUM_BANKS],
  input  logic [PERM_W-1:0] result_perm [NUM_BANKS],

  // WALK RESPONSES
  input  logic [NUM_PORTS-1:0] walk_rsp_valid,
  input  logic [TAG_W-1:0] walk_rsp_tag [NUM_PORTS],
  input  xlate_t walk_rsp_xlate [NUM_PORTS],
  output logic [NUM_PORTS-1:0] walk_rsp_ready,
  output logic [NUM_PORTS-1:0] walk_rsp_staged,
  output logic [NUM_PORTS-1:0] walk_rsp_waiting,

  // RESPONSES (S5)
  output logic [NUM_PORTS-1:0] rsp_valid,
  output logic [TAG_W-1:0] rsp_tag [NUM_PORTS],
  output xlate_t rsp_xlate [NUM_PORTS],

  // MISS PUSH (S5)
  output logic [NUM_PORTS-1:0] miss_push_valid,
  output lookup_req_t miss_push_req [NUM_PORTS],

  // EVENTS
  output logic [1:0] ev_tlb_hit,
  output logic [1:0] ev_pb_hit,
  output logic [1:0] ev_miss
);

  // BANK SELECT
  logic [1:0] s4_bank [NUM_PORTS];
  logic [NUM_PORTS-1:0] s4_hit;
  logic [NUM_PORTS-1:0] s4_pb;
  logic [NUM_PORTS-1:0] s4_miss;
  xlate_t s4_xlate [NUM_PORTS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      s4_bank[p] = s4_vpn[p][1:0];
      s4_hit[p] = lookup_s4[p] & result_hit[s4_bank[p]];
      s4_pb[p] = lookup_s4[p] & result_pb[s4_bank[p]];
      s4_miss[p] = lookup_s4[p] & !result_hit[s4_bank[p]];
      s4_xlate[p].ppn = result_ppn[s4_bank[p]];
      s4_xlate[p].perm = result_perm[s4_bank[p]];
      s4_xlate[p].fault = FAULT_NONE;
    end
  end

  // WALK-RESPONSE STAGING
  // A staged response leaves through any S5 slot that no hit claims.
  logic [NUM_PORTS-1:0] staging_empty_q;
  logic [NUM_PORTS-1:0] staged;
  logic [NUM_PORTS-1:0] stage_capture;
  logic [NUM_PORTS-1:0] stage_leave;

  assign staged = ~staging_empty_q;
  assign stage_capture = walk_rsp_valid & staging_empty_q;
  assign stage_leave = staged & ~s4_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_empty_q <= '1;
    end else begin
      staging_empty_q <= (staging_empty_q & ~stage_capture) | stage_leave;
    end
  end

  assign walk_rsp_ready = staging_empty_q;
  assign walk_rsp_staged = staged;
  assign walk_rsp_waiting = staged & s4_hit;

  // RESPONSE AND MISS-PUSH REGISTERS
  logic [NUM_PORTS-1:0] rsp_valid_q;
  logic [NUM_PORTS-1:0] miss_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= '0;
      miss_valid_q <= '0;
    end else begin
      rsp_valid_q <= s4_hit | staged;
      miss_valid_q <= s4_miss;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic stage_load;
    logic stage_clk;
    logic [TAG_W-1:0] staged_tag_q;
    xlate_t staged_xlate_q;
    logic rsp_load;
    logic rsp_clk;
    logic [TAG_W-1:0] rsp_tag_q;
    xlate_t rsp_xlate_q;
    logic miss_load;
    logic miss_clk;
    lookup_req_t miss_req_q;

    assign stage_load = stage_capture[p] | !rst_n;
    assign rsp_load = lookup_s4[p] | staged[p] | !rst_n;
    assign miss_load = lookup_s4[p] | !rst_n;

    clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_load),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        staged_tag_q <= '0;
        staged_xlate_q <= '0;
      end else begin
        staged_tag_q <= walk_rsp_tag[p];
        staged_xlate_q <= walk_rsp_xlate[p];
      end
    end

    // The load enable is the S4 occupancy, not the bank's hit, so the gate
    // does not wait for the result wire from the bank.
    clock_gate u_rsp_gate (
      .clk(clk),
      .enable(rsp_load),
      .test_enable(scan_en),
      .gated_clk(rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
      if (!rst_n) begin
        rsp_tag_q <= '0;
        rsp_xlate_q <= '0;
      end else if (s4_hit[p]) begin
        rsp_tag_q <= s4_tag[p];
        rsp_xlate_q <= s4_xlate[p];
      end else begin
        rsp_tag_q <= staged_tag_q;
        rsp_xlate_q <= staged_xlate_q;
      end
    end

    assign rsp_tag[p] = rsp_tag_q;
    assign rsp_xlate[p] = rsp_xlate_q;

    clock_gate u_miss_gate (
      .clk(clk),
      .enable(miss_load),
      .test_enable(scan_en),
      .gated_clk(miss_clk)
    );

    always_ff @(posedge miss_clk) begin
      if (!rst_n) begin
        miss_req_q <= '0;
      end else begin
        miss_req_q.vpn <= s4_vpn[p];
        miss_req_q.asid <= s4_asid[p];
        miss_req_q.port <= p[0];
        miss_req_q.tag <= s4_tag[p];
      end
    end

    assign miss_push_req[p] = miss_req_q;
  end

  assign rsp_valid = rsp_valid_q;
  assign miss_push_valid = miss_valid_q;

  // EVENTS
  logic [1:0] ev_tlb_hit_q;
  logic [1:0] ev_pb_hit_q;
  logic [1:0] ev_miss_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_tlb_hit_q <= '0;
      ev_pb_hit_q <= '0;
      ev_miss_q <= '0;
    end else begin
      ev_tlb_hit_q <= {1'b0, s4_hit[0] & !s4_pb[0]} + {1'b0, s4_hit[1] & !s4_pb[1]};
      ev_pb_hit_q <= {1'b0, s4_pb[0]} + {1'b0, s4_pb[1]};
      ev_miss_q <= {1'b0, s4_miss[0]} + {1'b0, s4_miss[1]};
    end
  end

  assign ev_tlb_hit = ev_tlb_hit_q;
  assign ev_pb_hit = ev_pb_hit_q;
  assign ev_miss = ev_miss_q;

endmodule
