// Walk cache of upper-level table pointers, 64 sets by 4 ways in two macros.
module walk_cache
  import mayon_pkg::*;
#(
  parameter int NUM_WALKERS = 16,
  parameter int TAG_BITS = 27                   // vpn[35:9], low 9 bits zero for a level-2 pointer
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // SWEEP
  input  logic                   sweep_active,
  input  logic [6:0]             sweep_row,

  // WALKER REQUESTS
  input  logic [NUM_WALKERS-1:0] request,
  input  logic [NUM_WALKERS-1:0] request_fill,
  input  logic [NUM_WALKERS-1:0] request_level,   // 1: level-3 table pointer, 0: level-2
  input  logic [PPN_W-1:0]       request_ppn [NUM_WALKERS],
  input  logic [TAG_BITS-1:0]    walker_prefix [NUM_WALKERS],   // vpn[35:9]
  input  logic [ASID_W-1:0]      walker_asid [NUM_WALKERS],
  output logic [NUM_WALKERS-1:0] grant,

  // PROBE RESULT, TO EVERY WALKER
  output logic                   rsp_valid,
  output logic [3:0]             rsp_walker,
  output logic                   rsp_hit,
  output logic [PPN_W-1:0]       rsp_ppn,

  // STATUS AND EVENTS
  output logic                   fill_busy,
  output logic                   ev_wc_hit
);

  localparam int N = NUM_WALKERS;
  localparam int REQUEST_W = 1 + PPN_W + TAG_BITS + ASID_W;
  localparam int META_W = 1 + ASID_W + TAG_BITS + PPN_W;   // level, asid, tag, ppn

  // ENTRY LAYOUT, 128 bits, two to a macro row (way 0 or 2 in bits 127:0)
  localparam int ENTRY_VALID = 127;
  localparam int ENTRY_LEVEL = 126;
  localparam int ENTRY_TAG_HI = 125;
  localparam int ENTRY_TAG_LO = 99;
  localparam int ENTRY_ASID_HI = 98;
  localparam int ENTRY_ASID_LO = 83;
  localparam int ENTRY_PPN_HI = 82;
  localparam int ENTRY_PPN_LO = 43;
  localparam int ENTRY_PARITY_TAG = 42;         // even parity over valid, level, tag and ASID
  localparam int ENTRY_PARITY_DATA = 41;        // even parity over PPN

  // SRAM PINS
  logic             ce_q [2];
  logic             we_q;
  logic [5:0]       addr_q;
  logic [255:0]     wdata_q;
  logic [255:0]     rdata [2];
  logic             wdata_clock;

  // PIPELINE
  logic             stage1_valid_q;
  logic             stage1_fill_q;
  logic [3:0]       stage1_walker_q;
  logic [5:0]       stage1_set_q;
  logic [META_W-1:0] stage1_meta_q;
  logic             stage2_valid_q;
  logic             stage2_fill_q;
  logic [3:0]       stage2_walker_q;
  logic [5:0]       stage2_set_q;
  logic [META_W-1:0] stage2_meta_q;
  logic [1:0]       round_robin_q;

  // ARBITRATION
  logic             fill_in_flight;
  logic             write_next;
  logic             fill_write_q;
  logic             port_free;
  logic [N-1:0]     eligible;
  logic             granted;
  logic [3:0]       grant_walker;
  logic [REQUEST_W-1:0] request_bits [N];
  logic [REQUEST_W-1:0] chosen_bits;
  logic             chosen_level;
  logic [PPN_W-1:0] chosen_ppn;
  logic [TAG_BITS-1:0] chosen_prefix;
  logic [ASID_W-1:0] chosen_asid;
  logic [TAG_BITS-1:0] chosen_tag;
  logic [5:0]       chosen_set;
  logic             chosen_fill;

  // COMPARE
  logic             key_level;
  logic [TAG_BITS-1:0] key_tag;
  logic [ASID_W-1:0] key_asid;
  logic [PPN_W-1:0] key_ppn;
  logic [127:0]     way_entry [4];
  logic [3:0]       way_valid;
  logic [3:0]       way_parity_ok;
  logic [3:0]       way_match;
  logic [3:0]       way_hit;
  logic [3:0]       way_hit_below;
  logic [3:0]       way_free;
  logic [3:0]       way_free_below;
  logic [3:0]       victim;
  logic [3:0]       round_robin_way;
  logic             use_round_robin;
  logic [PPN_W-1:0] way_ppn [4];
  logic [PPN_W-1:0] hit_ppn;
  logic [127:0]     new_entry;
  logic [255:0]     new_row [2];

  // REQUEST ELIGIBILITY
  // No fill read starts while an earlier fill's write is still to come, so a pointer is never held twice.
  // A fill whose row data arrives now writes in the next cycle, and reads wait for it.
  assign fill_in_flight = (stage1_valid_q & stage1_fill_q) | (stage2_valid_q & stage2_fill_q);
  assign write_next = stage2_valid_q & stage2_fill_q & ~sweep_active;
  assign port_free = ~sweep_active & ~write_next;
  assign eligible = request & ~(request_fill & {N{fill_in_flight}}) & {N{port_free}};

  walker_arbiter #(
    .COUNT (N)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (1'b1),
    .grant   (grant)
  );

  walker_encoder #(
    .COUNT (N)
  ) u_encoder (
    .onehot (grant),
    .number (grant_walker)
  );

  assign granted = |grant;

  for (genvar i = 0; i < N; i++) begin : g_request
    assign request_bits[i] = {request_level[i], request_ppn[i], walker_prefix[i], walker_asid[i]};
  end

  select_mux #(
    .COUNT (N),
    .WIDTH (REQUEST_W)
  ) u_request_mux (
    .select (grant),
    .data   (request_bits),
    .out    (chosen_bits)
  );

  assign {chosen_level, chosen_ppn, chosen_prefix, chosen_asid} = chosen_bits;
  assign chosen_fill = |(grant & request_fill);
  assign chosen_tag = chosen_level ? chosen_prefix : {chosen_prefix[26:9], 9'd0};
  assign chosen_set = chosen_level ? chosen_prefix[5:0] : chosen_prefix[14:9];

  // STAGE 1, MACRO READ
  always_ff @(posedge clk)
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage1_fill_q <= 1'b0;
      stage1_walker_q <= '0;
      stage1_set_q <= '0;
      stage1_meta_q <= '0;
    end
    else begin
      stage1_valid_q <= granted;
      stage1_fill_q <= chosen_fill;
      stage1_walker_q <= grant_walker;
      stage1_set_q <= chosen_set;
      stage1_meta_q <= {chosen_level, chosen_asid, chosen_tag, chosen_ppn};
    end

  // STAGE 2, COMPARE
  // A sweep drops a fill in flight, because the sweep writes every row invalid anyway.
  always_ff @(posedge clk)
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
      stage2_fill_q <= 1'b0;
      stage2_walker_q <= '0;
      stage2_set_q <= '0;
      stage2_meta_q <= '0;
    end
    else begin
      stage2_valid_q <= stage1_valid_q & ~(stage1_fill_q & sweep_active);
      stage2_fill_q <= stage1_fill_q;
      stage2_walker_q <= stage1_walker_q;
      stage2_set_q <= stage1_set_q;
      stage2_meta_q <= stage1_meta_q;
    end

  assign key_level = stage2_meta_q[META_W-1];
  assign key_asid = stage2_meta_q[PPN_W+TAG_BITS +: ASID_W];
  assign key_tag = stage2_meta_q[PPN_W +: TAG_BITS];
  assign key_ppn = stage2_meta_q[PPN_W-1:0];

  assign way_entry[0] = rdata[0][127:0];
  assign way_entry[1] = rdata[0][255:128];
  assign way_entry[2] = rdata[1][127:0];
  assign way_entry[3] = rdata[1][255:128];

  always_comb
    for (int w = 0; w < 4; w++) begin
      way_valid[w] = way_entry[w][ENTRY_VALID];
      way_parity_ok[w] = ~(^way_entry[w][ENTRY_VALID:ENTRY_ASID_LO] ^ way_entry[w][ENTRY_PARITY_TAG])
                       & ~(^way_entry[w][ENTRY_PPN_HI:ENTRY_PPN_LO] ^ way_entry[w][ENTRY_PARITY_DATA]);
      way_match[w] = (way_entry[w][ENTRY_LEVEL] == key_level)
                   & (way_entry[w][ENTRY_TAG_HI:ENTRY_TAG_LO] == key_tag)
                   & (way_entry[w][ENTRY_ASID_HI:ENTRY_ASID_LO] == key_asid);
      way_hit[w] = way_valid[w] & way_parity_ok[w] & way_match[w];
      way_free[w] = ~way_valid[w] | ~way_parity_ok[w];
      way_ppn[w] = way_entry[w][ENTRY_PPN_HI:ENTRY_PPN_LO];
    end

  select_mux #(
    .COUNT (4),
    .WIDTH (PPN_W)
  ) u_hit_mux (
    .select (way_hit & ~way_hit_below),
    .data   (way_ppn),
    .out    (hit_ppn)
  );

  // VICTIM: SAME ENTRY, THEN INVALID OR PARITY-FAILED, THEN ROUND-ROBIN
  always_comb
    for (int w = 0; w < 4; w++) begin
      way_hit_below[w] = |(way_hit & ((4'd1 << w) - 4'd1));
      way_free_below[w] = |(way_free & ((4'd1 << w) - 4'd1));
    end

  assign round_robin_way = 4'd1 << round_robin_q;
  assign use_round_robin = ~|way_hit & ~|way_free;

  always_comb
    if (|way_hit)
      victim = way_hit & ~way_hit_below;
    else if (|way_free)
      victim = way_free & ~way_free_below;
    else
      victim = round_robin_way;

  always_ff @(posedge clk)
    if (!rst_n)
      round_robin_q <= '0;
    else if (write_next & use_round_robin)
      round_robin_q <= round_robin_q + 2'd1;

  // NEW ROW
  assign new_entry = {1'b1, key_level, key_tag, key_asid, key_ppn,
                      ^{1'b1, key_level, key_tag, key_asid}, ^key_ppn, 41'd0};

  assign new_row[0] = {victim[1] ? new_entry : way_entry[1], victim[0] ? new_entry : way_entry[0]};
  assign new_row[1] = {victim[3] ? new_entry : way_entry[3], victim[2] ? new_entry : way_entry[2]};

  // SRAM PIN REGISTERS
  // Sweep first, then the pending fill write, then a read for the granted walker.
  always_ff @(posedge clk)
    if (!rst_n) begin
      ce_q[0] <= 1'b0;
      ce_q[1] <= 1'b0;
      we_q <= 1'b0;
      addr_q <= '0;
    end
    else if (sweep_active) begin
      ce_q[0] <= ~sweep_row[6];
      ce_q[1] <= ~sweep_row[6];
      we_q <= 1'b1;
      addr_q <= sweep_row[5:0];
    end
    else if (write_next) begin
      ce_q[0] <= |victim[1:0];
      ce_q[1] <= |victim[3:2];
      we_q <= 1'b1;
      addr_q <= stage2_set_q;
    end
    else begin
      ce_q[0] <= granted;
      ce_q[1] <= granted;
      we_q <= 1'b0;
      addr_q <= chosen_set;
    end

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (sweep_active | write_next | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (wdata_clock)
  );

  always_ff @(posedge wdata_clock)
    if (!rst_n)
      wdata_q <= '0;
    else if (sweep_active)
      wdata_q <= '0;
    else if (|victim[1:0])
      wdata_q <= new_row[0];
    else
      wdata_q <= new_row[1];

  // MACROS
  sram_64x256 u_wc_0 (
    .clk   (clk),
    .ce    (ce_q[0]),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (rdata[0])
  );

  sram_64x256 u_wc_1 (
    .clk   (clk),
    .ce    (ce_q[1]),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (rdata[1])
  );

  // PROBE RESULT
  always_ff @(posedge clk)
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_walker <= '0;
      rsp_hit <= 1'b0;
      rsp_ppn <= '0;
      ev_wc_hit <= 1'b0;
    end
    else begin
      rsp_valid <= stage2_valid_q & ~stage2_fill_q;
      rsp_walker <= stage2_walker_q;
      rsp_hit <= |way_hit;
      rsp_ppn <= hit_ppn;
      ev_wc_hit <= stage2_valid_q & ~stage2_fill_q & (|way_hit);
    end

  // A fill is in flight until its write reaches the macros. Sweep writes are no fill.
  always_ff @(posedge clk)
    if (!rst_n)
      fill_write_q <= 1'b0;
    else
      fill_write_q <= write_next;

  assign fill_busy = fill_in_flight | fill_write_q;

endmodule
