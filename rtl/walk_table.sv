// Walker allocation loop, merge lists and walk-response drain.
module walk_table
  import mayon_pkg::*;
#(
  parameter int NUM_WALKERS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // MISS QUEUE HEAD
  input  logic [1:0]             head_valid,
  input  lookup_req_t            head_req [2],
  output logic [1:0]             pop,

  // WALKER BODIES
  output logic [NUM_WALKERS-1:0] walker_start,
  output logic [NUM_WALKERS-1:0] walker_retire,
  output logic [NUM_WALKERS-1:0] walker_busy,
  output logic [VPN_W-1:0]       walker_vpn [NUM_WALKERS],
  output logic [ASID_W-1:0]      walker_asid [NUM_WALKERS],
  input  logic [NUM_WALKERS-1:0] result_valid,
  input  xlate_t                 result_xlate [NUM_WALKERS],
  input  logic [NUM_WALKERS-1:0] walker_quiet,

  // WALK RESPONSES
  output logic [1:0]             walk_rsp_valid,
  output logic [TAG_W-1:0]       walk_rsp_tag [2],
  output xlate_t                 walk_rsp_xlate [2],
  input  logic [1:0]             walk_rsp_ready,

  // EVENTS
  output logic [1:0]             ev_merge,
  output logic [1:0]             ev_walk
);

  localparam int N = NUM_WALKERS;
  localparam int SLOTS = MERGE_DEPTH;
  localparam int KEY_W = VPN_W + ASID_W;
  localparam int SLOT_W = 1 + TAG_W;            // port, tag
  localparam int XLATE_W = PPN_W + PERM_W + 2;

  // WALKER STATE
  logic [N-1:0]       busy_q;
  logic [KEY_W-1:0]   key_q [N];                 // vpn, asid
  logic [SLOTS-1:0]   slot_valid_q [N];
  logic [SLOT_W-1:0]  slot_q [N][SLOTS];
  logic [N-1:0]       start_q;
  logic [N-1:0]       retire_q;

  // ALLOCATION
  logic [KEY_W-1:0]   head_key [2];
  logic [SLOT_W-1:0]  head_slot [2];
  logic [N-1:0]       match_first;
  logic [N-1:0]       match_second;
  logic               same_page;
  logic [N-1:0]       free_first;
  logic [N-1:0]       free_second;
  logic               free_one;
  logic               free_two;
  logic [SLOTS-1:0]   slot_first [N];
  logic [SLOTS-1:0]   slot_second [N];
  logic [N-1:0]       room_one;
  logic [N-1:0]       room_two;
  logic               hit_first;
  logic               hit_second;
  logic               merge_room_first;
  logic               merge_room_second;
  logic               merge_room_pair;
  logic               ok_second;
  logic               accept_first;
  logic               accept_second;
  logic               new_second;
  logic [N-1:0]       target_first;
  logic [N-1:0]       target_second;
  logic [N-1:0]       allocate_first;
  logic [N-1:0]       allocate_second;
  logic [N-1:0]       merge_any;
  logic [N-1:0]       release_walker;
  logic [KEY_W-1:0]   lowest_key;
  logic [N-1:0]       key_load;
  logic [N-1:0]       key_clock;
  logic [SLOTS-1:0]   write_first [N];
  logic [SLOTS-1:0]   write_second [N];
  logic [SLOTS-1:0]   slot_set [N];
  logic [N-1:0]       slot_clock;
  logic [N-1:0]       list_candidate;

  // DRAIN
  logic [SLOTS-1:0]   port_slots [2][N];
  logic [SLOTS-1:0]   port_slots_below [2][N];
  logic [SLOTS-1:0]   drain_pick [2][N];
  logic [N-1:0]       drain_candidate [2];
  logic [N-1:0]       drain_grant [2];
  logic [SLOTS-1:0]   drain_clear [N];
  logic [TAG_W-1:0]   slot_tags [N][SLOTS];
  logic [TAG_W-1:0]   walker_tag [2][N];
  logic [XLATE_W-1:0] result_bits [N];
  logic [TAG_W-1:0]   drain_tag [2];
  logic [XLATE_W-1:0] drain_xlate [2];
  logic [1:0]         drain_load;
  logic [1:0]         drain_take;
  logic [1:0]         out_clock;
  logic [1:0]         out_valid_q;

  // HEAD FIELDS
  for (genvar h = 0; h < 2; h++) begin : g_head
    assign head_key[h] = {head_req[h].vpn, head_req[h].asid};
    assign head_slot[h] = {head_req[h].port, head_req[h].tag};
  end

  // PARALLEL COMPARE
  // Every head is compared with every busy walker and with the other head at once.
  always_comb
    for (int i = 0; i < N; i++) begin
      match_first[i] = busy_q[i] & (key_q[i] == head_key[0]);
      match_second[i] = busy_q[i] & (key_q[i] == head_key[1]);
    end

  assign same_page = head_key[0] == head_key[1];

  // FREE WALKERS AND FREE SLOTS
  lowest_two #(
    .COUNT (N)
  ) u_free (
    .value   (~busy_q),
    .first   (free_first),
    .second  (free_second),
    .any_one (free_one),
    .any_two (free_two)
  );

  for (genvar i = 0; i < N; i++) begin : g_slot_free
    lowest_two #(
      .COUNT (SLOTS)
    ) u_slot_free (
      .value   (~slot_valid_q[i]),
      .first   (slot_first[i]),
      .second  (slot_second[i]),
      .any_one (room_one[i]),
      .any_two (room_two[i])
    );
  end

  // ACCEPT DECISION
  // A free walker has an empty list, so a new walk always has room for the second head.
  assign hit_first = |match_first;
  assign hit_second = |match_second;
  assign merge_room_first = |(match_first & room_one);
  assign merge_room_second = |(match_second & room_one);
  assign merge_room_pair = |(match_first & room_two);

  assign accept_first = head_valid[0] & (hit_first ? merge_room_first : free_one);

  always_comb
    if (same_page)
      ok_second = ~hit_first | merge_room_pair;
    else if (hit_second)
      ok_second = merge_room_second;
    else
      ok_second = hit_first ? free_one : free_two;

  assign accept_second = accept_first & head_valid[1] & ok_second;
  assign new_second = ~same_page & ~hit_second;

  assign pop = {accept_second, accept_first};

  // TARGET WALKERS
  assign target_first = hit_first ? match_first : free_first;

  always_comb
    if (same_page)
      target_second = target_first;
    else if (hit_second)
      target_second = match_second;
    else if (hit_first)
      target_second = free_first;
    else
      target_second = free_second;

  assign allocate_first = target_first & {N{accept_first & ~hit_first}};
  assign allocate_second = target_second & {N{accept_second & new_second}};
  assign merge_any = (match_first & {N{accept_first}}) | (match_second & {N{accept_second}});

  // RELEASE
  // A merge in the release cycle keeps the walker, so the merged request is still answered.
  always_comb
    for (int i = 0; i < N; i++)
      release_walker[i] = busy_q[i] & walker_quiet[i] & ~|slot_valid_q[i] & ~merge_any[i];

  always_ff @(posedge clk)
    if (!rst_n)
      busy_q <= '0;
    else
      busy_q <= (busy_q & ~release_walker) | allocate_first | allocate_second;

  always_ff @(posedge clk)
    if (!rst_n)
      start_q <= '0;
    else
      start_q <= allocate_first | allocate_second;

  always_ff @(posedge clk)
    if (!rst_n)
      retire_q <= '0;
    else
      retire_q <= release_walker;

  // KEY REGISTERS
  // The two lowest free walkers load a head key every cycle whether or not it is accepted.
  // A free walker's key is never compared, so only the busy bit has to be exact.
  assign lowest_key = hit_first ? head_key[1] : head_key[0];
  assign key_load = free_first | free_second;

  for (genvar i = 0; i < N; i++) begin : g_key
    clock_gate u_gate (
      .clk         (clk),
      .enable      (key_load[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (key_clock[i])
    );

    logic [KEY_W-1:0] value_q;

    always_ff @(posedge key_clock[i])
      if (!rst_n)
        value_q <= '0;
      else if (free_first[i])
        value_q <= lowest_key;
      else
        value_q <= head_key[1];

    assign key_q[i] = value_q;

    assign walker_vpn[i] = key_q[i][KEY_W-1:ASID_W];
    assign walker_asid[i] = key_q[i][ASID_W-1:0];
  end

  // MERGE LIST WRITES
  // The first head takes the target's lowest free slot. The second takes the next one
  // when both go to one walker, otherwise the lowest free slot of its own target.
  // Payloads are written into the free slots of every candidate walker before the accept
  // is known, so only the valid bits wait for it. A free slot's payload is never read.
  always_comb
    for (int i = 0; i < N; i++) begin
      write_first[i] = slot_first[i] & {SLOTS{accept_first & target_first[i]}};
      write_second[i] = (same_page ? slot_second[i] : slot_first[i]) & {SLOTS{accept_second & target_second[i]}};
      slot_set[i] = write_first[i] | write_second[i];
    end

  assign list_candidate = match_first | match_second | free_first | free_second;

  for (genvar i = 0; i < N; i++) begin : g_list
    clock_gate u_gate (
      .clk         (clk),
      .enable      (list_candidate[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[i])
    );

    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      logic [SLOT_W-1:0] value_q;

      always_ff @(posedge slot_clock[i])
        if (!rst_n)
          value_q <= '0;
        else if (slot_first[i][k])
          value_q <= target_first[i] ? head_slot[0] : head_slot[1];
        else if (slot_second[i][k])
          value_q <= head_slot[1];

      assign slot_q[i][k] = value_q;

      assign slot_tags[i][k] = slot_q[i][k][TAG_W-1:0];
    end

    always_ff @(posedge clk)
      if (!rst_n)
        slot_valid_q[i] <= '0;
      else
        slot_valid_q[i] <= (slot_valid_q[i] & ~drain_clear[i]) | slot_set[i];
  end

  // DRAIN SELECT
  // Each port takes the lowest pending slot of the walker that its round-robin picks.
  always_comb
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < N; i++) begin
        for (int k = 0; k < SLOTS; k++)
          port_slots[p][i][k] = slot_valid_q[i][k] & (slot_q[i][k][TAG_W] == p[0]);
        for (int k = 0; k < SLOTS; k++)
          port_slots_below[p][i][k] = |(port_slots[p][i] & ((SLOTS'(1) << k) - SLOTS'(1)));
        drain_pick[p][i] = port_slots[p][i] & ~port_slots_below[p][i];
        drain_candidate[p][i] = result_valid[i] & (|port_slots[p][i]);
      end

  for (genvar i = 0; i < N; i++) begin : g_result
    assign result_bits[i] = result_xlate[i];
  end

  for (genvar p = 0; p < 2; p++) begin : g_drain
    assign drain_load[p] = ~out_valid_q[p] | walk_rsp_ready[p];
    assign drain_take[p] = drain_load[p] & (|drain_candidate[p]);

    walker_arbiter #(
      .COUNT (N)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (drain_candidate[p]),
      .advance (drain_load[p]),
      .grant   (drain_grant[p])
    );

    for (genvar i = 0; i < N; i++) begin : g_walker_tag
      select_mux #(
        .COUNT (SLOTS),
        .WIDTH (TAG_W)
      ) u_tag (
        .select (drain_pick[p][i]),
        .data   (slot_tags[i]),
        .out    (walker_tag[p][i])
      );
    end

    select_mux #(
      .COUNT (N),
      .WIDTH (TAG_W)
    ) u_tag (
      .select (drain_grant[p]),
      .data   (walker_tag[p]),
      .out    (drain_tag[p])
    );

    select_mux #(
      .COUNT (N),
      .WIDTH (XLATE_W)
    ) u_xlate (
      .select (drain_grant[p]),
      .data   (result_bits),
      .out    (drain_xlate[p])
    );

    // OUTPUT REGISTER
    always_ff @(posedge clk)
      if (!rst_n)
        out_valid_q[p] <= 1'b0;
      else if (drain_load[p])
        out_valid_q[p] <= |drain_candidate[p];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (drain_take[p] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (out_clock[p])
    );

    logic [TAG_W-1:0]   tag_q;
    logic [XLATE_W-1:0] xlate_q;

    always_ff @(posedge out_clock[p])
      if (!rst_n) begin
        tag_q <= '0;
        xlate_q <= '0;
      end
      else begin
        tag_q <= drain_tag[p];
        xlate_q <= drain_xlate[p];
      end

    assign walk_rsp_valid[p] = out_valid_q[p];
    assign walk_rsp_tag[p] = tag_q;
    assign walk_rsp_xlate[p] = xlate_q;
  end

  always_comb
    for (int i = 0; i < N; i++)
      drain_clear[i] = (drain_pick[0][i] & {SLOTS{drain_take[0] & drain_grant[0][i]}})
                     | (drain_pick[1][i] & {SLOTS{drain_take[1] & drain_grant[1][i]}});

  // EVENTS
  always_ff @(posedge clk)
    if (!rst_n) begin
      ev_merge <= '0;
      ev_walk <= '0;
    end
    else begin
      ev_merge <= {1'b0, accept_first & hit_first} + {1'b0, accept_second & ~new_second};
      ev_walk <= {1'b0, accept_first & ~hit_first} + {1'b0, accept_second & new_second};
    end

  assign walker_start = start_q;
  assign walker_retire = retire_q;
  assign walker_busy = busy_q;

endmodule
