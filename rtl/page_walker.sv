// One page walker: walk-cache probes, table reads, leaf line, result and fills.
module page_walker
  import mayon_pkg::*;
#(
  parameter int WALKER_ID = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // WALK TABLE
  input  logic                 start,
  input  logic                 retire,
  input  logic [VPN_W-1:0]     vpn,
  input  logic [ASID_W-1:0]    asid,
  output logic                 result_valid,
  output xlate_t               result,
  output logic                 quiet,

  // CONTROL
  input  logic [PPN_W-1:0]     root_ppn,
  input  logic                 walk_cache_enable,
  input  logic                 prefetch_enable,

  // WALK CACHE
  output logic                 wc_request,
  output logic                 wc_fill,
  output logic                 wc_level,         // 1: level-3 table pointer, 0: level-2
  output logic [PPN_W-1:0]     wc_ppn,
  input  logic                 wc_grant,
  input  logic                 wc_rsp_valid,
  input  logic [3:0]           wc_rsp_walker,
  input  logic                 wc_rsp_hit,
  input  logic [PPN_W-1:0]     wc_rsp_ppn,

  // L2
  output logic                 l2_request,
  output logic [L2_ADDR_W-1:0] l2_address,
  input  logic                 l2_grant,
  input  logic                 l2_rsp_valid,
  input  logic [3:0]           l2_rsp_id,
  input  logic                 l2_rsp_beat,
  input  logic [255:0]         l2_rsp_data,
  input  logic                 l2_rsp_error,

  // PREDICTOR
  output logic                 leaf_request,
  input  logic                 leaf_grant,
  input  logic                 leaf_forced,
  input  logic [15:0]          harvest_enable,   // indexed by the 4-bit distance

  // FILLS
  output logic [3:0]           fill_request,
  output fill_t                fill_offer [4],
  input  logic [3:0]           fill_grant,
  input  logic [3:0]           fill_written,
  input  logic [3:0]           fill_written_walker [4],
  input  logic [3:0]           fill_written_demand,
  output logic                 fill_pending
);

  localparam logic [3:0] ID = 4'(WALKER_ID);
  localparam logic [3:0] HOLD_CYCLES = 4'd8;

  typedef enum logic [2:0] {
    IDLE,
    PROBE_LEAF,
    PROBE_MID,
    READ,
    WAIT,
    DECODE,
    TICKET,
    DONE
  } state_t;

  state_t            state_q;
  logic [1:0]        level_q;
  logic [PPN_W-1:0]  table_q;          // root at start, then the table being read
  logic [PPN_W-1:0]  mid_table_q;      // level-2 table read from a level-1 pointer
  logic              mid_read_q;
  logic              leaf_read_q;
  logic              wc_request_q;
  logic              l2_request_q;
  logic [1:0]        got_q;
  logic              error_q;
  xlate_t            result_q;
  logic              result_valid_q;
  logic [7:0]        pend_q;           // TLB and PB fills by PTE index
  logic [7:0]        pend_d;
  logic [1:0]        wc_pend_q;        // walk-cache fills: 0 level-2 pointer, 1 level-3 pointer
  logic              leaf_request_q;
  logic [3:0]        timer_q;
  logic              quiet_q;
  logic              fill_pending_q;
  logic [191:0]      line_low_q;       // PTE 0 to 3, used bits only
  logic [191:0]      line_high_q;      // PTE 4 to 7
  logic [191:0]      beat_fields;

  logic              walker_clock;
  logic              low_clock;
  logic              high_clock;
  logic              capture;
  logic              capture_low;
  logic              capture_high;
  logic              line_complete;
  logic              wc_rsp_mine;
  logic              demand_written;
  logic [8:0]        index;
  logic [2:0]        demand_index;
  logic [47:0]       pte [8];          // PPN in 47:8, flags D A G U X W R V in 7:0
  logic [47:0]       leaf_pte;
  logic [PPN_W-1:0]  leaf_ppn;
  logic [PERM_W-1:0] leaf_perm;
  logic              pte_valid;
  logic              pte_read;
  logic              pte_write;
  logic              pte_execute;
  logic              misaligned;
  logic              descend;
  logic              leaf_ok;
  logic [1:0]        fault_code;
  logic [PPN_W-1:0]  translated_ppn;
  logic [7:0]        neighbour_ok;
  logic [7:0]        harvest;
  logic [7:0]        granted;
  logic [1:0]        wc_granted;

  // CLOCK GATES
  clock_gate u_walker_gate (
    .clk         (clk),
    .enable      ((state_q != IDLE) | start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (walker_clock)
  );

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (capture_low | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (capture_high | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  // LINE CAPTURE
  assign capture = l2_rsp_valid & (l2_rsp_id == ID) & (state_q == WAIT);
  assign capture_low = capture & ~l2_rsp_beat;
  assign capture_high = capture & l2_rsp_beat;
  assign line_complete = capture & (&(got_q | {l2_rsp_beat, ~l2_rsp_beat}));

  // Only the flags and the PPN of each PTE are kept, because the other bits are ignored.
  always_comb
    for (int j = 0; j < 4; j++)
      beat_fields[48*j +: 48] = {l2_rsp_data[64*j+10 +: PPN_W], l2_rsp_data[64*j +: 8]};

  always_ff @(posedge low_clock)
    if (!rst_n)
      line_low_q <= '0;
    else
      line_low_q <= beat_fields;

  always_ff @(posedge high_clock)
    if (!rst_n)
      line_high_q <= '0;
    else
      line_high_q <= beat_fields;

  always_comb
    for (int j = 0; j < 4; j++) begin
      pte[j] = line_low_q[48*j +: 48];
      pte[j+4] = line_high_q[48*j +: 48];
    end

  // TABLE INDEX
  always_comb
    case (level_q)
      2'd0:    index = vpn[35:27];
      2'd1:    index = vpn[26:18];
      2'd2:    index = vpn[17:9];
      default: index = vpn[8:0];
    endcase

  assign demand_index = vpn[2:0];
  assign l2_address = {table_q, index[8:3]};

  // PTE DECODE
  assign leaf_pte = pte[index[2:0]];
  assign leaf_ppn = leaf_pte[47:8];
  assign leaf_perm = {leaf_pte[1], leaf_pte[2], leaf_pte[3], leaf_pte[4], leaf_pte[5], leaf_pte[6], leaf_pte[7]};
  assign pte_valid = leaf_pte[0];
  assign pte_read = leaf_pte[1];
  assign pte_write = leaf_pte[2];
  assign pte_execute = leaf_pte[3];

  always_comb
    case (level_q)
      2'd0:    misaligned = |leaf_ppn[26:0];
      2'd1:    misaligned = |leaf_ppn[17:0];
      2'd2:    misaligned = |leaf_ppn[8:0];
      default: misaligned = 1'b0;
    endcase

  always_comb
    case (level_q)
      2'd0:    translated_ppn = {leaf_ppn[39:27], vpn[26:0]};
      2'd1:    translated_ppn = {leaf_ppn[39:18], vpn[17:0]};
      2'd2:    translated_ppn = {leaf_ppn[39:9], vpn[8:0]};
      default: translated_ppn = leaf_ppn;
    endcase

  assign descend = ~error_q & pte_valid & ~pte_read & ~pte_write & ~pte_execute & (level_q != 2'd3);
  assign leaf_ok = ~error_q & pte_valid & (pte_read | (pte_execute & ~pte_write)) & ~misaligned;

  always_comb
    if (error_q)
      fault_code = FAULT_ACCESS;
    else if (leaf_ok)
      fault_code = FAULT_NONE;
    else
      fault_code = FAULT_PAGE;

  // HARVEST
  // A neighbour qualifies as a level-3 leaf that a demand walk would return without fault.
  always_comb
    for (int j = 0; j < 8; j++) begin
      neighbour_ok[j] = pte[j][0] & (pte[j][1] | (pte[j][3] & ~pte[j][2])) & (3'(j) != demand_index);
      harvest[j] = neighbour_ok[j] & (leaf_forced | harvest_enable[4'(j) - {1'b0, demand_index}]);
    end

  // FILL OFFERS
  // Bank b holds PTE b and PTE b+4 of the line, and PTE b goes first.
  for (genvar b = 0; b < 4; b++) begin : g_offer
    logic              pick_high;
    logic [2:0]        entry;
    logic              demand;
    logic [47:1]       offer_pte;
    logic [PPN_W-1:0]  offer_ppn;
    logic [PERM_W-1:0] offer_perm;
    logic [3:0]        offer_distance;

    assign pick_high = ~pend_q[b];
    assign entry = {pick_high, 2'(b)};
    assign demand = entry == demand_index;
    assign offer_pte = pick_high ? pte[b+4][47:1] : pte[b][47:1];

    assign fill_request[b] = pend_q[b] | pend_q[b+4];
    assign offer_ppn = demand ? result_q.ppn : offer_pte[47:8];
    assign offer_perm = demand ? result_q.perm : {offer_pte[1], offer_pte[2], offer_pte[3], offer_pte[4], offer_pte[5], offer_pte[6], offer_pte[7]};
    assign offer_distance = {1'b0, entry} - {1'b0, demand_index};

    // Packed in field order: pb, vpn, asid, ppn, perm, distance, walker, demand.
    assign fill_offer[b] = {~demand, vpn[35:3], entry, asid, offer_ppn, offer_perm, offer_distance, ID, demand};

    assign granted[b] = fill_grant[b] & pend_q[b];
    assign granted[b+4] = fill_grant[b] & ~pend_q[b];
  end

  always_comb
    if (state_q == DECODE)
      pend_d = leaf_ok ? (8'd1 << demand_index) : 8'd0;
    else if ((state_q == TICKET) & leaf_grant)
      pend_d = (pend_q & ~granted) | harvest;
    else
      pend_d = pend_q & ~granted;

  // WALK-CACHE REQUEST
  assign wc_rsp_mine = wc_rsp_valid & (wc_rsp_walker == ID);
  assign wc_request = wc_request_q | (|wc_pend_q);
  assign wc_fill = |wc_pend_q;
  assign wc_level = wc_request_q ? (state_q == PROBE_LEAF) : ~wc_pend_q[0];
  assign wc_ppn = wc_pend_q[0] ? mid_table_q : table_q;
  assign wc_granted = {wc_grant & ~wc_pend_q[0] & wc_pend_q[1], wc_grant & wc_pend_q[0]};

  // DEMAND FILL WRITTEN
  always_comb begin
    demand_written = 1'b0;
    for (int b = 0; b < 4; b++)
      if (fill_written[b] & fill_written_demand[b] & (fill_written_walker[b] == ID))
        demand_written = 1'b1;
  end

  // WALK SEQUENCE
  always_ff @(posedge walker_clock)
    if (!rst_n) begin
      state_q <= IDLE;
      level_q <= '0;
      table_q <= '0;
      wc_request_q <= 1'b0;
      l2_request_q <= 1'b0;
    end
    else
      case (state_q)
        IDLE:
          if (start) begin
            table_q <= root_ppn;
            level_q <= 2'd0;
            if (walk_cache_enable) begin
              state_q <= PROBE_LEAF;
              wc_request_q <= 1'b1;
            end
            else begin
              state_q <= READ;
              l2_request_q <= 1'b1;
            end
          end
        PROBE_LEAF: begin
          if (wc_grant)
            wc_request_q <= 1'b0;
          if (wc_rsp_mine & wc_rsp_hit) begin
            table_q <= wc_rsp_ppn;
            level_q <= 2'd3;
            state_q <= READ;
            l2_request_q <= 1'b1;
          end
          else if (wc_rsp_mine) begin
            state_q <= PROBE_MID;
            wc_request_q <= 1'b1;
          end
        end
        PROBE_MID: begin
          if (wc_grant)
            wc_request_q <= 1'b0;
          if (wc_rsp_mine & wc_rsp_hit) begin
            table_q <= wc_rsp_ppn;
            level_q <= 2'd2;
            state_q <= READ;
            l2_request_q <= 1'b1;
          end
          else if (wc_rsp_mine) begin
            state_q <= READ;
            l2_request_q <= 1'b1;
          end
        end
        READ:
          if (l2_grant) begin
            l2_request_q <= 1'b0;
            state_q <= WAIT;
          end
        WAIT:
          if (line_complete)
            state_q <= DECODE;
        DECODE:
          if (descend) begin
            table_q <= leaf_ppn;
            level_q <= level_q + 2'd1;
            state_q <= READ;
            l2_request_q <= 1'b1;
          end
          else if (leaf_ok & (level_q == 2'd3) & prefetch_enable)
            state_q <= TICKET;
          else
            state_q <= DONE;
        TICKET:
          if (leaf_grant)
            state_q <= DONE;
        DONE:
          if (retire)
            state_q <= IDLE;
        default:
          state_q <= IDLE;
      endcase

  // BEATS
  always_ff @(posedge walker_clock)
    if (!rst_n) begin
      got_q <= '0;
      error_q <= 1'b0;
    end
    else if (l2_grant & l2_request_q) begin
      got_q <= '0;
      error_q <= 1'b0;
    end
    else if (capture) begin
      got_q <= got_q | {l2_rsp_beat, ~l2_rsp_beat};
      error_q <= error_q | l2_rsp_error;
    end

  // POINTERS READ FROM L2
  always_ff @(posedge walker_clock)
    if (!rst_n) begin
      mid_table_q <= '0;
      mid_read_q <= 1'b0;
      leaf_read_q <= 1'b0;
    end
    else if (start) begin
      mid_read_q <= 1'b0;
      leaf_read_q <= 1'b0;
    end
    else if ((state_q == DECODE) & descend & (level_q == 2'd1)) begin
      mid_table_q <= leaf_ppn;
      mid_read_q <= 1'b1;
    end
    else if ((state_q == DECODE) & descend & (level_q == 2'd2))
      leaf_read_q <= 1'b1;

  // RESULT
  always_ff @(posedge walker_clock)
    if (!rst_n) begin
      result_q <= '0;
      result_valid_q <= 1'b0;
    end
    else if (retire)
      result_valid_q <= 1'b0;
    else if ((state_q == DECODE) & ~descend) begin
      result_valid_q <= 1'b1;
      result_q.fault <= fault_code;
      result_q.ppn <= leaf_ok ? translated_ppn : '0;
      result_q.perm <= leaf_ok ? leaf_perm : '0;
    end

  // FILL STATE
  // Faults fill nothing, walk-cache entries included.
  always_ff @(posedge walker_clock)
    if (!rst_n) begin
      pend_q <= '0;
      wc_pend_q <= '0;
      leaf_request_q <= 1'b0;
      fill_pending_q <= 1'b0;
    end
    else begin
      pend_q <= pend_d;
      fill_pending_q <= |pend_d;
      if ((state_q == DECODE) & leaf_ok & walk_cache_enable)
        wc_pend_q <= {leaf_read_q, mid_read_q};
      else
        wc_pend_q <= wc_pend_q & ~wc_granted;
      if ((state_q == DECODE) & leaf_ok & (level_q == 2'd3) & prefetch_enable)
        leaf_request_q <= 1'b1;
      else if (leaf_grant)
        leaf_request_q <= 1'b0;
    end

  // HOLD AFTER THE DEMAND FILL
  // The walker stays busy for eight cycles after the bank reports the demand fill,
  // so a lookup that read the set just before the write still finds the walk to merge into.
  always_ff @(posedge walker_clock)
    if (!rst_n)
      timer_q <= '0;
    else if (start | retire)
      timer_q <= '0;
    else if (demand_written)
      timer_q <= 4'd1;
    else if ((timer_q != 4'd0) & (timer_q != HOLD_CYCLES))
      timer_q <= timer_q + 4'd1;

  always_ff @(posedge walker_clock)
    if (!rst_n)
      quiet_q <= 1'b0;
    else
      quiet_q <= (state_q == DONE) & ~retire & ~|pend_q & ~|wc_pend_q
               & ((result_q.fault != FAULT_NONE) | (timer_q == HOLD_CYCLES));

  // OUTPUTS
  assign result_valid = result_valid_q;
  assign result = result_q;
  assign quiet = quiet_q;
  assign l2_request = l2_request_q;
  assign leaf_request = leaf_request_q;
  assign fill_pending = fill_pending_q;

endmodule
