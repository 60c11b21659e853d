// One TLB bank with its prefetch buffer, compare stage and fill engine.
module tlb_bank
  import mayon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // SLOT FROM THE ARBITER (S1)
  input  logic grant_lookup,
  input  logic grant_fill,
  input  logic [VPN_W-1:2] grant_vpn,
  input  logic [ASID_W-1:0] grant_asid,
  output logic fill_slot_request,
  output logic fill_slot_urgent,

  // RESULT REGISTER (S4)
  output logic result_hit,
  output logic result_pb,
  output logic result_parity,
  output logic [PPN_W-1:0] result_ppn,
  output logic [PERM_W-1:0] result_perm,
  output logic [3:0] result_dist,

  // FILL BUS
  input  logic fill_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  fill_t fill_data,                 // vpn[1:0] is the bank number
  /* verilator lint_on UNUSEDSIGNAL */
  output logic fill_ready,
  output logic fill_written,
  output logic [WALKER_ID_W-1:0] fill_written_walker,
  output logic fill_written_demand,
  output logic fill_written_pb,

  // SWEEP
  input  logic sweep_active,
  input  logic [6:0] sweep_row
);

  localparam int ENTRY_W = 128;
  localparam int ROW_W = 256;
  localparam int WAYS = 4;
  localparam int TAG_BITS = VPN_W - 9;

  typedef enum logic [2:0] {
    FILL_EMPTY,
    FILL_READ,
    FILL_MERGE,
    FILL_WRITE,
    FILL_PB
  } fill_state_t;

  // REQUEST REGISTER (S2)
  logic s2_lookup_q;
  logic s2_fill_q;
  logic [VPN_W-1:2] s2_vpn_q;
  logic [ASID_W-1:0] s2_asid_q;
  logic request_load;
  logic request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_lookup_q <= 1'b0;
      s2_fill_q <= 1'b0;
    end else begin
      s2_lookup_q <= grant_lookup;
      s2_fill_q <= grant_fill;
    end
  end

  assign request_load = grant_lookup | !rst_n;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(request_load),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      s2_vpn_q <= '0;
      s2_asid_q <= '0;
    end else begin
      s2_vpn_q <= grant_vpn;
      s2_asid_q <= grant_asid;
    end
  end

  // SWEEP REGISTER
  // The sweep is registered in the bank to keep the control wire off the
  // macro pins, so the bank writes row r one cycle after sweep_row is r.
  logic sweep_q;
  logic [6:0] sweep_row_q;
  logic sweep_tlb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q <= 1'b0;
      sweep_row_q <= '0;
    end else begin
      sweep_q <= sweep_active;
      sweep_row_q <= sweep_row;
    end
  end

  assign sweep_tlb = sweep_q & !sweep_row_q[6];

  // FILL BUFFER
  fill_state_t fill_state_q;
  fill_state_t fill_state_d;
  logic fill_ready_q;
  logic fill_capture;
  logic fill_clk;
  logic fill_load;
  logic [VPN_W-1:2] fill_vpn_q;
  logic [ASID_W-1:0] fill_asid_q;
  logic [PPN_W-1:0] fill_ppn_q;
  logic [PERM_W-1:0] fill_perm_q;
  logic [3:0] fill_dist_q;
  logic [WALKER_ID_W-1:0] fill_walker_q;
  logic fill_demand_q;
  logic fill_pb_q;
  logic fill_half;
  logic [5:0] fill_row;

  assign fill_capture = fill_valid & fill_ready_q;
  assign fill_load = fill_capture | !rst_n;

  clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_load),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (!rst_n) begin
      fill_vpn_q <= '0;
      fill_asid_q <= '0;
      fill_ppn_q <= '0;
      fill_perm_q <= '0;
      fill_dist_q <= '0;
      fill_walker_q <= '0;
      fill_demand_q <= 1'b0;
      fill_pb_q <= 1'b0;
    end else begin
      fill_vpn_q <= fill_data.vpn[VPN_W-1:2];
      fill_asid_q <= fill_data.asid;
      fill_ppn_q <= fill_data.ppn;
      fill_perm_q <= fill_data.perm;
      fill_dist_q <= fill_data.distance;
      fill_walker_q <= fill_data.walker;
      fill_demand_q <= fill_data.demand;
      fill_pb_q <= fill_data.pb;
    end
  end

  assign fill_half = fill_vpn_q[8];
  assign fill_row = fill_vpn_q[7:2];

  // S2 SLOT USE
  logic lookup_half;
  logic [5:0] lookup_row;
  logic fill_read;
  logic tlb_write;
  logic pb_write;
  logic victim_b_q;

  assign lookup_half = s2_vpn_q[8];
  assign lookup_row = s2_vpn_q[7:2];

  // The fill read takes the half that the lookup in S2 leaves idle, and the
  // whole bank when an urgent read has been granted the slot.
  assign fill_read = (fill_state_q == FILL_READ) & !sweep_tlb & !(s2_lookup_q & (lookup_half == fill_half));
  assign tlb_write = (fill_state_q == FILL_WRITE) & s2_fill_q;
  assign pb_write = (fill_state_q == FILL_PB) & s2_fill_q;

  // FILL SEQUENCE
  logic [4:0] wait_q;
  logic [4:0] wait_d;
  logic fill_waiting;
  logic slot_needed;

  always_comb begin
    fill_state_d = fill_state_q;
    case (fill_state_q)
      FILL_EMPTY: begin
        if (fill_capture) begin
          fill_state_d = fill_data.pb ? FILL_PB : FILL_READ;
        end
      end
      FILL_READ: begin
        if (fill_read) begin
          fill_state_d = FILL_MERGE;
        end
      end
      FILL_MERGE: begin
        fill_state_d = FILL_WRITE;
      end
      FILL_WRITE: begin
        if (s2_fill_q) begin
          fill_state_d = FILL_EMPTY;
        end
      end
      FILL_PB: begin
        if (s2_fill_q) begin
          fill_state_d = FILL_EMPTY;
        end
      end
      default: begin
        fill_state_d = FILL_EMPTY;
      end
    endcase
  end

  assign fill_waiting = (fill_state_q == FILL_READ) | (fill_state_q == FILL_WRITE) | (fill_state_q == FILL_PB);

  // Bit 4 of the wait count is the urgent flag, set after 16 cycles in one state.
  always_comb begin
    if (fill_state_d != fill_state_q) begin
      wait_d = '0;
    end else if (fill_waiting & !wait_q[4]) begin
      wait_d = wait_q + 5'd1;
    end else begin
      wait_d = wait_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state_q <= FILL_EMPTY;
      fill_ready_q <= 1'b1;
      wait_q <= '0;
    end else begin
      fill_state_q <= fill_state_d;
      fill_ready_q <= (fill_state_d == FILL_EMPTY);
      wait_q <= wait_d;
    end
  end

  // The write slot is asked for during the merge, so that the grant reaches
  // S2 in the first write cycle. A read asks only once it is urgent.
  assign slot_needed = (fill_state_q == FILL_MERGE) | (fill_state_q == FILL_WRITE) | (fill_state_q == FILL_PB) | ((fill_state_q == FILL_READ) & wait_q[4]);
  assign fill_slot_request = slot_needed & !s2_fill_q;
  assign fill_slot_urgent = fill_slot_request & wait_q[4];

  assign fill_ready = fill_ready_q;

  // WRITE REPORT
  logic written_q;
  logic [WALKER_ID_W-1:0] written_walker_q;
  logic written_demand_q;
  logic written_pb_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= 1'b0;
      written_walker_q <= '0;
      written_demand_q <= 1'b0;
      written_pb_q <= 1'b0;
    end else begin
      written_q <= tlb_write | pb_write;
      written_walker_q <= fill_walker_q;
      written_demand_q <= fill_demand_q;
      written_pb_q <= fill_pb_q;
    end
  end

  assign fill_written = written_q;
  assign fill_written_walker = written_walker_q;
  assign fill_written_demand = written_demand_q;
  assign fill_written_pb = written_pb_q;

  // TLB MACROS
  logic [ROW_W-1:0] row_q;
  logic [ROW_W-1:0] read_a [2];
  logic [ROW_W-1:0] read_b [2];
  logic [1:0] lookup_read;
  logic [1:0] fill_read_half;
  logic [1:0] write_a;
  logic [1:0] write_b;
  logic [1:0] enable_a;
  logic [1:0] enable_b;
  logic [5:0] address [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      lookup_read[h] = s2_lookup_q & (lookup_half == h[0]);
      fill_read_half[h] = fill_read & (fill_half == h[0]);
      write_a[h] = sweep_tlb | (tlb_write & (fill_half == h[0]) & !victim_b_q);
      write_b[h] = sweep_tlb | (tlb_write & (fill_half == h[0]) & victim_b_q);
      enable_a[h] = write_a[h] | lookup_read[h] | fill_read_half[h];
      enable_b[h] = write_b[h] | lookup_read[h] | fill_read_half[h];
      if (sweep_tlb) begin
        address[h] = sweep_row_q[5:0];
      end else if (lookup_read[h]) begin
        address[h] = lookup_row;
      end else begin
        address[h] = fill_row;
      end
    end
  end

  sram_64x256 u_tlb_a0 (
    .clk(clk),
    .ce(enable_a[0]),
    .we(write_a[0]),
    .addr(address[0]),
    .wdata(row_q),
    .rdata(read_a[0])
  );

  sram_64x256 u_tlb_b0 (
    .clk(clk),
    .ce(enable_b[0]),
    .we(write_b[0]),
    .addr(address[0]),
    .wdata(row_q),
    .rdata(read_b[0])
  );

  sram_64x256 u_tlb_a1 (
    .clk(clk),
    .ce(enable_a[1]),
    .we(write_a[1]),
    .addr(address[1]),
    .wdata(row_q),
    .rdata(read_a[1])
  );

  sram_64x256 u_tlb_b1 (
    .clk(clk),
    .ce(enable_b[1]),
    .we(write_b[1]),
    .addr(address[1]),
    .wdata(row_q),
    .rdata(read_b[1])
  );

  // PREFETCH BUFFER MACROS
  logic pb_write_enable;
  logic [6:0] pb_write_address;
  logic [63:0] pb_tag_word;
  logic [63:0] pb_data_word;
  logic [63:0] pb_tag_write;
  logic [63:0] pb_data_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] pb_tag_read;                // bits 13:0 are spare
  logic [63:0] pb_data_read;               // bits 15:0 are spare
  /* verilator lint_on UNUSEDSIGNAL */

  assign pb_tag_word[PB_TAG_VALID] = 1'b1;
  assign pb_tag_word[PB_TAG_VPN_HI:PB_TAG_VPN_LO] = fill_vpn_q[VPN_W-1:9];
  assign pb_tag_word[PB_TAG_ASID_HI:PB_TAG_ASID_LO] = fill_asid_q;
  assign pb_tag_word[PB_TAG_G] = fill_perm_q[PERM_G];
  assign pb_tag_word[PB_TAG_DIST_HI:PB_TAG_DIST_LO] = fill_dist_q;
  assign pb_tag_word[PB_TAG_PARITY] = ^{1'b1, fill_vpn_q[VPN_W-1:9], fill_asid_q, fill_perm_q[PERM_G], fill_dist_q};
  assign pb_tag_word[PB_TAG_PARITY-1:0] = '0;

  assign pb_data_word[PB_DATA_PPN_HI:PB_DATA_PPN_LO] = fill_ppn_q;
  assign pb_data_word[PB_DATA_PERM_HI:PB_DATA_PERM_LO] = fill_perm_q;
  assign pb_data_word[PB_DATA_PARITY] = ^{fill_ppn_q, fill_perm_q};
  assign pb_data_word[PB_DATA_PARITY-1:0] = '0;

  // The sweep writes the all-zero word, which is invalid with good parity.
  assign pb_write_enable = pb_write | sweep_q;
  assign pb_write_address = sweep_q ? sweep_row_q : fill_vpn_q[8:2];
  assign pb_tag_write = sweep_q ? '0 : pb_tag_word;
  assign pb_data_write = sweep_q ? '0 : pb_data_word;

  regfile_128x64 u_pb_tag (
    .clk(clk),
    .wen(pb_write_enable),
    .waddr(pb_write_address),
    .wdata(pb_tag_write),
    .wmask('1),
    .ren(s2_lookup_q),
    .raddr(s2_vpn_q[8:2]),
    .rdata(pb_tag_read)
  );

  regfile_128x64 u_pb_data (
    .clk(clk),
    .wen(pb_write_enable),
    .waddr(pb_write_address),
    .wdata(pb_data_write),
    .wmask('1),
    .ren(s2_lookup_q),
    .raddr(s2_vpn_q[8:2]),
    .rdata(pb_data_read)
  );

  // COMPARE REGISTER (S3)
  // A lookup that met a sweep in S2 read nothing, so it is dropped to a miss.
  logic s3_lookup_q;
  logic s3_half_q;
  logic [TAG_BITS-1:0] s3_tag_q;
  logic [ASID_W-1:0] s3_asid_q;
  logic compare_load;
  logic compare_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_lookup_q <= 1'b0;
    end else begin
      s3_lookup_q <= s2_lookup_q & !sweep_q;
    end
  end

  assign compare_load = s2_lookup_q | !rst_n;

  clock_gate u_compare_gate (
    .clk(clk),
    .enable(compare_load),
    .test_enable(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    if (!rst_n) begin
      s3_half_q <= 1'b0;
      s3_tag_q <= '0;
      s3_asid_q <= '0;
    end else begin
      s3_half_q <= lookup_half;
      s3_tag_q <= s2_vpn_q[VPN_W-1:9];
      s3_asid_q <= s2_asid_q;
    end
  end

  // WAY COMPARE PER HALF
  // Each half compares against the lookup key when the lookup read it, and
  // against the fill key otherwise, so a fill read and a lookup in the two
  // halves are checked in the same cycle.
  logic [ENTRY_W-1:0] entry [2][WAYS];
  logic [TAG_BITS-1:0] key_tag [2];
  logic [ASID_W-1:0] key_asid [2];
  logic [WAYS-1:0] way_valid [2];
  logic [WAYS-1:0] way_good [2];
  logic [WAYS-1:0] way_tag_match [2];
  logic [WAYS-1:0] way_asid_match [2];
  logic [WAYS-1:0] way_global [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      entry[h][0] = read_a[h][ENTRY_W-1:0];
      entry[h][1] = read_a[h][ROW_W-1:ENTRY_W];
      entry[h][2] = read_b[h][ENTRY_W-1:0];
      entry[h][3] = read_b[h][ROW_W-1:ENTRY_W];
      if (s3_lookup_q & (s3_half_q == h[0])) begin
        key_tag[h] = s3_tag_q;
        key_asid[h] = s3_asid_q;
      end else begin
        key_tag[h] = fill_vpn_q[VPN_W-1:9];
        key_asid[h] = fill_asid_q;
      end
      for (int w = 0; w < WAYS; w++) begin
        way_valid[h][w] = entry[h][w][TLB_VALID];
        way_good[h][w] = !(^{entry[h][w][TLB_VALID:TLB_ASID_LO], entry[h][w][TLB_PARITY_TAG]}) & !(^{entry[h][w][TLB_PPN_HI:TLB_PERM_LO], entry[h][w][TLB_PARITY_DATA]});
        way_tag_match[h][w] = entry[h][w][TLB_TAG_HI:TLB_TAG_LO] == key_tag[h];
        way_asid_match[h][w] = entry[h][w][TLB_ASID_HI:TLB_ASID_LO] == key_asid[h];
        way_global[h][w] = entry[h][w][TLB_PERM_LO+PERM_G];
      end
    end
  end

  // LOOKUP RESULT
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_bad;
  logic tlb_hit;
  logic [PPN_W-1:0] hit_ppn;
  logic [PERM_W-1:0] hit_perm;
  logic pb_good;
  logic pb_hit;
  logic parity_seen;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = way_valid[s3_half_q][w] & way_good[s3_half_q][w] & way_tag_match[s3_half_q][w] & (way_asid_match[s3_half_q][w] | way_global[s3_half_q][w]);
      way_bad[w] = !way_good[s3_half_q][w];
    end
  end

  assign tlb_hit = |way_hit;

  // Way select is priority coded. A set never holds one page twice, so this
  // matters only for entries corrupted outside the fill path.
  always_comb begin
    hit_ppn = entry[s3_half_q][3][TLB_PPN_HI:TLB_PPN_LO];
    hit_perm = entry[s3_half_q][3][TLB_PERM_HI:TLB_PERM_LO];
    for (int w = WAYS - 2; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_ppn = entry[s3_half_q][w][TLB_PPN_HI:TLB_PPN_LO];
        hit_perm = entry[s3_half_q][w][TLB_PERM_HI:TLB_PERM_LO];
      end
    end
  end


  assign pb_good = !(^pb_tag_read[PB_TAG_VALID:PB_TAG_PARITY]) & !(^pb_data_read[PB_DATA_PPN_HI:PB_DATA_PARITY]);
  assign pb_hit = pb_tag_read[PB_TAG_VALID] & pb_good & (pb_tag_read[PB_TAG_VPN_HI:PB_TAG_VPN_LO] == s3_tag_q) & (pb_tag_read[PB_TAG_G] | (pb_tag_read[PB_TAG_ASID_HI:PB_TAG_ASID_LO] == s3_asid_q));
  assign parity_seen = (|way_bad) | !pb_good;

  // RESULT REGISTER
  logic result_hit_q;
  logic result_pb_q;
  logic result_parity_q;
  logic [PPN_W-1:0] result_ppn_q;
  logic [PERM_W-1:0] result_perm_q;
  logic [3:0] result_dist_q;
  logic result_load;
  logic result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_hit_q <= 1'b0;
      result_pb_q <= 1'b0;
      result_parity_q <= 1'b0;
    end else begin
      result_hit_q <= s3_lookup_q & (tlb_hit | pb_hit);
      result_pb_q <= s3_lookup_q & !tlb_hit & pb_hit;
      result_parity_q <= s3_lookup_q & parity_seen;
    end
  end

  assign result_load = s3_lookup_q | !rst_n;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result_ppn_q <= '0;
      result_perm_q <= '0;
      result_dist_q <= '0;
    end else begin
      result_ppn_q <= tlb_hit ? hit_ppn : pb_data_read[PB_DATA_PPN_HI:PB_DATA_PPN_LO];
      result_perm_q <= tlb_hit ? hit_perm : pb_data_read[PB_DATA_PERM_HI:PB_DATA_PERM_LO];
      result_dist_q <= pb_tag_read[PB_TAG_DIST_HI:PB_TAG_DIST_LO];
    end
  end

  assign result_hit = result_hit_q;
  assign result_pb = result_pb_q;
  assign result_parity = result_parity_q;
  assign result_ppn = result_ppn_q;
  assign result_perm = result_perm_q;
  assign result_dist = result_dist_q;

  // VICTIM SELECT
  logic [WAYS-1:0] fill_same;
  logic [WAYS-1:0] fill_free;
  logic [1:0] victim;
  logic use_round_robin;
  logic [1:0] round_robin_q;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      fill_same[w] = way_valid[fill_half][w] & way_good[fill_half][w] & way_tag_match[fill_half][w] & (way_asid_match[fill_half][w] | way_global[fill_half][w] | fill_perm_q[PERM_G]);
      fill_free[w] = !way_valid[fill_half][w] | !way_good[fill_half][w];
    end
  end

  always_comb begin
    use_round_robin = 1'b0;
    if (fill_same[0]) begin
      victim = 2'd0;
    end else if (fill_same[1]) begin
      victim = 2'd1;
    end else if (fill_same[2]) begin
      victim = 2'd2;
    end else if (fill_same[3]) begin
      victim = 2'd3;
    end else if (fill_free[0]) begin
      victim = 2'd0;
    end else if (fill_free[1]) begin
      victim = 2'd1;
    end else if (fill_free[2]) begin
      victim = 2'd2;
    end else if (fill_free[3]) begin
      victim = 2'd3;
    end else begin
      victim = round_robin_q;
      use_round_robin = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_b_q <= 1'b0;
      round_robin_q <= '0;
    end else if (fill_state_q == FILL_MERGE) begin
      victim_b_q <= victim[1];
      if (use_round_robin) begin
        round_robin_q <= round_robin_q + 2'd1;
      end
    end
  end

  // ROW MERGE
  logic [ENTRY_W-1:0] new_entry;
  logic [ROW_W-1:0] old_row;
  logic [ROW_W-1:0] merged_row;
  logic row_load;
  logic row_clear;
  logic row_clk;

  assign new_entry[TLB_VALID] = 1'b1;
  assign new_entry[TLB_TAG_HI:TLB_TAG_LO] = fill_vpn_q[VPN_W-1:9];
  assign new_entry[TLB_ASID_HI:TLB_ASID_LO] = fill_asid_q;
  assign new_entry[TLB_PPN_HI:TLB_PPN_LO] = fill_ppn_q;
  assign new_entry[TLB_PERM_HI:TLB_PERM_LO] = fill_perm_q;
  assign new_entry[TLB_PARITY_TAG] = ^{1'b1, fill_vpn_q[VPN_W-1:9], fill_asid_q};
  assign new_entry[TLB_PARITY_DATA] = ^{fill_ppn_q, fill_perm_q};
  assign new_entry[TLB_PARITY_DATA-1:0] = '0;

  assign old_row = victim[1] ? read_b[fill_half] : read_a[fill_half];
  assign merged_row = victim[0] ? {new_entry, old_row[ENTRY_W-1:0]} : {old_row[ROW_W-1:ENTRY_W], new_entry};

  // The row register doubles as the sweep's write data. It is cleared from
  // the cycle before the bank's sweep starts, which saves a 256-bit mux.
  assign row_clear = sweep_active | sweep_q;
  assign row_load = (fill_state_q == FILL_MERGE) | row_clear | !rst_n;

  clock_gate u_row_gate (
    .clk(clk),
    .enable(row_load),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n | row_clear) begin
      row_q <= '0;
    end else begin
      row_q <= merged_row;
    end
  end

endmodule
