`timescale 1ns/1ps

module mayon_tb;

  import mayon_pkg::*;
  import mayon_ref_pkg::*;
  import mayon_l2_pkg::*;

  localparam int NUM_WALKERS = 16;
  localparam int MIN_RESET = 8;         // the specification's minimum for both resets, in clk cycles
  localparam int RESET_SETTLE = 5;      // rst_n falling until the core outputs hold their reset values
  localparam int AXI_SETTLE = 7;        // the same for axi_aresetn and the AXI4-Lite outputs
  localparam int ENABLE_SETTLE = 2;     // CTRL write handshake until acceptance stops
  localparam int SYNC_STAGES = 2;       // reset synchroniser flops, on clk_axi for the control reset
  localparam int SWEEP_CYCLES = 128;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ROOT_LO = 12'h008;
  localparam logic [11:0] REG_ROOT_HI = 12'h00C;
  localparam logic [11:0] REG_COUNTER = 12'h040;

  localparam int CTRL_ENABLE = 0;
  localparam int CTRL_PREFETCH = 1;
  localparam int CTRL_WALK_CACHE = 2;
  localparam int CTRL_FLUSH = 3;
  localparam int CTRL_PREDICTOR_RESET = 6;

  localparam int STATUS_INIT_DONE = 0;
  localparam int STATUS_FLUSH_BUSY = 1;
  localparam int STATUS_IDLE = 2;
  localparam int STATUS_ROOT_VALID = 3;

  localparam int COUNT_LOOKUPS = 0;
  localparam int COUNT_TLB_HITS = 1;
  localparam int COUNT_PB_HITS = 2;
  localparam int COUNT_MISSES = 3;
  localparam int COUNT_MERGES = 4;
  localparam int COUNT_WALKS = 5;
  localparam int COUNT_WC_HITS = 6;
  localparam int COUNT_L2_READS = 7;
  localparam int COUNT_TLB_FILLS = 8;
  localparam int COUNT_PB_FILLS = 9;
  localparam int COUNT_PARITY = 10;
  localparam int COUNT_BACKLOG = 11;

  // ADDRESS SPACE OF THE TESTS
  localparam logic [15:0] ASID_A = 16'h0011;
  localparam logic [15:0] ASID_B = 16'h0022;
  localparam logic [15:0] ASID_C = 16'h0033;
  localparam logic [35:0] HOT_BASE = 36'h0_0010_0000;
  localparam logic [35:0] COLD_BASE = 36'h0_0040_0000;
  localparam int COLD_PAGES = 8192;
  localparam logic [35:0] FAULT_BASE = 36'h0_0080_0000;
  localparam logic [35:0] SWEEP_UP_BASE = 36'h0_0100_0000;
  localparam logic [35:0] SWEEP_DOWN_BASE = 36'h0_0140_0000;
  localparam logic [35:0] SUPER2_BASE = 36'h0_0200_0000;
  localparam logic [35:0] SUPER1_BASE = 36'h0_0400_0000;
  localparam logic [35:0] SUPER0_BASE = {9'h1F0, 27'h0};
  localparam logic [35:0] QUEUE_BASE = 36'h0_0060_0000;
  localparam logic [35:0] TABLES_BASE = 36'h0_0300_0000;
  localparam logic [35:0] VICTIM_BASE = 36'h0_0380_0000;
  localparam logic [15:0] ASID_ALL = 16'hFFFF;
  localparam logic [35:0] DIRECTED_BASE = 36'h0_0500_0000;

  // PORTS
  logic clk;
  logic clk_axi_phase;
  logic rst_n;
  logic axi_aresetn;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic lsu0_req_valid;
  logic [35:0] lsu0_req_vpn;
  logic [15:0] lsu0_req_asid;
  logic [7:0] lsu0_req_tag;
  logic lsu0_req_ready;
  logic lsu0_rsp_valid;
  logic [7:0] lsu0_rsp_tag;
  logic [39:0] lsu0_rsp_ppn;
  logic [6:0] lsu0_rsp_perm;
  logic [1:0] lsu0_rsp_fault;

  logic lsu1_req_valid;
  logic [35:0] lsu1_req_vpn;
  logic [15:0] lsu1_req_asid;
  logic [7:0] lsu1_req_tag;
  logic lsu1_req_ready;
  logic lsu1_rsp_valid;
  logic [7:0] lsu1_rsp_tag;
  logic [39:0] lsu1_rsp_ppn;
  logic [6:0] lsu1_rsp_perm;
  logic [1:0] lsu1_rsp_fault;

  logic l2_link_up;
  logic l2_req_valid;
  logic [45:0] l2_req_addr;
  logic [3:0] l2_req_id;
  logic l2_credit;
  logic l2_rsp_valid;
  logic [3:0] l2_rsp_id;
  logic l2_rsp_beat;
  logic [255:0] l2_rsp_data;
  logic l2_rsp_error;

  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  mayon_mmu dut (.*);

  // PORT ARRAYS
  logic req_valid [2];
  logic [35:0] req_vpn [2];
  logic [15:0] req_asid [2];
  logic [7:0] req_tag [2];
  logic req_ready [2];
  logic rsp_valid [2];
  logic [7:0] rsp_tag [2];
  xlate_t rsp_value [2];

  assign lsu0_req_valid = req_valid[0];
  assign lsu0_req_vpn = req_vpn[0];
  assign lsu0_req_asid = req_asid[0];
  assign lsu0_req_tag = req_tag[0];
  assign lsu1_req_valid = req_valid[1];
  assign lsu1_req_vpn = req_vpn[1];
  assign lsu1_req_asid = req_asid[1];
  assign lsu1_req_tag = req_tag[1];
  assign req_ready[0] = lsu0_req_ready;
  assign req_ready[1] = lsu1_req_ready;
  assign rsp_valid[0] = lsu0_rsp_valid;
  assign rsp_valid[1] = lsu1_rsp_valid;
  assign rsp_tag[0] = lsu0_rsp_tag;
  assign rsp_tag[1] = lsu1_rsp_tag;
  assign rsp_value[0] = '{ppn: lsu0_rsp_ppn, perm: lsu0_rsp_perm, fault: lsu0_rsp_fault};
  assign rsp_value[1] = '{ppn: lsu1_rsp_ppn, perm: lsu1_rsp_perm, fault: lsu1_rsp_fault};

  // SETTINGS
  string test_name = "workload";
  int unsigned seed = 1;
  bit trace = 0;
  bit trace_release = 0;
  real period_ns = 0.952;
  longint max_cycles = 400000;

  mayon_ref tables;
  mayon_l2_model l2;

  // BENCH STATE
  longint cycle = 0;
  int errors = 0;
  bit checks_on = 0;
  int unsigned random_state = 32'h9E37_79B9;

  typedef struct packed {
    logic [35:0] vpn;
    logic [15:0] asid;
  } lookup_t;

  lookup_t port_queue [2][$];
  bit head_valid [2];
  lookup_t head [2];
  logic [7:0] head_tag [2];
  bit port_hold [2];
  int gap_pct [2];
  logic [7:0] free_tags [2][$];
  lookup_record pending [2][256];
  int pending_count [2];
  longint accepted [2];
  longint answered [2];
  longint last_response_cycle = 0;
  longint ready_low_cycles [2];

  // root and table state as the bench has driven it
  logic [39:0] root_log [$];
  longint root_log_cycle [$];
  bit root_valid_bench = 0;
  logic [31:0] root_low_staged = '0;
  logic [39:0] cached_roots [logic [15:0]][$];
  int unsigned epoch_floor = 0;

  // control state as the bench has driven it
  bit enable_bench = 0;
  bit prefetch_bench = 1;
  bit walk_cache_bench = 1;
  longint accept_off_after = 0;
  longint flush_cycle = -100000;

  // resets
  int core_reset_left = 0;
  int control_reset_left = 0;
  bit core_in_reset = 1;
  bit control_in_reset = 1;
  longint core_reset_cycle = 0;
  longint core_release_cycle = -100000;
  longint control_reset_cycle = 0;
  longint control_release_cycle = -100000;

  // counters as the bench expects them
  longint lookups_since_clear = 0;
  longint l2_reads_at_clear = 0;

  // throughput window
  bit window_open = 0;
  longint window_accepts = 0;
  longint window_first = -1;
  longint window_last = -1;
  int window_latency_max = 0;
  int window_latency_min = 1000;
  int window_responses = 0;

  // phase of the divided clock
  bit phase_last = 0;
  bit axi_edge = 0;

  // AXI master
  bit write_pending = 0;
  bit write_active = 0;
  bit write_aborted = 0;
  bit write_aw_done = 0;
  bit write_w_done = 0;
  bit write_effect_done = 0;
  int write_w_delay = 0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  bit read_at_core_release = 0;
  bit read_pending = 0;
  bit read_active = 0;
  bit read_aborted = 0;
  bit read_ar_done = 0;
  logic [11:0] read_address;
  logic [31:0] read_result;
  int axi_stall_pct = 0;
  longint axi_writes = 0;
  longint axi_reads = 0;
  logic [47:0] axi_outputs_last;
  int axi_edges_since_release = 100;
  bit read_held = 0;
  logic [31:0] read_held_data;
  bit write_held = 0;
  longint read_ar_cycle = 0;

  // stretches with nothing in flight, from their first cycle (-1 outside one)
  longint reset_quiet_since = -1;       // rst_n low, outputs settled
  longint quiet_since = -1;             // rst_n low, or a sweep with l2_link_up low
  int reset_reads_checked = 0;
  int idle_reads_checked = 0;

  // traffic generator
  bit traffic_on [2];
  logic [15:0] traffic_asid = ASID_A;
  int hit_pct [2];
  int fault_pct = 0;
  int repeat_pct = 0;
  logic [3:0] port_banks [2];
  logic [35:0] hot_by_bank [4][$];
  logic [35:0] fault_pages [$];
  logic [35:0] recent_pages [$];
  int cold_next [4];
  int cold_limit = COLD_PAGES / 4;

  // directed answers, keyed by {asid, vpn}
  xlate_t strict_answer [logic [51:0]];
  xlate_t last_answer [logic [51:0]];
  longint answer_cycle [logic [51:0]];

  // leaf line of each walker read, and the cycle of its last beat
  logic [45:0] read_line [16];
  longint line_done_cycle [logic [45:0]];

  // journal of lookups and L2 reads, kept while a directed check reads event order
  typedef struct {
    logic [35:0] vpn;
    logic [7:0] tag;
    longint accepted;
    longint answered;
  } journal_lookup_t;

  typedef struct {
    int walker;
    logic [45:0] line;
    longint sent;
    longint done;
  } journal_read_t;

  bit journal_on = 0;
  journal_lookup_t journal [2][$];
  int journal_slot [2][256];
  int journal_issued [2];
  journal_read_t journal_reads [$];

  // MESSAGES
  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator so that a seed gives the same
  // stimulus under every simulator seed, as the port-trace comparison needs.
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  // PAGE CONTENTS
  function automatic logic [39:0] page_ppn(logic [35:0] vpn, int flavour);
    return {flavour[3:0], vpn} ^ 40'h00_0A5C_0000;
  endfunction

  function automatic logic [6:0] page_perm(logic [35:0] vpn);
    logic [6:0] perm;
    perm[PERM_R] = 1'b1;
    perm[PERM_W_BIT] = vpn[5];
    perm[PERM_X] = vpn[6];
    perm[PERM_U] = vpn[7];
    perm[PERM_G] = 1'b0;
    perm[PERM_A] = 1'b1;
    perm[PERM_D] = vpn[8] | vpn[5];
    return perm;
  endfunction

  function automatic void map_range(logic [39:0] root, logic [35:0] base, int count, int flavour);
    for (int i = 0; i < count; i++)
      tables.map_page(root, base + 36'(i), page_ppn(base + 36'(i), flavour), page_perm(base + 36'(i)));
  endfunction

  // ROOT HISTORY
  function automatic void root_commit(logic [39:0] value);
    root_log.push_back(value);
    root_log_cycle.push_back(cycle);
    root_valid_bench = 1;
  endfunction

  function automatic void add_cached_root(logic [15:0] asid, logic [39:0] value);
    if (cached_roots.exists(asid))
      foreach (cached_roots[asid][i])
        if (cached_roots[asid][i] == value)
          return;
    cached_roots[asid].push_back(value);
  endfunction

  // Called only where the MMU holds no translation from before (after a
  // completed flush or a core reset with no lookup in flight).
  function automatic void reference_flushed();
    cached_roots.delete();
    epoch_floor = tables.epoch;
  endfunction

  // ACCEPTANCE
  function automatic void accept(int port);
    lookup_record record;
    logic [7:0] tag;
    tag = head_tag[port];
    if (pending[port][tag] != null)
      fail($sformatf("port %0d tag %02h accepted twice", port, tag));
    record = new();
    record.vpn = head[port].vpn;
    record.asid = head[port].asid;
    record.accept_cycle = cycle;
    record.epoch_low = epoch_floor;
    record.root_index = root_log.size() - 1;
    // A ROOT commit travels a few cycles into the core domain, so the
    // previous root stays legal for lookups accepted just after it.
    while (record.root_index > 0 && cycle - root_log_cycle[record.root_index] < 16)
      record.root_index--;
    if (record.root_index < 0)
      record.root_index = 0;
    if (cached_roots.exists(record.asid))
      record.roots = cached_roots[record.asid];

    if (core_in_reset || cycle < core_reset_cycle + RESET_SETTLE) begin
      if (cycle > core_reset_cycle + RESET_SETTLE)
        fail($sformatf("port %0d accepted tag %02h with rst_n low", port, tag));
      record.zombie = 1;
      record.zombie_until = core_reset_cycle + RESET_SETTLE;
    end else begin
      if (!root_valid_bench)
        fail($sformatf("port %0d accepted tag %02h before a ROOT was written after core reset", port, tag));
      if (cycle < core_release_cycle + SWEEP_CYCLES)
        fail($sformatf("port %0d accepted tag %02h during the init sweep", port, tag));
      if (!enable_bench && cycle > accept_off_after)
        fail($sformatf("port %0d accepted tag %02h with CTRL.enable clear", port, tag));
      if (cycle > flush_cycle + ENABLE_SETTLE && cycle <= flush_cycle + ENABLE_SETTLE + SWEEP_CYCLES)
        fail($sformatf("port %0d accepted tag %02h during a flush", port, tag));
      lookups_since_clear++;
    end

    if (window_open) begin
      record.window = 1;
      window_accepts++;
      if (window_first < 0)
        window_first = cycle;
      window_last = cycle;
    end

    if (journal_on) begin
      journal_slot[port][tag] = journal[port].size();
      journal[port].push_back('{vpn: record.vpn, tag: tag, accepted: cycle, answered: -1});
    end

    if (pending_count[0] + pending_count[1] == 0)
      last_response_cycle = cycle;
    pending[port][tag] = record;
    pending_count[port]++;
    accepted[port]++;
    head_valid[port] = 0;
  endfunction

  // RESPONSES
  function automatic void check_response(int port);
    lookup_record record;
    logic [7:0] tag;
    logic [39:0] roots [$];
    logic [39:0] global_roots [$];
    string expected;
    int latency;
    tag = rsp_tag[port];
    record = pending[port][tag];
    if (record == null) begin
      fail($sformatf("port %0d response for tag %02h with none outstanding (%s)",
                     port, tag, xlate_text(rsp_value[port])));
      return;
    end
    if (record.zombie && cycle > record.zombie_until) begin
      fail($sformatf("port %0d response for tag %02h that a core reset removed", port, tag));
      return;
    end

    roots = record.roots;
    for (int i = record.root_index; i < root_log.size(); i++) begin
      bit seen;
      seen = 0;
      foreach (roots[j])
        if (roots[j] == root_log[i])
          seen = 1;
      if (!seen)
        roots.push_back(root_log[i]);
    end
    foreach (cached_roots[asid])
      foreach (cached_roots[asid][i])
        global_roots.push_back(cached_roots[asid][i]);
    if (!tables.legal(record.vpn, roots, global_roots, record.epoch_low, tables.epoch,
                      rsp_value[port], expected))
      fail($sformatf("port %0d tag %02h vpn %09h asid %04h accepted in cycle %0d: got {%s}, legal:%s",
                     port, tag, record.vpn, record.asid, record.accept_cycle,
                     xlate_text(rsp_value[port]), expected));
    if (strict_answer.exists({record.asid, record.vpn}) &&
        strict_answer[{record.asid, record.vpn}] != rsp_value[port])
      fail($sformatf("port %0d tag %02h vpn %09h asid %04h: got {%s}, directed answer {%s}",
                     port, tag, record.vpn, record.asid, xlate_text(rsp_value[port]),
                     xlate_text(strict_answer[{record.asid, record.vpn}])));
    last_answer[{record.asid, record.vpn}] = rsp_value[port];
    answer_cycle[{record.asid, record.vpn}] = cycle;
    if (journal_on && journal_slot[port][tag] >= 0) begin
      journal[port][journal_slot[port][tag]].answered = cycle;
      journal_slot[port][tag] = -1;
    end
    if (!record.zombie)
      for (int i = record.root_index; i < root_log.size(); i++)
        add_cached_root(record.asid, root_log[i]);

    latency = int'(cycle - record.accept_cycle);
    if (record.window) begin
      window_responses++;
      if (latency > window_latency_max)
        window_latency_max = latency;
      if (latency < window_latency_min)
        window_latency_min = latency;
    end

    pending[port][tag] = null;
    pending_count[port]--;
    answered[port]++;
    free_tags[port].push_back(tag);
    last_response_cycle = cycle;
  endfunction

  function automatic void retire_zombies();
    for (int port = 0; port < 2; port++)
      for (int tag = 0; tag < 256; tag++)
        if (pending[port][tag] != null && pending[port][tag].zombie &&
            cycle > pending[port][tag].zombie_until) begin
          pending[port][tag] = null;
          pending_count[port]--;
          free_tags[port].push_back(8'(tag));
        end
  endfunction

  // TRAFFIC
  function automatic int pick_bank(int port);
    int banks [$];
    for (int b = 0; b < 4; b++)
      if (port_banks[port][b])
        banks.push_back(b);
    return banks[random_range(0, banks.size() - 1)];
  endfunction

  function automatic logic [35:0] cold_page(int bank);
    logic [35:0] vpn;
    vpn = COLD_BASE + 36'(4 * cold_next[bank] + bank);
    cold_next[bank] = (cold_next[bank] + 1) % cold_limit;
    return vpn;
  endfunction

  function automatic void generate_lookup(int port);
    lookup_t item;
    int roll;
    int bank;
    bank = pick_bank(port);
    roll = random_range(0, 99);
    item.asid = traffic_asid;
    if (roll < hit_pct[port] && hot_by_bank[bank].size() > 0) begin
      item.vpn = hot_by_bank[bank][random_range(0, hot_by_bank[bank].size() - 1)];
    end else if (roll < hit_pct[port] + fault_pct && fault_pages.size() > 0) begin
      item.vpn = fault_pages[random_range(0, fault_pages.size() - 1)];
    end else if (roll < hit_pct[port] + fault_pct + repeat_pct && recent_pages.size() > 0) begin
      item.vpn = recent_pages[random_range(0, recent_pages.size() - 1)];
    end else begin
      item.vpn = cold_page(bank);
      recent_pages.push_back(item.vpn);
      if (recent_pages.size() > 8)
        void'(recent_pages.pop_front());
    end
    port_queue[port].push_back(item);
  endfunction

  // DRIVE, a quarter period after the rising edge
  function automatic void drive();
    // divided clock phase, and whether the edge that began this cycle was one of clk_axi
    if (phase_last && axi_aresetn)
      axi_edges_since_release++;
    phase_last = clk_axi_phase;
    clk_axi_phase = !clk_axi_phase;

    // resets
    if (core_reset_left > 0) begin
      if (rst_n)
        core_reset_assert();
      rst_n = 0;
      core_reset_left--;
    end else if (!rst_n) begin
      rst_n = 1;
      core_in_reset = 0;
      core_release_cycle = cycle;
      if (read_at_core_release && !read_pending && !read_active) begin
        read_address = REG_STATUS;
        read_aborted = 0;
        read_pending = 1;
      end
      read_at_core_release = 0;
      lookups_since_clear = 0;
      l2_reads_at_clear = l2.requests;
    end
    if (control_reset_left > 0) begin
      if (axi_aresetn)
        control_reset_assert();
      axi_aresetn = 0;
      control_reset_left--;
    end else if (!axi_aresetn) begin
      axi_aresetn = 1;
      control_in_reset = 0;
      control_release_cycle = cycle;
      axi_edges_since_release = 0;
    end

    // lookup ports
    for (int port = 0; port < 2; port++) begin
      if (traffic_on[port] && port_queue[port].size() == 0)
        generate_lookup(port);
      if (!head_valid[port] && !port_hold[port] && port_queue[port].size() > 0 &&
          free_tags[port].size() > 0 && random_range(0, 99) >= gap_pct[port]) begin
        int pick;
        pick = random_range(0, free_tags[port].size() - 1);
        head_tag[port] = free_tags[port][pick];
        free_tags[port].delete(pick);
        head[port] = port_queue[port].pop_front();
        head_valid[port] = 1;
      end
      req_valid[port] = head_valid[port];
      req_vpn[port] = head_valid[port] ? head[port].vpn : 36'(random32());
      req_asid[port] = head_valid[port] ? head[port].asid : 16'(random32());
      req_tag[port] = head_valid[port] ? head_tag[port] : 8'(random32());
    end

    // L2
    l2.drive(l2_link_up, cycle);
    l2_credit = l2.credit;
    l2_rsp_valid = l2.rsp_valid;
    l2_rsp_id = l2.rsp_id;
    l2_rsp_beat = l2.rsp_beat;
    l2_rsp_data = l2.rsp_data;
    l2_rsp_error = l2.rsp_error;

    drive_axi();
  endfunction

  function automatic void core_reset_assert();
    core_in_reset = 1;
    core_reset_cycle = cycle;
    root_valid_bench = 0;
    reference_flushed();
    for (int port = 0; port < 2; port++)
      for (int tag = 0; tag < 256; tag++)
        if (pending[port][tag] != null && !pending[port][tag].zombie) begin
          pending[port][tag].zombie = 1;
          pending[port][tag].zombie_until = cycle + RESET_SETTLE;
        end
  endfunction

  function automatic void control_reset_assert();
    control_in_reset = 1;
    control_reset_cycle = cycle;
    enable_bench = 0;
    prefetch_bench = 1;
    walk_cache_bench = 1;
    accept_off_after = cycle + AXI_SETTLE + ENABLE_SETTLE;
    root_low_staged = '0;
    if (write_pending || write_active)
      write_aborted = 1;
    if (read_pending || read_active)
      read_aborted = 1;
    read_held = 0;
    write_held = 0;
    write_pending = 0;
    write_active = 0;
    read_pending = 0;
    read_active = 0;
  endfunction

  function automatic void drive_axi();
    if (!axi_aresetn) begin
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 0;
      axi_bready = 0;
      axi_rready = 0;
      return;
    end

    if (write_pending && !write_active) begin
      write_pending = 0;
      write_active = 1;
      write_aw_done = 0;
      write_w_done = 0;
      write_effect_done = 0;
      axi_awvalid = 1;
      axi_awaddr = write_address;
      axi_wdata = write_data;
      axi_wstrb = write_strobe;
      axi_wvalid = (write_w_delay == 0);
    end else if (write_active) begin
      if (write_aw_done)
        axi_awvalid = 0;
      if (write_w_done)
        axi_wvalid = 0;
      else if (write_w_delay > 0)
        write_w_delay--;
      else
        axi_wvalid = 1;
    end

    if (read_pending && !read_active) begin
      read_pending = 0;
      read_active = 1;
      read_ar_done = 0;
      axi_arvalid = 1;
      axi_araddr = read_address;
    end else if (read_active && read_ar_done) begin
      axi_arvalid = 0;
    end

    // ready changes only after an edge of the divided clock
    if (phase_last == 0) begin
      axi_bready = random_range(0, 99) >= axi_stall_pct;
      axi_rready = random_range(0, 99) >= axi_stall_pct;
    end
  endfunction

  // SAMPLE, a quarter period before the rising edge
  function automatic void sample();
    logic [47:0] axi_outputs;

    if (trace)
      print_trace();

    // judge nothing before the first reset has acted
    if (!checks_on)
      return;

    for (int port = 0; port < 2; port++) begin
      if (req_valid[port] && req_ready[port])
        accept(port);
      if (rsp_valid[port])
        check_response(port);
      if (req_valid[port] && !req_ready[port])
        ready_low_cycles[port]++;
    end
    retire_zombies();

    l2.sample(l2_link_up, l2_req_valid, l2_req_addr, l2_req_id, cycle);
    if (l2_link_up && l2_req_valid)
      read_line[l2_req_id] = l2_req_addr;
    if (l2_link_up && l2_rsp_valid && l2_rsp_beat)
      line_done_cycle[read_line[l2_rsp_id]] = cycle;
    if (journal_on && l2_link_up && l2_req_valid)
      journal_reads.push_back('{walker: int'(l2_req_id), line: l2_req_addr, sent: cycle, done: -1});
    if (journal_on && l2_link_up && l2_rsp_valid && l2_rsp_beat)
      for (int i = journal_reads.size() - 1; i >= 0; i--)
        if (journal_reads[i].walker == int'(l2_rsp_id) && journal_reads[i].done < 0) begin
          journal_reads[i].done = cycle;
          break;
        end

    // port rules around resets
    if (checks_on && core_in_reset && cycle > core_reset_cycle + RESET_SETTLE) begin
      if (lsu0_req_ready || lsu1_req_ready)
        fail("lookup port ready while rst_n is low");
      if (lsu0_rsp_valid || lsu1_rsp_valid)
        fail("lookup response while rst_n is low");
      if (l2_link_up || l2_req_valid)
        fail("l2_link_up or l2_req_valid while rst_n is low");
    end
    if (checks_on && control_in_reset && cycle > control_reset_cycle + AXI_SETTLE) begin
      if (axi_awready || axi_wready || axi_arready)
        fail("AXI4-Lite ready while axi_aresetn is low");
      if (axi_bvalid || axi_rvalid)
        fail("AXI4-Lite response while axi_aresetn is low");
    end

    // The synchroniser passes the release at its second clk_axi edge, and the
    // control flops leave reset at the third.
    if (checks_on && !control_in_reset && axi_edges_since_release <= SYNC_STAGES &&
        (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      fail($sformatf("AXI4-Lite slave out of reset %0d clk_axi edges after axi_aresetn rose",
                     axi_edges_since_release));

    // The slave runs on clk_axi, so its outputs may move only at an edge of it.
    axi_outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid,
                   axi_rresp, axi_rdata, 7'b0};
    if (checks_on && axi_outputs != axi_outputs_last && !axi_edge &&
        cycle > control_reset_cycle + AXI_SETTLE + 2 &&
        cycle > control_release_cycle + AXI_SETTLE + 2)
      fail("AXI4-Lite output changed between edges of clk_axi");
    axi_outputs_last = axi_outputs;

    // stretches with nothing in flight
    if (core_in_reset && cycle > core_reset_cycle + RESET_SETTLE) begin
      if (reset_quiet_since < 0)
        reset_quiet_since = cycle;
    end else begin
      reset_quiet_since = -1;
    end
    if (reset_quiet_since >= 0 || (!core_in_reset && !l2_link_up)) begin
      if (quiet_since < 0)
        quiet_since = cycle;
    end else begin
      quiet_since = -1;
    end

    // this edge is one of clk_axi when the phase was high a cycle ago, or every edge in test mode
    axi_edge = phase_last || test_mode;
    if (axi_edge)
      sample_axi();

    if (checks_on && cycle > max_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
      $display("BENCH FAIL");
      $finish;
    end
    if (checks_on && pending_count[0] + pending_count[1] > 0 && cycle - last_response_cycle > 20000) begin
      fail("watchdog: no lookup response for 20000 cycles");
      dump_pending();
      $display("BENCH FAIL");
      $finish;
    end
    // a lookup that waits this long has lost its response
    if (checks_on && cycle % 256 == 0)
      for (int port = 0; port < 2; port++)
        for (int tag = 0; tag < 256; tag++)
          if (pending[port][tag] != null && !pending[port][tag].zombie && !pending[port][tag].overdue &&
              cycle - pending[port][tag].accept_cycle > 8000) begin
            pending[port][tag].overdue = 1;
            fail($sformatf("port %0d tag %02h vpn %09h accepted in cycle %0d has no response after 8000 cycles",
                           port, tag, pending[port][tag].vpn, pending[port][tag].accept_cycle));
          end

    if (l2.errors > 0) begin
      errors += l2.errors;
      l2.errors = 0;
      if (errors >= 20) begin
        $display("BENCH FAIL: %0d errors, stopping", errors);
        $finish;
      end
    end
  endfunction

  function automatic void sample_axi();
    if (!axi_aresetn || control_in_reset) begin
      if (axi_bvalid || axi_rvalid)
        if (cycle > control_reset_cycle + AXI_SETTLE)
          fail("AXI4-Lite response during control reset");
      return;
    end

    // a response stays valid and unchanged until it is taken
    if (read_held && (!axi_rvalid || axi_rdata != read_held_data))
      fail($sformatf("AXI4-Lite read data of %03h changed from %08h to %08h (rvalid %0d) before rready",
                     read_address, read_held_data, axi_rdata, axi_rvalid));
    if (write_held && !axi_bvalid)
      fail("AXI4-Lite bvalid fell before bready");
    read_held = axi_rvalid && !axi_rready;
    read_held_data = axi_rdata;
    write_held = axi_bvalid && !axi_bready;

    if (write_active && axi_awvalid && axi_awready)
      write_aw_done = 1;
    if (write_active && axi_wvalid && axi_wready)
      write_w_done = 1;
    if (write_active && write_aw_done && write_w_done && !write_effect_done) begin
      write_effect_done = 1;
      write_taken(write_address, write_data);
    end
    if (axi_bvalid && axi_bready) begin
      if (!write_active || !write_effect_done) begin
        if (cycle > control_reset_cycle + AXI_SETTLE)
          fail("AXI4-Lite write response with no write taken");
      end else begin
        if (axi_bresp != 2'b00)
          fail($sformatf("AXI4-Lite write to %03h answered %0d", write_address, axi_bresp));
        write_active = 0;
        axi_writes++;
      end
    end

    if (read_active && axi_arvalid && axi_arready) begin
      read_ar_done = 1;
      read_ar_cycle = cycle;
    end
    if (axi_rvalid && axi_rready) begin
      if (!read_active || !read_ar_done) begin
        if (cycle > control_reset_cycle + AXI_SETTLE)
          fail("AXI4-Lite read response with no read taken");
      end else begin
        if (axi_rresp != 2'b00)
          fail($sformatf("AXI4-Lite read of %03h answered %0d", read_address, axi_rresp));
        read_result = axi_rdata;
        check_quiet_read(read_address, axi_rdata);
        read_active = 0;
        axi_reads++;
      end
    end
  endfunction

  // Nothing is in flight while rst_n is low, nor while a sweep runs, because a flush drains the
  // block first. A read accepted and answered inside one such stretch must therefore show
  // STATUS.idle, and in a core reset alone STATUS, ROOT and the counters read their reset values.
  function automatic void check_quiet_read(logic [11:0] address, logic [31:0] data);
    bit reset_valued;
    logic [31:0] reset_value;
    string stretch;

    reset_valued = address == REG_STATUS || address == REG_ROOT_LO || address == REG_ROOT_HI ||
                   (address >= REG_COUNTER && address < REG_COUNTER + 12'd48);
    reset_value = address == REG_STATUS ? 32'h0000_0004 : 32'h0;
    if (reset_valued && reset_quiet_since >= 0 && reset_quiet_since <= read_ar_cycle) begin
      reset_reads_checked++;
      if (data != reset_value)
        fail($sformatf("register %03h reads %08h in a core reset, expected its reset value %08h",
                       address, data, reset_value));
    end

    if (address == REG_STATUS && quiet_since >= 0 && quiet_since <= read_ar_cycle) begin
      idle_reads_checked++;
      stretch = reset_quiet_since >= 0 ? "in a core reset" : "in a sweep";
      if (!data[STATUS_IDLE])
        fail($sformatf("STATUS reads %08h with idle clear %s, accepted in cycle %0d",
                       data, stretch, read_ar_cycle));
    end
  endfunction

  // side effects of a register write, at the edge that takes AW and W
  function automatic void write_taken(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_CTRL: begin
        if (enable_bench && !data[CTRL_ENABLE])
          accept_off_after = cycle + ENABLE_SETTLE;
        enable_bench = data[CTRL_ENABLE];
        prefetch_bench = data[CTRL_PREFETCH];
        walk_cache_bench = data[CTRL_WALK_CACHE];
        if (data[CTRL_FLUSH])
          flush_cycle = cycle;
      end
      REG_ROOT_LO: root_low_staged = data;
      REG_ROOT_HI: begin
        if (!core_in_reset && cycle > core_reset_cycle + RESET_SETTLE &&
            cycle > core_release_cycle + RESET_SETTLE)
          root_commit({data[7:0], root_low_staged});
      end
      default: begin
        if (address >= REG_COUNTER && address < REG_COUNTER + 12'd48 && address[1:0] == 2'b00) begin
          if (address == REG_COUNTER + 4 * COUNT_LOOKUPS)
            lookups_since_clear = 0;
          if (address == REG_COUNTER + 4 * COUNT_L2_READS)
            l2_reads_at_clear = l2.requests;
        end
      end
    endcase
  endfunction

  // TRACE
  function automatic void print_trace();
    $display("T %0d %b%b%b%b%b | %b %h %h %h %b | %b %h %h %h %h | %b %h %h %h %b | %b %h %h %h %h | %b %b %h %h %b %b %h %b %h %b | %b%b %h %b%b %h %h %b%b %h %b%b %h %b%b %h %h",
             cycle, rst_n, axi_aresetn, clk_axi_phase, scan_en, test_mode,
             lsu0_req_valid, lsu0_req_vpn, lsu0_req_asid, lsu0_req_tag, lsu0_req_ready,
             lsu0_rsp_valid, lsu0_rsp_tag, lsu0_rsp_ppn, lsu0_rsp_perm, lsu0_rsp_fault,
             lsu1_req_valid, lsu1_req_vpn, lsu1_req_asid, lsu1_req_tag, lsu1_req_ready,
             lsu1_rsp_valid, lsu1_rsp_tag, lsu1_rsp_ppn, lsu1_rsp_perm, lsu1_rsp_fault,
             l2_link_up, l2_req_valid, l2_req_addr, l2_req_id, l2_credit,
             l2_rsp_valid, l2_rsp_id, l2_rsp_beat, l2_rsp_data, l2_rsp_error,
             axi_awvalid, axi_awready, axi_awaddr, axi_wvalid, axi_wready, axi_wdata, axi_wstrb,
             axi_bvalid, axi_bready, axi_bresp, axi_arvalid, axi_arready, axi_araddr,
             axi_rvalid, axi_rready, axi_rdata, axi_rresp);
  endfunction

  function automatic void dump_pending();
    int shown;
    shown = 0;
    for (int port = 0; port < 2; port++)
      for (int tag = 0; tag < 256; tag++)
        if (pending[port][tag] != null && shown < 16) begin
          $display("  outstanding: port %0d tag %02h vpn %09h asid %04h accepted in cycle %0d%s",
                   port, tag, pending[port][tag].vpn, pending[port][tag].asid,
                   pending[port][tag].accept_cycle, pending[port][tag].zombie ? " (reset)" : "");
          shown++;
        end
    $display("  L2 lines in service %0d, credits held %0d, requests %0d",
             l2.in_service(), l2.credits_held, l2.requests);
  endfunction

  // CLOCK AND CYCLE LOOP
  initial begin
    clk = 0;
    clk_axi_phase = 0;
    rst_n = 0;
    axi_aresetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
    l2_credit = 0;
    l2_rsp_valid = 0;
    l2_rsp_id = '0;
    l2_rsp_beat = 0;
    l2_rsp_data = '0;
    l2_rsp_error = 0;
    for (int port = 0; port < 2; port++) begin
      req_valid[port] = 0;
      req_vpn[port] = '0;
      req_asid[port] = '0;
      req_tag[port] = '0;
      head_valid[port] = 0;
      port_hold[port] = 0;
      gap_pct[port] = 0;
      traffic_on[port] = 0;
      pending_count[port] = 0;
      accepted[port] = 0;
      answered[port] = 0;
      ready_low_cycles[port] = 0;
      port_banks[port] = 4'hF;
      hit_pct[port] = 80;
      free_tags[port].delete();
      for (int tag = 0; tag < 256; tag++) begin
        free_tags[port].push_back(8'(tag));
        pending[port][tag] = null;
        journal_slot[port][tag] = -1;
      end
    end
    for (int b = 0; b < 4; b++)
      cold_next[b] = 0;
    axi_outputs_last = '0;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace = $test$plusargs("trace");
    trace_release = $test$plusargs("trace_release");
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;

    tables = new();
    l2 = new(tables, seed * 32'h85EB_CA6B + 32'h1);
    l2.num_walkers = NUM_WALKERS;
    void'($value$plusargs("l2_buffers=%d", l2.buffers));
    void'($value$plusargs("l2_latency_min=%d", l2.latency_min));
    void'($value$plusargs("l2_latency_max=%d", l2.latency_max));
    void'($value$plusargs("l2_credit_gap=%d", l2.credit_gap_max));
    l2.noise = $test$plusargs("l2_noise");

    fork
      forever #(period_ns / 2.0) clk = !clk;
      forever begin
        @(posedge clk);
        #(period_ns / 4.0);
        drive();
        #(period_ns / 2.0);
        sample();
        cycle++;
      end
      run_test();
    join_none
  end

  // SEQUENCER TASKS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic axi_write_start(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int waited;
    waited = 0;
    while (write_pending || write_active) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail("AXI4-Lite write channel stuck");
        return;
      end
    end
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_w_delay = random_range(0, 3) == 0 ? random_range(1, 4) : 0;
    write_aborted = 0;
    write_pending = 1;
  endtask

  task automatic axi_write_wait();
    int waited;
    waited = 0;
    while (write_pending || write_active) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail($sformatf("AXI4-Lite write to %03h never answered", write_address));
        write_active = 0;
        write_pending = 0;
        return;
      end
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axi_write_start(address, data, strobe);
    axi_write_wait();
  endtask

  task automatic axi_read_start(logic [11:0] address);
    int waited;
    waited = 0;
    while (read_pending || read_active) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail("AXI4-Lite read channel stuck");
        return;
      end
    end
    read_address = address;
    read_aborted = 0;
    read_pending = 1;
  endtask

  task automatic axi_read_wait(output logic [31:0] data);
    int waited;
    waited = 0;
    while (read_pending || read_active) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail($sformatf("AXI4-Lite read of %03h never answered", read_address));
        read_active = 0;
        read_pending = 0;
        break;
      end
    end
    data = read_result;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    axi_read_start(address);
    axi_read_wait(data);
  endtask

  task automatic axi_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                     what, address, data, value, mask));
  endtask

  task automatic read_status(output logic [31:0] data);
    axi_read(REG_STATUS, data);
  endtask

  task automatic wait_status(int bit_index, bit value, int timeout, string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      read_status(data);
      if (data[bit_index] == value)
        return;
      if (cycle - start > timeout) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0d cycles (STATUS %08h)",
                       what, bit_index, value, timeout, data));
        return;
      end
    end
  endtask

  task automatic write_ctrl(bit enable, bit prefetch = 1, bit walk_cache = 1, bit flush = 0,
                            bit predictor_reset = 0);
    logic [31:0] data;
    data = '0;
    data[CTRL_ENABLE] = enable;
    data[CTRL_PREFETCH] = prefetch;
    data[CTRL_WALK_CACHE] = walk_cache;
    data[CTRL_FLUSH] = flush;
    data[CTRL_PREDICTOR_RESET] = predictor_reset;
    axi_write(REG_CTRL, data);
  endtask

  task automatic write_root(logic [39:0] root);
    axi_write(REG_ROOT_LO, root[31:0]);
    axi_write(REG_ROOT_HI, {24'b0, root[39:32]});
  endtask

  task automatic core_reset(int length);
    core_reset_left = length;
    wait_cycles(length + 2);
  endtask

  task automatic control_reset(int length);
    control_reset_left = length;
    wait_cycles(length + 2);
  endtask

  task automatic wait_init_done();
    wait_status(STATUS_INIT_DONE, 1, 2000, "init sweep");
  endtask

  task automatic lookup(int port, logic [35:0] vpn, logic [15:0] asid = ASID_A);
    lookup_t item;
    item.vpn = vpn;
    item.asid = asid;
    port_queue[port].push_back(item);
  endtask

  task automatic wait_drained(int timeout = 30000, string what = "drain");
    longint start;
    start = cycle;
    while (port_queue[0].size() + port_queue[1].size() > 0 || head_valid[0] || head_valid[1] ||
           pending_count[0] + pending_count[1] > 0) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: lookups still outstanding after %0d cycles", what, timeout));
        dump_pending();
        return;
      end
    end
  endtask

  task automatic stop_traffic();
    traffic_on[0] = 0;
    traffic_on[1] = 0;
  endtask

  task automatic wait_idle(string what = "idle");
    wait_drained(30000, what);
    while (l2.in_service() > 0)
      @(posedge clk);
    wait_cycles(20);
    wait_status(STATUS_IDLE, 1, 500, what);
  endtask

  task automatic clear_counters();
    for (int i = 0; i < 12; i++)
      axi_write(REG_COUNTER + 12'(4 * i), 32'h0);
    lookups_since_clear = 0;
    l2_reads_at_clear = l2.requests;
  endtask

  task automatic read_counters(output logic [31:0] counts [12]);
    for (int i = 0; i < 12; i++)
      axi_read(REG_COUNTER + 12'(4 * i), counts[i]);
  endtask

  task automatic read_count(int index, output int value);
    logic [31:0] data;
    axi_read(REG_COUNTER + 12'(4 * index), data);
    value = int'(data);
  endtask

  // the answer of a directed page is exactly the table's translation today
  function automatic void expect_exact(logic [35:0] vpn, logic [15:0] asid = ASID_A);
    strict_answer[{asid, vpn}] = tables.translate(root_a, vpn, tables.epoch);
  endfunction

  // set while the TLB macros hold injected upsets (test parity)
  bit parity_injected = 0;

  // The counters must add up once the MMU is idle: every lookup is a TLB
  // hit, a prefetch hit or a miss, and every miss starts a walk or merges.
  task automatic check_counters(string what);
    logic [31:0] counts [12];
    read_counters(counts);
    if (counts[COUNT_LOOKUPS] != 32'(lookups_since_clear))
      fail($sformatf("%s: lookup counter %0d, bench accepted %0d", what, counts[COUNT_LOOKUPS],
                     lookups_since_clear));
    if (counts[COUNT_TLB_HITS] + counts[COUNT_PB_HITS] + counts[COUNT_MISSES] != counts[COUNT_LOOKUPS])
      fail($sformatf("%s: hits %0d + prefetch hits %0d + misses %0d differ from lookups %0d", what,
                     counts[COUNT_TLB_HITS], counts[COUNT_PB_HITS], counts[COUNT_MISSES],
                     counts[COUNT_LOOKUPS]));
    if (counts[COUNT_MERGES] + counts[COUNT_WALKS] != counts[COUNT_MISSES])
      fail($sformatf("%s: merges %0d + walks %0d differ from misses %0d", what,
                     counts[COUNT_MERGES], counts[COUNT_WALKS], counts[COUNT_MISSES]));
    if (counts[COUNT_L2_READS] != 32'(l2.requests - l2_reads_at_clear))
      fail($sformatf("%s: L2 read counter %0d, bench served %0d", what, counts[COUNT_L2_READS],
                     l2.requests - l2_reads_at_clear));
    if (counts[COUNT_TLB_FILLS] > counts[COUNT_WALKS])
      fail($sformatf("%s: TLB fills %0d exceed walks %0d", what, counts[COUNT_TLB_FILLS],
                     counts[COUNT_WALKS]));
    if (counts[COUNT_WC_HITS] > 2 * counts[COUNT_WALKS])
      fail($sformatf("%s: walk-cache hits %0d exceed two per walk (%0d walks)", what,
                     counts[COUNT_WC_HITS], counts[COUNT_WALKS]));
    if (counts[COUNT_PARITY] != 0 && !parity_injected)
      fail($sformatf("%s: %0d parity errors without injection", what, counts[COUNT_PARITY]));
    if (counts[COUNT_PARITY] > counts[COUNT_LOOKUPS])
      fail($sformatf("%s: %0d parity errors in %0d lookups", what, counts[COUNT_PARITY],
                     counts[COUNT_LOOKUPS]));
    note($sformatf("%s counters: lookups %0d tlb %0d pb %0d miss %0d merge %0d walk %0d wc %0d l2 %0d tlbfill %0d pbfill %0d backlog %0d",
                   what, counts[0], counts[1], counts[2], counts[3], counts[4], counts[5],
                   counts[6], counts[7], counts[8], counts[9], counts[11]));
  endtask

  task automatic bring_up(logic [39:0] root, bit prefetch = 1);
    core_reset_left = MIN_RESET;
    control_reset_left = MIN_RESET;
    wait_cycles(MIN_RESET + 4);
    checks_on = 1;
    wait_init_done();
    axi_expect(REG_STATUS, 32'h0000_0005, 32'h0000_1F0F, "status after reset");
    axi_expect(REG_CTRL, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL after reset");
    write_root(root);
    write_ctrl(1, prefetch, 1);
  endtask

  // warm pages into the TLB with prefetch off, then let the fills drain
  task automatic warm(logic [35:0] pages [$], logic [15:0] asid = ASID_A);
    foreach (pages[i])
      lookup(i % 2, pages[i], asid);
    wait_idle("warm-up");
  endtask

  task automatic finish_bench();
    stop_traffic();
    wait_drained(30000, "final drain");
    wait_cycles(50);
    if (l2.errors > 0)
      errors += l2.errors;
    note($sformatf("quiet reads: %0d of STATUS judged against idle, %0d against reset values",
                   idle_reads_checked, reset_reads_checked));
    $display("FIGURE cycles %0d", cycle);
    $display("SUMMARY test %s seed %0d: cycles %0d, lookups %0d/%0d answered %0d/%0d, L2 reads %0d, AXI writes %0d reads %0d, errors %0d",
             test_name, seed, cycle, accepted[0], accepted[1], answered[0], answered[1],
             l2.requests, axi_writes, axi_reads, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // TESTS
  logic [39:0] root_a;
  logic [39:0] root_b;

  task automatic build_common(int hot_pages = 256);
    root_a = 40'h12_0000_0100;
    map_range(root_a, HOT_BASE, hot_pages, 1);
    map_range(root_a, COLD_BASE, COLD_PAGES, 1);
  endtask

  task automatic make_hot(int count);
    logic [35:0] pages [$];
    for (int b = 0; b < 4; b++)
      hot_by_bank[b].delete();
    for (int i = 0; i < count; i++) begin
      pages.push_back(HOT_BASE + 36'(i));
      hot_by_bank[i % 4].push_back(HOT_BASE + 36'(i));
    end
    warm(pages);
  endtask

  task automatic probe(int port, logic [35:0] vpn, logic [15:0] asid = ASID_A);
    lookup(port, vpn, asid);
    wait_drained(20000, "probe");
  endtask

  task automatic run_traffic(int cycles, int gap0 = 0, int gap1 = 0);
    gap_pct[0] = gap0;
    gap_pct[1] = gap1;
    traffic_on[0] = 1;
    traffic_on[1] = 1;
    wait_cycles(cycles);
  endtask

  // background register traffic while lookups run
  bit axi_background = 0;

  task automatic axi_background_loop();
    logic [31:0] data;
    while (axi_background) begin
      axi_read(REG_STATUS, data);
      if (data[STATUS_FLUSH_BUSY] && !axi_background)
        break;
      axi_read(REG_COUNTER + 12'(4 * random_range(0, 11)), data);
      wait_cycles(random_range(0, 20));
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint start_accepts;
    longint start_cycle;
    longint lost;
    real rate;
    logic [31:0] totals [12];
    
    longint fills;
    longint misses;

    build_common();
    bring_up(root_a, 0);
    make_hot(256);
    clear_counters();

    // two hits a cycle, each port on its own pair of banks
    window_open = 1;
    for (int k = 0; k < 2048; k++) begin
      lookup(0, hot_by_bank[k % 2][random_range(0, 63)]);
      lookup(1, hot_by_bank[2 + (k % 2)][random_range(0, 63)]);
    end
    while (port_queue[0].size() + port_queue[1].size() > 0 || head_valid[0] || head_valid[1])
      @(posedge clk);
    window_open = 0;
    wait_drained(5000, "hit window");
    rate = real'(window_accepts) / real'(window_last - window_first + 1);
    $display("FIGURE hit_lookups_per_cycle %0.3f", rate);
    $display("FIGURE hit_latency_cycles %0d", window_latency_max);
    if (window_accepts != 4096 || rate < 2.0)
      fail($sformatf("hit window: %0d lookups in %0d cycles", window_accepts, window_last - window_first + 1));
    if (window_latency_max != 5 || window_latency_min != 5)
      fail($sformatf("hit window: latency %0d to %0d cycles, expected 5", window_latency_min, window_latency_max));
    wait_idle("hit window");
    read_counters(totals);
    if (totals[COUNT_TLB_HITS] != 4096 || totals[COUNT_MISSES] != 0)
      fail($sformatf("hit window: %0d TLB hits and %0d misses, expected 4096 and 0",
                     totals[COUNT_TLB_HITS], totals[COUNT_MISSES]));
    check_counters("hit window");

    // slots lost to fills with both ports at full rate
    write_ctrl(1, 1, 1);
    clear_counters();
    port_banks[0] = 4'b0011;
    port_banks[1] = 4'b1100;
    hit_pct[0] = 94;
    hit_pct[1] = 100;
    traffic_on[0] = 1;
    traffic_on[1] = 1;
    wait_cycles(50);
    start_accepts = accepted[0] + accepted[1];
    start_cycle = cycle;
    wait_cycles(3000);
    lost = 2 * (cycle - start_cycle) - (accepted[0] + accepted[1] - start_accepts);
    stop_traffic();
    wait_idle("fill slots");
    read_counters(totals);
    fills = totals[COUNT_TLB_FILLS] + totals[COUNT_PB_FILLS];
    misses = totals[COUNT_MISSES];
    $display("FIGURE fill_slots_lost %0d", lost);
    $display("FIGURE fills_written %0d", fills);
    if (fills > 0)
      $display("FIGURE lookup_slots_per_fill %0.3f", real'(lost) / real'(fills + misses));
    // A fill takes one bank slot, and a walk response that waits for its
    // port takes one grant, so no more than one slot each may be lost.
    if (lost > fills + misses + 4)
      fail($sformatf("fill slots: %0d lookup slots lost for %0d fills and %0d walk responses",
                     lost, fills, misses));
    if (fills == 0)
      fail("fill slots: no fill was written");
    check_counters("fill slots");

    // mixed traffic for activity
    port_banks[0] = 4'hF;
    port_banks[1] = 4'hF;
    hit_pct[0] = 75;
    hit_pct[1] = 75;
    repeat_pct = 8;
    l2.latency_min = 8;
    l2.latency_max = 60;
    axi_stall_pct = 40;
    axi_background = 1;
    fork
      axi_background_loop();
    join_none
    run_traffic(12000, 10, 10);
    axi_background = 0;
    stop_traffic();
    wait_idle("mixed");
    check_counters("mixed");
  endtask

  // BANK CONFLICTS, FILLS AND WALK RESPONSES ON ONE PORT
  task automatic test_conflict();
    build_common();
    bring_up(root_a, 1);
    make_hot(128);
    clear_counters();
    l2.latency_min = 3;
    l2.latency_max = 12;
    hit_pct[0] = 70;
    hit_pct[1] = 70;
    repeat_pct = 5;
    run_traffic(8000);
    gap_pct[1] = 50;
    wait_cycles(4000);
    port_banks[0] = 4'b0001;
    port_banks[1] = 4'b0001;
    hit_pct[0] = 60;
    hit_pct[1] = 90;
    wait_cycles(3000);
    stop_traffic();
    wait_idle("conflict");
    check_counters("conflict");

    write_ctrl(1, 0, 1);
    l2.beat_gap_max = 0;
    map_range(root_a, DIRECTED_BASE + 36'h3000, 512, 1);
    map_range(root_a, DIRECTED_BASE + 36'h3400, 512, 1);
    probe(1, DIRECTED_BASE + 36'h31F9);
    probe(1, DIRECTED_BASE + 36'h35FC);
    urgent_fill_banks();
    walk_response_slot();
    walk_response_grants();
    demand_fill_banks();
    fill_under_hits();
    fill_arbiter_banks();
    write_ctrl(1, 1, 1);
  endtask

  // Port 0 hits every cycle on one page while walks of its own misses end.
  // A staged walk response leaves at most four cycles after it first finds
  // the slot taken, so from the last beat of its leaf line it may take at
  // most four cycles more than with the port idle.
  localparam int SLOT_WAIT = 4;

  task automatic walk_response_slot();
    logic [35:0] hot;
    logic [35:0] pages [$];
    logic [31:0] counts [12];
    logic [45:0] line;
    int quiet;
    int delay;
    int slowest;
    int hot_count;

    hot = HOT_BASE + 36'h4;
    probe(0, hot);
    for (int k = 0; k < 12; k++) begin
      pages.push_back(DIRECTED_BASE + 36'h3000 + 36'(8 * k + 1));
      expect_exact(pages[k]);
      l2.latency_for[tables.leaf_line(root_a, pages[k])] = 20;
    end
    wait_idle("before response slot");

    // the same walk with the port idle
    quiet = 0;
    for (int k = 0; k < 4; k++) begin
      probe(0, pages[k]);
      line = tables.leaf_line(root_a, pages[k]);
      delay = int'(answer_cycle[{ASID_A, pages[k]}] - line_done_cycle[line]);
      if (k > 0 && delay != quiet)
        fail($sformatf("response slot: idle walk responses take %0d and %0d cycles after the last beat", quiet, delay));
      quiet = delay;
    end
    wait_idle("idle walks");

    clear_counters();
    hot_count = 0;
    for (int k = 4; k < 12; k++) begin
      for (int i = 0; i < 40; i++) begin
        lookup(0, hot);
        hot_count++;
      end
      lookup(0, pages[k]);
    end
    for (int i = 0; i < 40; i++) begin
      lookup(0, hot);
      hot_count++;
    end
    wait_idle("response slot");
    slowest = 0;
    for (int k = 4; k < 12; k++) begin
      line = tables.leaf_line(root_a, pages[k]);
      delay = int'(answer_cycle[{ASID_A, pages[k]}] - line_done_cycle[line]);
      if (delay > slowest)
        slowest = delay;
      if (delay > quiet + SLOT_WAIT)
        fail($sformatf("response slot: walk response for %09h left %0d cycles after its last beat, idle %0d, limit %0d",
                       pages[k], delay, quiet, quiet + SLOT_WAIT));
    end
    note($sformatf("response slot: walk responses %0d cycles after the last beat when idle, at most %0d under hits",
                   quiet, slowest));
    if (slowest == quiet)
      fail("response slot: no walk response found its slot taken");
    read_counters(counts);
    if (counts[COUNT_TLB_HITS] != 32'(hot_count) || counts[COUNT_WALKS] != 8 || counts[COUNT_MERGES] != 0)
      fail($sformatf("response slot: %0d TLB hits and %0d walks, %0d merges, expected %0d, 8 and 0",
                     counts[COUNT_TLB_HITS], counts[COUNT_WALKS], counts[COUNT_MERGES], hot_count));
    check_counters("response slot");
  endtask

  // ONE GRANT PER WALK RESPONSE
  // A staged walk response that finds its slot taken holds back one S1 grant of its port,
  // once, and leaves through the slot freed by it. Eight misses on one port go to banks 1 to 3,
  // then the port hits a page of bank 0 in each cycle while their walks return. Each walk
  // response must cost one hit slot, so the port answers in each cycle from its first hit to
  // its last. The other port stays idle.
  localparam logic [35:0] GRANT_BASE = DIRECTED_BASE + 36'hB000;
  localparam int GRANT_HITS = 320;

  task automatic walk_response_grants();
    logic [35:0] hot;
    logic [35:0] page;
    int misses [$];
    int hits [$];
    longint first;
    longint last;
    int answers;
    int returned;
    int gap;
    string what;

    write_ctrl(1, 0, 1);
    map_range(root_a, GRANT_BASE, 512, 1);
    probe(0, GRANT_BASE + 36'h1FF);
    for (int port = 0; port < 2; port++) begin
      what = $sformatf("one grant per walk response on port %0d", port);
      hot = HOT_BASE + 36'(4 * port);
      probe(port, hot);
      wait_idle(what);
      l2.latency_min = 60;
      l2.latency_max = 240;
      gap = gap_pct[port];
      gap_pct[port] = 0;
      journal_start();
      misses.delete();
      hits.delete();
      for (int k = 0; k < 8; k++) begin
        page = GRANT_BASE + 36'(64 * port + 8 * k + 1 + k % 3);
        expect_exact(page);
        misses.push_back(issue(port, page));
      end
      for (int i = 0; i < GRANT_HITS; i++)
        hits.push_back(issue(port, hot));
      wait_drained(5000, what);
      journal_on = 0;
      gap_pct[port] = gap;

      first = journal[port][hits[0]].answered;
      last = journal[port][hits[$]].answered;
      answers = 0;
      foreach (journal[port][i])
        if (journal[port][i].answered >= first && journal[port][i].answered <= last)
          answers++;
      returned = 0;
      foreach (misses[k])
        if (journal[port][misses[k]].answered > first && journal[port][misses[k]].answered < last)
          returned++;
      if (returned != 8)
        fail($sformatf("%s: %0d of 8 walk responses came back among the hits", what, returned));
      if (answers != last - first + 1)
        fail($sformatf("%s: %0d answers in the %0d cycles from the first hit to the last",
                       what, answers, last - first + 1));
      note($sformatf("%s: %0d answers in %0d cycles, %0d walk responses among them", what, answers,
                     last - first + 1, returned));
    end
    l2.latency_min = 3;
    l2.latency_max = 12;
    check_counters("one grant per walk response");
  endtask

  // HOLD AFTER THE DEMAND FILL
  // A walker stays busy for at least 8 cycles after its demand TLB fill is written, and the
  // prefetch-buffer fills of its neighbours do not start that hold. Both ports hit the half of
  // bank d that holds D's set in each cycle, so D's TLB fill waits 16 cycles for its read and
  // 16 more for its write, while D's neighbours in bank b are written at once. The walker is
  // then busy for at least 40 cycles after D's leaf line returns. A STATUS read issued less
  // than REPORT_LOW cycles after the line must still show it busy, and the rest of the 40
  // cycles covers the delay of the read. Each bank takes the role of b in turn.
  localparam int REPORT_LOW = 30;

  task automatic demand_fill_in(int bank);
    logic [35:0] page;
    logic [35:0] hot [$];
    logic [45:0] line;
    logic [31:0] status;
    logic [31:0] counts [12];
    longint issued;
    longint released;
    int target;
    string what;

    target = (bank + 1) % 4;
    what = $sformatf("hold after the demand fill in bank %0d with prefetch fills in bank %0d", target, bank);
    page = GRANT_BASE + 36'h400 + 36'(8 * bank + target);
    line = tables.leaf_line(root_a, page);
    expect_exact(page);
    l2.latency_for[line] = 30;
    for (int i = 0; i < 8; i++)
      hot.push_back(HOT_BASE + 36'(4 * i + target));
    write_ctrl(1, 0, 1);
    warm(hot);
    write_ctrl(1, 1, 1, 0, 1);
    wait_idle(what);
    clear_counters();
    for (int i = 0; i < 300; i++) begin
      lookup(0, hot[i % 8]);
      lookup(1, hot[(i + 4) % 8]);
      if (i == 10)
        lookup(0, page);
    end
    while (!line_done_cycle.exists(line))
      @(posedge clk);
    released = -1;
    while (released < 0 && cycle < line_done_cycle[line] + 200) begin
      issued = cycle;
      read_status(status);
      if (status[12:8] == 0)
        released = issued;
    end
    if (port_queue[0].size() < 20 || port_queue[1].size() < 20)
      fail($sformatf("%s: the hits ended before the walker was released", what));
    if (released < 0)
      fail($sformatf("%s: the walker still busy 200 cycles after its line", what));
    else if (released < line_done_cycle[line] + REPORT_LOW)
      fail($sformatf("%s: STATUS read issued %0d cycles after D's line shows no busy walker, so the walker did not wait for D's TLB fill",
                     what, released - line_done_cycle[line]));
    note($sformatf("%s: walker free in the STATUS read issued %0d cycles after D's line", what,
                   released - line_done_cycle[line]));
    wait_idle(what);
    read_counters(counts);
    if (counts[COUNT_WALKS] != 1 || counts[COUNT_TLB_FILLS] != 1 || counts[COUNT_PB_FILLS] != 7)
      fail($sformatf("%s: %0d walks, %0d TLB fills and %0d prefetch fills, expected 1, 1 and 7",
                     what, counts[COUNT_WALKS], counts[COUNT_TLB_FILLS], counts[COUNT_PB_FILLS]));
    check_counters(what);
  endtask

  task automatic demand_fill_banks();
    map_range(root_a, GRANT_BASE + 36'h400, 64, 1);
    probe(1, GRANT_BASE + 36'h43F);
    for (int bank = 0; bank < 4; bank++)
      demand_fill_in(bank);
    write_ctrl(1, 0, 1);
  endtask

  // Both ports hit bank 0 in every cycle, in the half that holds W's set, so
  // W's fill read and write each get the bank only once urgent. The fill buffer
  // entry is not seen at the ports, so the limit counts from W's response: two
  // 16-cycle waits, the hold after the write, the release and the STATUS path.
  // STATUS first shows the walker free 45 cycles after the response.
  localparam int FILL_LIMIT = 48;

  task automatic fill_under_hits();
    logic [35:0] page;
    logic [35:0] hot [$];
    logic [31:0] status;
    logic [31:0] fills;
    logic [31:0] counts [12];
    longint answered_at;
    int hot_count;

    page = DIRECTED_BASE + 36'h3440;
    expect_exact(page);
    l2.latency_for[tables.leaf_line(root_a, page)] = 30;
    for (int i = 0; i < 8; i++)
      hot.push_back(HOT_BASE + 36'(4 * i));
    warm(hot);
    clear_counters();
    hot_count = 0;
    for (int i = 0; i < 300; i++) begin
      lookup(0, hot[i % 8]);
      lookup(1, hot[(i + 4) % 8]);
      hot_count += 2;
      if (i == 10)
        lookup(0, page);
    end
    while (!answer_cycle.exists({ASID_A, page}))
      @(posedge clk);
    answered_at = answer_cycle[{ASID_A, page}];
    while (cycle < answered_at + FILL_LIMIT)
      @(posedge clk);
    read_status(status);
    axi_read(REG_COUNTER + 4 * COUNT_TLB_FILLS, fills);
    if (trace_release)
      note($sformatf("fill under hits: W answered in cycle %0d, STATUS read %08h by cycle %0d", answered_at, status, cycle));
    if (port_queue[0].size() < 20 || port_queue[1].size() < 20)
      fail("fill under hits: the hits ended before the walker was checked");
    if (status[12:8] != 0 || fills != 1)
      fail($sformatf("fill under hits: %0d busy walkers and %0d TLB fills %0d cycles after W was answered, expected 0 and 1",
                     status[12:8], fills, FILL_LIMIT));
    wait_idle("fill under hits");
    read_counters(counts);
    if (counts[COUNT_TLB_HITS] + counts[COUNT_PB_HITS] != 32'(hot_count) || counts[COUNT_WALKS] != 1 ||
        counts[COUNT_MERGES] != 0 || counts[COUNT_TLB_FILLS] != 1)
      fail($sformatf("fill under hits: %0d TLB and prefetch hits, %0d walks, %0d merges, %0d TLB fills, expected %0d, 1, 0 and 1",
                     counts[COUNT_TLB_HITS] + counts[COUNT_PB_HITS], counts[COUNT_WALKS], counts[COUNT_MERGES],
                     counts[COUNT_TLB_FILLS], hot_count));
    check_counters("fill under hits");
    clear_counters();
    probe(1, page);
    wait_idle("W after the fill");
    read_counters(counts);
    if (counts[COUNT_TLB_HITS] != 1 || counts[COUNT_MISSES] != 0)
      fail($sformatf("fill under hits: W after the fill gave %0d TLB hits and %0d misses, expected 1 and 0",
                     counts[COUNT_TLB_HITS], counts[COUNT_MISSES]));
  endtask

  // EVERY WALKER BUSY, MISSES ON BOTH PORTS
  task automatic test_walkers();
    logic [31:0] status;
    int most_busy;
    logic [35:0] page;
    logic [31:0] counts [12];
    longint low_before;

    build_common();
    map_range(root_a, QUEUE_BASE, 1024, 1);
    for (int i = 0; i < NUM_WALKERS; i++) begin
      map_range(root_a, TABLES_BASE + 36'(512 * i), 8, 1);
      map_range(root_a, TABLES_BASE + 36'(512 * i + 64), 8, 1);
    end
    cold_limit = 1024;
    bring_up(root_a, 1);
    l2.latency_min = 150;
    l2.latency_max = 250;
    hit_pct[0] = 0;
    hit_pct[1] = 0;
    low_before = ready_low_cycles[0] + ready_low_cycles[1];
    traffic_on[0] = 1;
    traffic_on[1] = 1;
    most_busy = 0;
    repeat (150) begin
      read_status(status);
      if (int'(status[12:8]) > most_busy)
        most_busy = int'(status[12:8]);
    end
    stop_traffic();
    if (most_busy != NUM_WALKERS)
      fail($sformatf("walkers: STATUS showed at most %0d busy walkers, expected %0d", most_busy, NUM_WALKERS));
    if (ready_low_cycles[0] + ready_low_cycles[1] == low_before)
      fail("walkers: the ports never pushed back with every walker busy");
    wait_idle("walkers");
    check_counters("walkers");

    // two misses to one page in one cycle merge
    l2.latency_min = 60;
    l2.latency_max = 80;
    clear_counters();
    page = COLD_BASE + 36'h0_0000_1001;
    lookup(0, page);
    lookup(1, page);
    wait_idle("merge pair");
    read_counters(counts);
    if (counts[COUNT_WALKS] != 1 || counts[COUNT_MERGES] != 1)
      fail($sformatf("merge pair: %0d walks and %0d merges, expected 1 and 1", counts[COUNT_WALKS],
                     counts[COUNT_MERGES]));
    check_counters("merge pair");

    // ten misses to one page overflow the merge list
    clear_counters();
    page = COLD_BASE + 36'h0_0000_1042;
    for (int i = 0; i < 10; i++) begin
      lookup(i % 2, page);
      wait_cycles(2);
    end
    wait_idle("merge list");
    read_counters(counts);
    if (counts[COUNT_WALKS] < 1 || counts[COUNT_WALKS] > 2)
      fail($sformatf("merge list: %0d walks for one page", counts[COUNT_WALKS]));
    check_counters("merge list");

    // one page under two ASIDs never merges
    clear_counters();
    page = COLD_BASE + 36'h0_0000_1083;
    lookup(0, page, ASID_A);
    lookup(1, page, ASID_B);
    wait_idle("two ASIDs");
    read_counters(counts);
    if (counts[COUNT_WALKS] != 2)
      fail($sformatf("two ASIDs: %0d walks, expected 2", counts[COUNT_WALKS]));
    check_counters("two ASIDs");

    // Sixteen misses with every ASID bit set fill the whole miss queue, then a
    // miss of ASID A must reach its walker unchanged, so its fill hits later.
    // The second round moves the queue pointers on by one entry.
    l2.latency_min = 10;
    l2.latency_max = 30;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 16; i++)
        lookup(i % 2, QUEUE_BASE + 36'(128 * round + 8 * i + i % 4), ASID_ALL);
      wait_idle("queue filled");
      probe(round, QUEUE_BASE + 36'h200 + 36'(8 * round), ASID_A);
    end
    wait_idle("queue pointer");
    clear_counters();
    for (int round = 0; round < 2; round++)
      probe(round, QUEUE_BASE + 36'h200 + 36'(8 * round), ASID_A);
    wait_idle("queue ASID");
    read_counters(counts);
    if (counts[COUNT_TLB_HITS] != 2)
      fail($sformatf("queue ASID: %0d TLB hits for two pages walked under ASID A, expected 2",
                     counts[COUNT_TLB_HITS]));
    check_counters("queue ASID");

    // Every walker reads the level-2 PTE of a table not cached before, so each
    // must fill the walk cache with its level-3 pointer. A second page of each
    // table then needs the leaf line alone.
    l2.latency_min = 100;
    l2.latency_max = 150;
    for (int i = 0; i < NUM_WALKERS; i++)
      lookup(i % 2, TABLES_BASE + 36'(512 * i + i % 4));
    wait_idle("table pointers");
    l2.latency_min = 10;
    l2.latency_max = 30;
    clear_counters();
    for (int i = 0; i < NUM_WALKERS; i++)
      lookup(i % 2, TABLES_BASE + 36'(512 * i + 64 + i % 4));
    wait_idle("walk cache per walker");
    read_counters(counts);
    if (counts[COUNT_WALKS] != NUM_WALKERS || counts[COUNT_L2_READS] != NUM_WALKERS ||
        counts[COUNT_WC_HITS] != NUM_WALKERS)
      fail($sformatf("walk cache per walker: %0d walks, %0d L2 reads, %0d walk-cache hits, expected %0d each",
                     counts[COUNT_WALKS], counts[COUNT_L2_READS], counts[COUNT_WC_HITS], NUM_WALKERS));
    check_counters("walk cache per walker");

    // misses on both ports, random latency and merges
    l2.latency_min = 20;
    l2.latency_max = 200;
    repeat_pct = 30;
    run_traffic(4000);
    stop_traffic();
    wait_idle("walkers random");
    check_counters("walkers random");

    merge_same_set();
    merge_at_release();
    miss_queue_full();
    fill_bus_walkers();
    release_after_fill();
    release_hold_every_walker(0);
    release_hold_every_walker(1);
    blocked_heads();
  endtask

  // Port 1 misses on X, port 0 on X one cycle later and on Y, a page of the
  // same set with its own leaf table, one cycle after that. X merges, Y walks.
  task automatic merge_same_set();
    logic [35:0] page_x;
    logic [35:0] page_y;
    logic [31:0] counts [12];

    page_x = DIRECTED_BASE + 36'h400;
    page_y = DIRECTED_BASE + 36'h600;
    map_range(root_a, page_x, 1, 1);
    map_range(root_a, page_y, 1, 1);
    expect_exact(page_x);
    expect_exact(page_y);
    l2.latency_min = 10;
    l2.latency_max = 30;
    l2.latency_for[tables.leaf_line(root_a, page_x)] = 300;
    l2.latency_for[tables.leaf_line(root_a, page_y)] = 20;
    wait_idle("before merge same set");
    clear_counters();
    lookup(1, page_x);
    wait_cycles(1);
    lookup(0, page_x);
    lookup(0, page_y);
    wait_idle("merge same set");
    read_counters(counts);
    if (counts[COUNT_WALKS] != 2 || counts[COUNT_MERGES] != 1 || counts[COUNT_MISSES] != 3 ||
        counts[COUNT_TLB_FILLS] != 2)
      fail($sformatf("merge same set: %0d walks, %0d merges, %0d misses, %0d TLB fills, expected 2, 1, 3 and 2",
                     counts[COUNT_WALKS], counts[COUNT_MERGES], counts[COUNT_MISSES], counts[COUNT_TLB_FILLS]));
    if (answer_cycle[{ASID_A, page_y}] >= answer_cycle[{ASID_A, page_x}])
      fail("merge same set: Y was not answered before the held X line returned");
    check_counters("merge same set");
  endtask

  // A miss to X that reaches the walk table in the cycle X's walker is
  // released must still be answered. With the hold after the demand fill no
  // lone lookup gets there, so the miss waits in the queue behind a miss to M,
  // whose merge list is full, and M's line latency moves its release by one
  // cycle per sub-run. The sub-runs must go from merge to a new walk exactly once.
  localparam int RELEASE_RUNS = 24;
  localparam int RELEASE_FIRST = 34;

  task automatic merge_at_release();
    logic [35:0] page;
    logic [35:0] blocker;
    int walks_before;
    int merges_before;
    int walks;
    int merges;
    int outcome [$];
    int changes;

    write_ctrl(1, 0, 1);
    l2.beat_gap_max = 0;
    l2.latency_min = 10;
    l2.latency_max = 10;
    map_range(root_a, DIRECTED_BASE + 36'h1000, 512, 1);
    map_range(root_a, DIRECTED_BASE + 36'h1200, 512, 1);
    probe(0, DIRECTED_BASE + 36'h11F8);
    probe(1, DIRECTED_BASE + 36'h13F9);
    wait_idle("release warm-up");
    for (int k = 0; k < RELEASE_RUNS; k++) begin
      page = DIRECTED_BASE + 36'h1000 + 36'(8 * k);
      blocker = DIRECTED_BASE + 36'h1200 + 36'(8 * k + 1);
      expect_exact(page);
      expect_exact(blocker);
      l2.latency_for[tables.leaf_line(root_a, page)] = 40;
      l2.latency_for[tables.leaf_line(root_a, blocker)] = RELEASE_FIRST + k;
      read_count(COUNT_WALKS, walks_before);
      read_count(COUNT_MERGES, merges_before);
      lookup(0, page);
      wait_cycles(2);
      for (int i = 0; i < MERGE_DEPTH + 1; i++)
        lookup(1, blocker);
      lookup(1, page);
      wait_idle("merge at release");
      read_count(COUNT_WALKS, walks);
      read_count(COUNT_MERGES, merges);
      walks -= walks_before;
      merges -= merges_before;
      if (trace_release)
        note($sformatf("merge at release %0d: %0d walks, %0d merges, X answered in cycle %0d, M line in cycle %0d",
                       k, walks, merges, answer_cycle[{ASID_A, page}],
                       line_done_cycle[tables.leaf_line(root_a, blocker)]));
      if (walks + merges != MERGE_DEPTH + 3 || walks < 2 || walks > 3)
        fail($sformatf("merge at release %0d: %0d walks and %0d merges, expected 2 and %0d or 3 and %0d",
                       k, walks, merges, MERGE_DEPTH + 1, MERGE_DEPTH));
      outcome.push_back(walks);
    end
    changes = 0;
    for (int k = 1; k < RELEASE_RUNS; k++)
      if (outcome[k] != outcome[k - 1])
        changes++;
    if (outcome[0] != 2 || outcome[RELEASE_RUNS - 1] != 3 || changes != 1)
      fail($sformatf("merge at release: the sub-runs do not go from merge to new walk once (%p)", outcome));
    write_ctrl(1, 1, 1);
    l2.beat_gap_max = 3;
    check_counters("merge at release");
  endtask

  // Every line held back, both ports miss at full rate to one page per
  // walker until every merge list is full, then the miss queue fills.
  task automatic miss_queue_full();
    logic [35:0] pages [2][8];
    longint accepted_before;
    longint accepted_held;
    logic [31:0] counts [12];
    int lookups;

    write_ctrl(1, 0, 1);
    for (int port = 0; port < 2; port++)
      for (int i = 0; i < 8; i++) begin
        pages[port][i] = DIRECTED_BASE + 36'h2000 + 36'(64 * port + 8 * i + 2 * port + i % 2);
        map_range(root_a, pages[port][i], 1, 1);
        expect_exact(pages[port][i]);
      end
    wait_idle("before miss queue full");
    clear_counters();
    l2.latency_min = 1000000;
    l2.latency_max = 1000000;
    accepted_before = accepted[0] + accepted[1];
    lookups = 0;
    for (int round = 0; round < 12; round++)
      for (int i = 0; i < 8; i++) begin
        lookup(0, pages[0][i]);
        lookup(1, pages[1][i]);
        lookups += 2;
      end
    wait_cycles(300);
    accepted_held = accepted[0] + accepted[1] - accepted_before;
    wait_cycles(100);
    // lists of eight, a full miss queue and two lookups in each port queue
    if (accepted[0] + accepted[1] - accepted_before != accepted_held ||
        accepted_held != NUM_WALKERS * MERGE_DEPTH + 16 + 4)
      fail($sformatf("miss queue full: %0d lookups accepted with every line held, then %0d, expected %0d",
                     accepted_held, accepted[0] + accepted[1] - accepted_before,
                     NUM_WALKERS * MERGE_DEPTH + 16 + 4));
    if (lsu0_req_ready || lsu1_req_ready)
      fail("miss queue full: a port is ready with the miss queue full");
    read_counters(counts);
    if (counts[COUNT_LOOKUPS] != 32'(accepted_held) || counts[COUNT_WALKS] != NUM_WALKERS ||
        counts[COUNT_MERGES] != NUM_WALKERS * (MERGE_DEPTH - 1))
      fail($sformatf("miss queue full: %0d lookups, %0d walks, %0d merges with every line held, expected %0d, %0d and %0d",
                     counts[COUNT_LOOKUPS], counts[COUNT_WALKS], counts[COUNT_MERGES], accepted_held,
                     NUM_WALKERS, NUM_WALKERS * (MERGE_DEPTH - 1)));
    foreach (l2.lines[i])
      l2.lines[i].ready_cycle = cycle;
    l2.latency_min = 10;
    l2.latency_max = 30;
    wait_idle("miss queue full");
    if (accepted[0] + accepted[1] - accepted_before != lookups)
      fail($sformatf("miss queue full: %0d of %0d lookups accepted", accepted[0] + accepted[1] - accepted_before, lookups));
    write_ctrl(1, 1, 1);
    check_counters("miss queue full");
  endtask

  // A NEW PAGE BEHIND A BLOCKED HEAD
  // A miss that finds a full merge list stays at the queue head and holds the misses behind
  // it. Walker V holds a full list on a held line, with A, a ninth miss to V's page, at the
  // head and B, a miss to a new page, behind it. Once V's line returns and a slot frees, A
  // merges and B takes the lowest free walker. The two lowest free walkers are 2k and 2k+1,
  // for k from 0 to 7 in turn, so that each walker is one of them in some sub-run. B must read
  // its line on walker 2k after V's line has returned, and must be answered.
  localparam logic [35:0] BLOCKED_BASE = DIRECTED_BASE + 36'hA000;
  localparam int BLOCKED_LINE = 300;

  task automatic blocked_head(int pair);
    logic [35:0] base;
    logic [35:0] owner_page;
    logic [35:0] fresh;
    logic [35:0] page;
    logic [45:0] lines [$];
    int owner;
    int owner_read;
    int fresh_read;
    longint start;
    string what;

    what = $sformatf("new page behind a blocked head, walkers %0d and %0d free", 2 * pair, 2 * pair + 1);
    base = BLOCKED_BASE + 36'(128 * pair);
    owner_page = base + 36'd1;
    fresh = base + 36'(8 * 15 + 2);
    expect_exact(owner_page);
    expect_exact(fresh);
    l2.latency_for[tables.leaf_line(root_a, owner_page)] = BLOCKED_LINE;
    l2.latency_for[tables.leaf_line(root_a, fresh)] = 20;
    wait_idle(what);
    journal_start();

    // slow walks below the pair, or quick ones under V for the first pair
    owner = pair == 0 ? 2 : 0;
    for (int w = 0; w < (pair == 0 ? 3 : 2 * pair); w++) begin
      if (w == owner) begin
        void'(issue(0, owner_page));
        continue;
      end
      page = base + 36'(8 * (w + 1) + w % 4);
      lines.push_back(tables.leaf_line(root_a, page));
      l2.latency_for[lines[$]] = pair == 0 ? 40 : BLOCKED_LINE + 400;
      void'(issue(0, page));
    end

    // V's full list, then A, then B behind it
    for (int i = 0; i < MERGE_DEPTH; i++)
      void'(issue(0, owner_page));
    while (port_queue[0].size() > 0 || head_valid[0])
      @(posedge clk);
    wait_cycles(10);
    void'(issue(1, fresh));
    start = cycle;
    while (!answer_cycle.exists({ASID_A, fresh}) && cycle - start < 2000)
      @(posedge clk);
    if (!answer_cycle.exists({ASID_A, fresh}))
      fail($sformatf("%s: B not answered within 2000 cycles", what));

    foreach (l2.lines[i])
      l2.lines[i].ready_cycle = cycle + 2;
    foreach (lines[i])
      l2.latency_for.delete(lines[i]);
    wait_idle(what);
    journal_on = 0;

    owner_read = first_read(tables.leaf_line(root_a, owner_page));
    fresh_read = first_read(tables.leaf_line(root_a, fresh));
    if (owner_read < 0 || fresh_read < 0) begin
      fail($sformatf("%s: no read of V's or B's leaf line", what));
      return;
    end
    if (journal_reads[owner_read].walker != owner)
      fail($sformatf("%s: V walked on walker %0d, expected %0d", what, journal_reads[owner_read].walker, owner));
    if (journal_reads[fresh_read].sent <= journal_reads[owner_read].done)
      fail($sformatf("%s: B read its line in cycle %0d, before V's line returned in cycle %0d, so it did not wait behind A",
                     what, journal_reads[fresh_read].sent, journal_reads[owner_read].done));
    if (journal_reads[fresh_read].walker != 2 * pair)
      fail($sformatf("%s: B walked on walker %0d, expected %0d", what, journal_reads[fresh_read].walker, 2 * pair));
  endtask

  task automatic blocked_heads();
    write_ctrl(1, 0, 1);
    map_range(root_a, BLOCKED_BASE, 1024, 1);
    probe(0, BLOCKED_BASE + 36'h1FF);
    probe(1, BLOCKED_BASE + 36'h3FF);
    l2.latency_min = 10;
    l2.latency_max = 30;
    for (int pair = 0; pair < NUM_WALKERS / 2; pair++)
      blocked_head(pair);
    write_ctrl(1, 1, 1);
    check_counters("new page behind a blocked head");
  endtask

  // ROOT REWRITE, CONTROL RESET, CORE RESET WITHOUT ROOT
  task automatic test_root();
    logic [31:0] data;
    longint accepted_before;

    root_a = 40'h12_0000_0100;
    root_b = 40'h34_0000_0200;
    map_range(root_a, HOT_BASE, 256, 1);
    map_range(root_a, COLD_BASE, 2048, 1);
    map_range(root_b, HOT_BASE, 256, 2);
    map_range(root_b, COLD_BASE, 2048, 2);
    // half-written roots lead to tables of their own
    map_range({root_b[39:32], root_a[31:0]}, HOT_BASE, 256, 7);
    map_range({root_b[39:32], root_a[31:0]}, COLD_BASE, 2048, 7);
    map_range({root_a[39:32], root_b[31:0]}, HOT_BASE, 256, 8);
    map_range({root_a[39:32], root_b[31:0]}, COLD_BASE, 2048, 8);
    cold_limit = 512;

    // registers after reset
    core_reset_left = MIN_RESET;
    control_reset_left = MIN_RESET;
    wait_cycles(MIN_RESET + 4);
    checks_on = 1;
    wait_init_done();
    axi_expect(REG_STATUS, 32'h0000_0005, 32'h0000_1F0F, "status after reset");
    axi_expect(REG_CTRL, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL after reset");
    axi_expect(REG_ROOT_LO, 32'h0, 32'hFFFF_FFFF, "ROOT_LO after reset");
    axi_expect(REG_ROOT_HI, 32'h0, 32'hFFFF_FFFF, "ROOT_HI after reset");
    for (int i = 0; i < 12; i++)
      axi_expect(REG_COUNTER + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "counter after reset");
    axi_expect(12'h010, 32'h0, 32'hFFFF_FFFF, "unmapped");
    axi_expect(12'h03C, 32'h0, 32'hFFFF_FFFF, "unmapped");
    axi_expect(12'h070, 32'h0, 32'hFFFF_FFFF, "unmapped");
    axi_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF, "unmapped");
    axi_write(12'h010, 32'hFFFF_FFFF);
    axi_expect(12'h010, 32'h0, 32'hFFFF_FFFF, "unmapped after write");
    // one address bit above CTRL at a time, so a decoder that drops the bit writes CTRL
    for (int k = 5; k < 12; k++) begin
      if (k == 6)
        continue;
      axi_write(12'(1 << k), 32'h0);
      axi_expect(12'(1 << k), 32'h0, 32'hFFFF_FFFF, "unmapped above CTRL");
      axi_expect(REG_CTRL, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL after an unmapped write");
    end
    axi_write(REG_CTRL, 32'hFFFF_FFF8);
    axi_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reserved bits");
    wait_status(STATUS_FLUSH_BUSY, 0, 2000, "flush with enable clear");
    axi_write(REG_CTRL, 32'h0000_0006);
    // the strobes are ignored
    axi_write(REG_ROOT_LO, root_a[31:0], 4'h0);
    axi_expect(REG_ROOT_LO, 32'h0, 32'hFFFF_FFFF, "ROOT_LO staged only");
    axi_write(REG_ROOT_HI, {24'b0, root_a[39:32]}, 4'h1);
    axi_expect(REG_ROOT_LO, root_a[31:0], 32'hFFFF_FFFF, "ROOT_LO committed");
    axi_expect(REG_ROOT_HI, {24'b0, root_a[39:32]}, 32'hFFFF_FFFF, "ROOT_HI committed");
    axi_expect(REG_STATUS, 32'h0000_000D, 32'h0000_1F0F, "status with root");
    write_ctrl(1, 1, 1);
    make_hot(128);

    // ROOT rewritten in mid-traffic
    hit_pct[0] = 50;
    hit_pct[1] = 50;
    run_traffic(1000, 20, 20);
    axi_write(REG_ROOT_LO, root_b[31:0]);
    axi_expect(REG_ROOT_LO, root_a[31:0], 32'hFFFF_FFFF, "ROOT_LO before the commit");
    wait_cycles(random_range(5, 40));
    axi_write(REG_ROOT_HI, {24'b0, root_b[39:32]});
    axi_expect(REG_ROOT_LO, root_b[31:0], 32'hFFFF_FFFF, "ROOT_LO after the commit");
    axi_expect(REG_ROOT_HI, {24'b0, root_b[39:32]}, 32'hFFFF_FFFF, "ROOT_HI after the commit");
    wait_cycles(1500);

    // control reset in mid-traffic: the root and the walks stay
    control_reset(MIN_RESET);
    wait_cycles(300);
    axi_expect(REG_CTRL, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL after control reset");
    axi_expect(REG_STATUS, 32'h0000_0009, 32'h0000_000B, "status after control reset");
    axi_expect(REG_ROOT_LO, root_b[31:0], 32'hFFFF_FFFF, "ROOT_LO after control reset");
    axi_expect(REG_ROOT_HI, {24'b0, root_b[39:32]}, 32'hFFFF_FFFF, "ROOT_HI after control reset");
    accepted_before = accepted[0] + accepted[1];
    write_ctrl(1, 1, 1);
    wait_cycles(1000);
    if (accepted[0] + accepted[1] == accepted_before)
      fail("control reset: no lookup accepted after enable was set again");

    // core reset alone with enable still set: nothing is accepted before a new ROOT
    core_reset(MIN_RESET);
    wait_init_done();
    axi_expect(REG_CTRL, 32'h0000_0007, 32'hFFFF_FFFF, "CTRL after core reset");
    axi_expect(REG_STATUS, 32'h0000_0001, 32'h0000_000B, "status after core reset");
    axi_expect(REG_ROOT_LO, 32'h0, 32'hFFFF_FFFF, "ROOT_LO after core reset");
    axi_expect(REG_COUNTER + 4 * COUNT_LOOKUPS, 32'h0, 32'hFFFF_FFFF, "lookups after core reset");
    wait_cycles(400);
    accepted_before = accepted[0] + accepted[1];
    write_root(root_a);
    wait_cycles(1000);
    if (accepted[0] + accepted[1] == accepted_before)
      fail("core reset: no lookup accepted after ROOT was written");

    // context switch to another ASID and back
    stop_traffic();
    wait_drained(30000, "before context switch");
    write_ctrl(0, 1, 1);
    wait_idle("context switch");
    write_root(root_b);
    traffic_asid = ASID_B;
    write_ctrl(1, 1, 1);
    run_traffic(1000, 10, 10);
    stop_traffic();
    wait_drained(30000, "before switching back");
    write_ctrl(0, 1, 1);
    wait_idle("context switch back");
    write_root(root_a);
    traffic_asid = ASID_A;
    write_ctrl(1, 1, 1);
    run_traffic(1000, 10, 10);
    stop_traffic();
    wait_idle("root");
    check_counters("root");

    asid_across_ports();
  endtask

  // CORE RESET DURING WALKS, FIRST CREDIT AFTER LINK UP
  task automatic test_core_reset();
    logic [31:0] data;
    longint requests_before;

    build_common();
    bring_up(root_a, 1);
    make_hot(128);
    l2.latency_min = 60;
    l2.latency_max = 140;
    l2.noise = 1;
    hit_pct[0] = 30;
    hit_pct[1] = 30;
    repeat_pct = 10;
    axi_background = 1;
    fork
      axi_background_loop();
    join_none
    run_traffic(800);
    if (l2.in_service() < 4)
      note($sformatf("only %0d L2 lines in service at the core reset", l2.in_service()));

    // One credit only after the reset: if the MMU misses the credit of the
    // first link-up cycle, no walk can ever start.
    l2.buffers = 1;
    core_reset(MIN_RESET + random_range(0, 12));
    axi_background = 0;
    wait_init_done();
    axi_expect(REG_STATUS, 32'h0000_0001, 32'h0000_000B, "status after core reset");
    axi_expect(REG_COUNTER + 4 * COUNT_LOOKUPS, 32'h0, 32'hFFFF_FFFF, "lookups after core reset");
    axi_expect(REG_COUNTER + 4 * COUNT_L2_READS, 32'h0, 32'hFFFF_FFFF, "L2 reads after core reset");
    write_root(root_a);
    requests_before = l2.requests;
    wait_cycles(1500);
    if (l2.first_credit_cycle != l2.link_up_cycle)
      fail($sformatf("L2 model gave its first credit in cycle %0d, link up in cycle %0d",
                     l2.first_credit_cycle, l2.link_up_cycle));
    if (l2.requests == requests_before)
      fail("core reset: no L2 read after the link came up with a single credit");
    l2.buffers = 16;
    wait_cycles(1000);

    // core reset during the init sweep
    core_reset(MIN_RESET);
    wait_cycles(60);
    core_reset(MIN_RESET);
    wait_init_done();
    write_root(root_a);
    wait_cycles(1000);

    // a ROOT commit while the core is in reset is lost
    core_reset_left = 40;
    wait_cycles(10);
    write_root(root_a);
    wait_cycles(40);
    wait_init_done();
    axi_expect(REG_STATUS, 32'h0000_0001, 32'h0000_000B, "ROOT written during core reset");
    write_root(root_a);
    wait_cycles(800);

    // register traffic through a long core reset
    core_reset_left = 100;
    for (int i = 0; i < 6; i++) begin
      axi_read(REG_STATUS, data);
      axi_write(REG_CTRL, 32'h0000_0007);
    end
    wait_cycles(100);
    wait_init_done();
    axi_expect(REG_CTRL, 32'h0000_0007, 32'hFFFF_FFFF, "CTRL written during core reset");
    write_root(root_a);
    wait_cycles(1000);
    stop_traffic();
    wait_idle("core reset");
    check_counters("core reset");

    core_reset_fill_pending();
    conflict_priority_after_reset();
    idle_in_reset_and_sweeps();
  endtask

  // RESETS AT MINIMUM LENGTH IN EACH CYCLE OF A TRANSFER
  task automatic test_resets();
    int kind;
    bit write_op;
    int offset;
    logic [31:0] data;
    bit core_hit;
    bit control_hit;

    build_common();
    bring_up(root_a, 1);
    make_hot(128);
    l2.latency_min = 10;
    l2.latency_max = 60;
    hit_pct[0] = 60;
    hit_pct[1] = 60;
    repeat_pct = 5;
    run_traffic(300, 30, 30);

    for (int iteration = 0; iteration < 42; iteration++) begin
      kind = iteration % 3;
      write_op = (iteration / 3) % 2;
      offset = (iteration / 6) % 7;
      core_hit = (kind != 1);
      control_hit = (kind != 0);

      if (write_op)
        axi_write_start(REG_CTRL, 32'h0000_0007);
      else
        axi_read_start(REG_STATUS);
      wait_cycles(offset + 1);

      if (kind == 2) begin
        int skew;
        skew = random_range(-3, 3);
        if (skew >= 0) begin
          core_reset_left = MIN_RESET;
          wait_cycles(skew);
          control_reset_left = MIN_RESET;
        end else begin
          control_reset_left = MIN_RESET;
          wait_cycles(-skew);
          core_reset_left = MIN_RESET;
        end
      end else if (core_hit) begin
        core_reset_left = MIN_RESET;
      end else begin
        control_reset_left = MIN_RESET;
      end
      wait_cycles(2);

      // a transfer that waits for the first cycle after each reset
      if (core_hit && !control_hit)
        read_at_core_release = 1;
      if (control_hit) begin
        if (write_op)
          axi_read_start(REG_STATUS);
        else
          axi_write_start(REG_CTRL, 32'h0000_0006);
      end
      if (write_op) begin
        axi_write_wait();
        axi_read_wait(data);
      end else begin
        axi_read_wait(data);
        axi_write_wait();
      end
      while (!rst_n || !axi_aresetn || read_pending || read_active)
        @(posedge clk);

      if (control_hit) begin
        axi_expect(REG_CTRL, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL after control reset");
      end
      if (core_hit) begin
        wait_init_done();
        axi_expect(REG_ROOT_LO, 32'h0, 32'hFFFF_FFFF, "ROOT_LO after core reset");
        axi_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0009, "status after core reset");
        write_root(root_a);
      end else begin
        axi_expect(REG_ROOT_LO, root_a[31:0], 32'hFFFF_FFFF, "ROOT_LO after control reset");
        axi_expect(REG_STATUS, 32'h0000_0009, 32'h0000_0009, "status after control reset");
      end
      write_ctrl(1, 1, 1);
      wait_cycles(random_range(100, 300));
    end
    stop_traffic();
    wait_idle("resets");
    check_counters("resets");

    test_mode_resets();
  endtask

  // FAULTS, SUPERPAGES AND HARVEST NEIGHBOURS
  task automatic test_faults();
    logic [35:0] vpn;
    logic [35:0] line_base;
    logic [63:0] pte;
    logic [31:0] counts [12];
    xlate_t answer;
    logic [35:0] probes [$];
    logic [35:0] global_vpn;

    root_a = 40'h12_0000_0100;
    root_b = 40'h34_0000_0200;
    map_range(root_a, COLD_BASE, 1024, 1);
    map_range(root_b, COLD_BASE, 1024, 2);

    // lines of mixed leaves: pattern rotated so that every index is the demand once
    for (int line = 0; line < 8; line++) begin
      line_base = FAULT_BASE + 36'(8 * line);
      for (int j = 0; j < 8; j++) begin
        vpn = line_base + 36'(j);
        case ((j - line + 8) % 8)
          0: pte = pte_leaf(page_ppn(vpn, 3), page_perm(vpn));
          1: pte = pte_leaf(page_ppn(vpn, 3), 7'b0100011) ;              // W without R
          2: pte = pte_pointer(40'h00_00AB_C000 + 40'(j));                 // pointer at level 3
          3: pte = pte_leaf(page_ppn(vpn, 3), page_perm(vpn)) & ~64'h1;  // invalid
          4: pte = pte_leaf(page_ppn(vpn, 3), 7'b0110011);                 // W and X without R
          5: pte = pte_leaf(page_ppn(vpn, 3), 7'b0011010);                 // execute only
          6: pte = pte_leaf(page_ppn(vpn, 3), 7'b1000011);                 // read only
          default: pte = pte_leaf(page_ppn(vpn, 3), 7'b1111111);
        endcase
        tables.map_pte(root_a, vpn, 3, pte);
      end
    end

    // upper-level faults
    vpn = FAULT_BASE + 36'h0_0000_1000;           // level 2 entry invalid
    tables.map_pte(root_a, vpn, 2, 64'h0000_0000_0000_0400);
    probes.push_back(vpn);
    vpn = FAULT_BASE + 36'h0_0004_0000;           // level 1 entry reserved
    tables.map_pte(root_a, vpn, 1, pte_leaf(40'h0, 7'b0100000));
    probes.push_back(vpn);
    vpn = FAULT_BASE + 36'h0_0000_1200;           // misaligned level 2 superpage
    tables.map_pte(root_a, vpn, 2, pte_leaf(40'h00_0777_7001, 7'b1100011));
    probes.push_back(vpn);
    probes.push_back(vpn + 36'd9);
    vpn = FAULT_BASE + 36'h0_0008_0000;           // misaligned level 1 superpage
    tables.map_pte(root_a, vpn, 1, pte_leaf(40'h00_0880_0200, 7'b1100011));
    probes.push_back(vpn + 36'd3);
    vpn = {9'h1E0, 27'h0};                         // misaligned level 0 superpage
    tables.map_pte(root_a, vpn, 0, pte_leaf(40'h09_0000_1000, 7'b1100011));
    probes.push_back(vpn + 36'd5);

    // aligned superpages, several 4 KB pages of each
    tables.map_pte(root_a, SUPER2_BASE, 2, pte_leaf(40'h00_0555_5200, 7'b1110111));
    tables.map_pte(root_a, SUPER1_BASE, 1, pte_leaf(40'h00_0AC0_0000, 7'b1011011));
    tables.map_pte(root_a, SUPER0_BASE, 0, pte_leaf(40'h0A_0000_0000, 7'b1100111));
    for (int i = 0; i < 12; i++) begin
      probes.push_back(SUPER2_BASE + 36'(i * 37 % 512));
      probes.push_back(SUPER1_BASE + 36'(i * 4099 % 262144));
      probes.push_back(SUPER0_BASE + 36'(i * 1000003 % 134217728));
    end

    // L2 errors on a leaf line (beat 0 and beat 1) and on a level-1 line
    map_range(root_a, FAULT_BASE + 36'h0_0000_2000, 16, 4);
    tables.set_line_error(tables.leaf_line(root_a, FAULT_BASE + 36'h0_0000_2000), 0);
    tables.set_line_error(tables.leaf_line(root_a, FAULT_BASE + 36'h0_0000_2008), 1);
    for (int i = 0; i < 16; i++)
      probes.push_back(FAULT_BASE + 36'h0_0000_2000 + 36'(i));
    vpn = {9'h0A0, 27'h000_0040};
    map_range(root_a, vpn, 8, 4);
    tables.set_line_error(tables.line_at(root_a, vpn, 1), 1);
    probes.push_back(vpn);
    probes.push_back(vpn + 36'd3);

    bring_up(root_a, 1);

    // demand first, neighbours after the harvest
    for (int line = 0; line < 8; line++) begin
      line_base = FAULT_BASE + 36'(8 * line);
      probe(line % 2, line_base + 36'(line));
      wait_cycles(30);
      for (int j = 0; j < 8; j++)
        lookup(j % 2, line_base + 36'(j));
      wait_drained(20000, "neighbours");
      for (int j = 0; j < 8; j++)
        lookup((j + 1) % 2, line_base + 36'(j));
      wait_drained(20000, "neighbours again");
    end

    // every probe twice, once alone and once in a burst
    foreach (probes[i])
      probe(i % 2, probes[i]);
    foreach (probes[i])
      lookup(i % 2, probes[i]);
    wait_idle("faults");
    check_counters("faults");

    merge_after_fault();

    // global page found under another ASID from the TLB
    global_vpn = COLD_BASE + 36'd600;
    tables.map_page(root_a, global_vpn, 40'h00_0C0F_FEE0, 7'b1100111);
    tables.map_pte(root_b, global_vpn, 3, 64'h0);
    answer.ppn = 40'h00_0C0F_FEE0;
    answer.perm = 7'b1100111;
    answer.fault = FAULT_NONE;
    probe(0, global_vpn, ASID_A);
    write_ctrl(0, 1, 1);
    wait_idle("global switch");
    write_root(root_b);
    write_ctrl(1, 1, 1);
    strict_answer[{ASID_B, global_vpn}] = answer;
    clear_counters();
    probe(1, global_vpn, ASID_B);
    probe(0, global_vpn, ASID_C);
    probe(1, COLD_BASE + 36'd601, ASID_B);
    wait_idle("global");
    read_counters(counts);
    if (counts[COUNT_TLB_HITS] != 2)
      fail($sformatf("global: %0d TLB hits for a global page under two other ASIDs", counts[COUNT_TLB_HITS]));
    check_counters("global");
    write_ctrl(0, 1, 1);
    wait_idle("switch back");
    write_root(root_a);

    // prefetch off: neighbours miss
    write_ctrl(1, 0, 1);
    clear_counters();
    probe(0, COLD_BASE + 36'd64);
    wait_cycles(40);
    for (int j = 1; j < 8; j++)
      probe(j % 2, COLD_BASE + 36'd64 + 36'(j));
    wait_idle("prefetch off");
    read_counters(counts);
    if (counts[COUNT_PB_FILLS] != 0 || counts[COUNT_PB_HITS] != 0 || counts[COUNT_MISSES] != 8)
      fail($sformatf("prefetch off: %0d prefetch fills, %0d prefetch hits, %0d misses",
                     counts[COUNT_PB_FILLS], counts[COUNT_PB_HITS], counts[COUNT_MISSES]));
    check_counters("prefetch off");

    // walk cache off: four reads per walk
    write_ctrl(1, 0, 0);
    clear_counters();
    for (int i = 0; i < 6; i++)
      probe(i % 2, COLD_BASE + 36'd128 + 36'(16 * i));
    wait_idle("walk cache off");
    read_counters(counts);
    if (counts[COUNT_L2_READS] != 4 * counts[COUNT_WALKS] || counts[COUNT_WC_HITS] != 0)
      fail($sformatf("walk cache off: %0d reads for %0d walks, %0d walk-cache hits",
                     counts[COUNT_L2_READS], counts[COUNT_WALKS], counts[COUNT_WC_HITS]));
    check_counters("walk cache off");

    // walk cache on: the leaf line only, once the pointers are cached
    write_ctrl(1, 0, 1);
    probe(0, COLD_BASE + 36'd256);
    wait_idle("walk cache warm");
    clear_counters();
    for (int i = 1; i < 6; i++)
      probe(i % 2, COLD_BASE + 36'd256 + 36'(16 * i));
    wait_idle("walk cache on");
    read_counters(counts);
    if (counts[COUNT_L2_READS] != counts[COUNT_WALKS] || counts[COUNT_WC_HITS] != counts[COUNT_WALKS])
      fail($sformatf("walk cache on: %0d reads and %0d walk-cache hits for %0d walks",
                     counts[COUNT_L2_READS], counts[COUNT_WC_HITS], counts[COUNT_WALKS]));
    check_counters("walk cache on");

    superpage_on_walker();
    prefetch_tag_bits();
    superpage_every_walker();
    reserved_every_walker();
    prefetch_data_bits();
    tlb_entry_bits();
    tlb_asid_bits();
  endtask

  // Two misses to X in consecutive cycles share one walk whose leaf line
  // carries an L2 error on beat 1. Both get the access fault and nothing fills.
  task automatic merge_after_fault();
    logic [35:0] page;
    logic [31:0] counts [12];
    xlate_t answer;

    page = FAULT_BASE + 36'h0_0000_3000;
    map_range(root_a, page, 8, 4);
    tables.set_line_error(tables.leaf_line(root_a, page), 1);
    l2.latency_for[tables.leaf_line(root_a, page)] = 60;
    answer = '0;
    answer.fault = FAULT_ACCESS;
    strict_answer[{ASID_A, page}] = answer;
    clear_counters();
    lookup(1, page);
    wait_cycles(1);
    lookup(0, page);
    wait_idle("merge after fault");
    read_counters(counts);
    if (counts[COUNT_WALKS] != 1 || counts[COUNT_MERGES] != 1 || counts[COUNT_TLB_FILLS] != 0 ||
        counts[COUNT_PB_FILLS] != 0)
      fail($sformatf("merge after fault: %0d walks, %0d merges, %0d TLB fills, %0d prefetch fills, expected 1, 1, 0 and 0",
                     counts[COUNT_WALKS], counts[COUNT_MERGES], counts[COUNT_TLB_FILLS], counts[COUNT_PB_FILLS]));
    check_counters("merge after fault");
  endtask

  // PREDICTOR SWEEPS
  // Lookups go one at a time, so the prefetch-hit counter must match the
  // predictor of the specification exactly.
  predictor_model predictor;

  task automatic sweep(logic [35:0] base, int lines, bit upward, output int hits, output int predicted);
    logic [35:0] vpn;
    logic [31:0] data;
    int leaves;
    int fills;
    predicted = 0;
    leaves = predictor.leaves;
    fills = predictor.fills;
    axi_write(REG_COUNTER + 4 * COUNT_PB_HITS, 32'h0);
    axi_write(REG_COUNTER + 4 * COUNT_TLB_FILLS, 32'h0);
    axi_write(REG_COUNTER + 4 * COUNT_PB_FILLS, 32'h0);
    for (int i = 0; i < 8 * lines; i++) begin
      vpn = upward ? base + 36'(i) : base + 36'(8 * lines - 1 - i);
      probe(i % 2, vpn);
      predicted += predictor.lookup(vpn);
      wait_cycles(24);
    end
    wait_idle("sweep");
    axi_read(REG_COUNTER + 4 * COUNT_PB_HITS, data);
    hits = int'(data);
    if (hits != predicted)
      fail($sformatf("sweep %s from %09h: %0d prefetch hits, the predictor gives %0d",
                     upward ? "up" : "down", base, hits, predicted));
    axi_read(REG_COUNTER + 4 * COUNT_TLB_FILLS, data);
    if (int'(data) != predictor.leaves - leaves)
      fail($sformatf("sweep %s from %09h: %0d TLB fills for %0d walks", upward ? "up" : "down", base,
                     data, predictor.leaves - leaves));
    axi_read(REG_COUNTER + 4 * COUNT_PB_FILLS, data);
    if (int'(data) != predictor.fills - fills)
      fail($sformatf("sweep %s from %09h: %0d prefetch fills, the predictor harvests %0d",
                     upward ? "up" : "down", base, data, predictor.fills - fills));
  endtask

  task automatic test_predictor();
    int hits;
    int early;
    int late;
    int predicted;

    root_a = 40'h12_0000_0100;
    map_range(root_a, SWEEP_UP_BASE, 2048, 1);
    map_range(root_a, SWEEP_DOWN_BASE, 2048, 1);
    l2.latency_min = 3;
    l2.latency_max = 6;
    predictor = new();
    bring_up(root_a, 1);

    sweep(SWEEP_UP_BASE, 40, 1, hits, predicted);
    $display("FIGURE prefetch_hits_upward %0d", hits);
    if (hits < 250)
      fail($sformatf("upward sweep: %0d prefetch hits in 320 lookups", hits));

    // Review case: after the upward sweep has halved the negative
    // distances away, a downward sweep must get its prefetch hits back.
    // A forced harvest every 15 leaves raises each negative distance by at
    // most one, so recovery from zero takes about four of them (60 leaves).
    sweep(SWEEP_DOWN_BASE + 36'd1536, 8, 0, early, predicted);
    sweep(SWEEP_DOWN_BASE + 36'd1024, 24, 0, hits, predicted);
    sweep(SWEEP_DOWN_BASE + 36'd896, 8, 0, late, predicted);
    $display("FIGURE prefetch_hits_downward_first_8_lines %0d", early);
    $display("FIGURE prefetch_hits_downward_last_8_lines %0d", late);
    // Halving every counter when one saturates keeps some distances below
    // 4, so the specified predictor settles at about 4 of 7 neighbours a
    // line. Recovery means at least that many, and three times the start.
    if (late < 8 * 4 || late < 3 * early)
      fail($sformatf("downward sweep: prefetch hits did not recover (%0d in the last 8 lines, %0d in the first)", late, early));

    // upward again, then the predictor reset brings every distance back at once
    sweep(SWEEP_UP_BASE + 36'd512, 32, 1, hits, predicted);
    sweep(SWEEP_DOWN_BASE + 36'd768, 4, 0, early, predicted);
    write_ctrl(1, 1, 1, 0, 1);
    predictor.reset_counters();
    predictor.leaf_count = 0;
    axi_expect(REG_CTRL, 32'h0000_0007, 32'hFFFF_FFFF, "CTRL after predictor reset");
    clear_counters();
    sweep(SWEEP_DOWN_BASE + 36'd512, 8, 0, late, predicted);
    $display("FIGURE prefetch_hits_after_predictor_reset %0d", late);
    if (late < 8 * 6)
      fail($sformatf("predictor reset: %0d prefetch hits in 8 downward lines", late));
    check_counters("predictor reset");

    // training resumes after the reset: the downward lines saturate and
    // halve the positive distances, so an upward sweep harvests little
    sweep(SWEEP_DOWN_BASE + 36'd384, 4, 0, late, predicted);
    clear_counters();
    sweep(SWEEP_UP_BASE + 36'd1536, 4, 1, hits, predicted);
    $display("FIGURE prefetch_hits_upward_after_training %0d", hits);
    if (predicted > 16)
      fail($sformatf("predictor reset: the model predicts %0d upward hits after training, so the sweep shows no training", predicted));
    check_counters("predictor");

    harvest_by_high_walker();
    predictor_reset_counters();
    core_reset_counters();
    harvest_every_walker();
  endtask

  // PREDICTOR RESET OF EVERY COUNTER
  // predictor_reset sets all 14 counters to 4 and restarts the leaf count (interface,
  // CTRL). After it the first leaf is forced, and two more leaves of fresh lines, at
  // index 0 and index 7, harvest all seven neighbours only if every counter is at 4
  // again. Before each reset one distance saturates twice, so every other counter is
  // halved twice and is below 4 whatever it held before. The two resets use different
  // distances, so a counter that keeps its value through the reset drops its neighbour
  // in one of them.
  localparam logic [35:0] RESET_LINES = DIRECTED_BASE + 36'h8000;

  int reset_line = 0;

  task automatic saturate_distance(int distance, string what);
    logic [35:0] page;
    int halvings;
    int hits;
    int tries;
    int previous;

    halvings = 0;
    hits = 0;
    tries = 0;
    while (halvings < 2 && tries < 40) begin
      page = RESET_LINES + 36'(8 * reset_line);
      reset_line++;
      tries++;
      void'(predictor.lookup(page));
      probe(tries % 2, page);
      wait_idle(what);
      previous = predictor.counter[distance + 7];
      if (predictor.lookup(page + 36'(distance)) == 1) begin
        hits++;
        if (predictor.counter[distance + 7] < previous)
          halvings++;
      end
      probe(tries % 2, page + 36'(distance));
    end
    wait_idle(what);
    if (halvings < 2)
      fail($sformatf("%s: the model halved the counters %0d times in %0d lines", what, halvings, tries));
    for (int d = -7; d <= 7; d++)
      if (d != 0 && d != distance && predictor.counter[d + 7] >= 4)
        fail($sformatf("%s: the model has counter %0d at %0d", what, d, predictor.counter[d + 7]));
    note($sformatf("%s: %0d prefetch hits at %0d in %0d lines", what, hits, distance, tries));
  endtask

  task automatic predictor_reset_round(string what, inout bit below [15]);
    logic [35:0] leaves [3];
    logic [31:0] counts [12];
    int predicted;

    for (int d = -7; d <= 7; d++)
      if (d != 0 && predictor.counter[d + 7] < 4)
        below[d + 7] = 1;
    write_ctrl(1, 1, 1, 0, 1);
    predictor.reset_counters();
    predictor.leaf_count = 0;
    clear_counters();

    leaves = '{RESET_LINES + 36'(8 * reset_line + 3), RESET_LINES + 36'(8 * reset_line + 8),
               RESET_LINES + 36'(8 * reset_line + 23)};
    reset_line += 3;
    predicted = 0;
    foreach (leaves[i]) begin
      predicted += predictor.lookup(leaves[i]);
      probe(i % 2, leaves[i]);
      wait_idle(what);
    end
    for (int j = 1; j < 8; j++) begin
      predicted += predictor.lookup(leaves[1] + 36'(j));
      probe(0, leaves[1] + 36'(j));
      predicted += predictor.lookup(leaves[2] - 36'(j));
      probe(1, leaves[2] - 36'(j));
    end
    wait_idle(what);
    read_counters(counts);
    if (counts[COUNT_PB_FILLS] != 21 || counts[COUNT_PB_HITS] != 14 || counts[COUNT_WALKS] != 3 ||
        predicted != 14)
      fail($sformatf("%s: %0d prefetch fills, %0d prefetch hits and %0d walks, expected 21, 14 and 3 (model %0d hits)",
                     what, counts[COUNT_PB_FILLS], counts[COUNT_PB_HITS], counts[COUNT_WALKS], predicted));
    check_counters(what);
  endtask

  task automatic predictor_reset_counters();
    bit below [15];

    map_range(root_a, RESET_LINES, 512, 1);
    foreach (below[i])
      below[i] = 0;
    write_ctrl(1, 1, 1, 0, 1);
    predictor.reset_counters();
    predictor.leaf_count = 0;
    saturate_distance(1, "saturating +1");
    predictor_reset_round("predictor reset after +1 saturated", below);
    saturate_distance(2, "saturating +2");
    predictor_reset_round("predictor reset after +2 saturated", below);

    for (int d = -7; d <= 7; d++)
      if (d != 0 && !below[d + 7])
        fail($sformatf("predictor reset: counter %0d was never below 4 at a reset, so its reset is untested", d));
  endtask

  // CORE RESET OF THE PREDICTOR COUNTERS
  // The core reset sets the 14 counters to 4 and clears the leaf count, as predictor_reset
  // does. The rounds above are repeated with a core reset in place of the predictor reset.
  // One distance saturates twice, which leaves the other counters below 4 at the reset, and
  // the three leaves after it must harvest 21 neighbours.
  task automatic core_reset_round(string what, inout bit below [15]);
    logic [35:0] leaves [3];
    logic [31:0] counts [12];
    int predicted;

    for (int d = -7; d <= 7; d++)
      if (d != 0 && predictor.counter[d + 7] < 4)
        below[d + 7] = 1;
    core_reset(MIN_RESET);
    wait_init_done();
    write_root(root_a);
    write_ctrl(1, 1, 1);
    predictor.reset_counters();
    predictor.leaf_count = 0;

    leaves = '{RESET_LINES + 36'(8 * reset_line + 3), RESET_LINES + 36'(8 * reset_line + 8),
               RESET_LINES + 36'(8 * reset_line + 23)};
    reset_line += 3;
    predicted = 0;
    foreach (leaves[i]) begin
      predicted += predictor.lookup(leaves[i]);
      probe(i % 2, leaves[i]);
      wait_idle(what);
    end
    for (int j = 1; j < 8; j++) begin
      predicted += predictor.lookup(leaves[1] + 36'(j));
      probe(0, leaves[1] + 36'(j));
      predicted += predictor.lookup(leaves[2] - 36'(j));
      probe(1, leaves[2] - 36'(j));
    end
    wait_idle(what);
    read_counters(counts);
    if (counts[COUNT_PB_FILLS] != 21 || counts[COUNT_PB_HITS] != 14 || counts[COUNT_WALKS] != 3 ||
        predicted != 14)
      fail($sformatf("%s: %0d prefetch fills, %0d prefetch hits and %0d walks, expected 21, 14 and 3 (model %0d hits)",
                     what, counts[COUNT_PB_FILLS], counts[COUNT_PB_HITS], counts[COUNT_WALKS], predicted));
    check_counters(what);
  endtask

  task automatic core_reset_counters();
    bit below [15];

    map_range(root_a, RESET_LINES + 36'd512, 512, 1);
    foreach (below[i])
      below[i] = 0;
    write_ctrl(1, 1, 1, 0, 1);
    predictor.reset_counters();
    predictor.leaf_count = 0;
    saturate_distance(1, "saturating +1 before a core reset");
    core_reset_round("core reset after +1 saturated", below);
    saturate_distance(2, "saturating +2 before a core reset");
    core_reset_round("core reset after +2 saturated", below);

    for (int d = -7; d <= 7; d++)
      if (d != 0 && !below[d + 7])
        fail($sformatf("core reset: counter %0d was never below 4 at a reset, so its reset is untested", d));
  endtask

  // HARVEST ON EACH WALKER
  // Each walker takes its own harvest decision per distance from the counters. A miss takes
  // the lowest free walker, so the walkers below the one under test hold faulting pages, which
  // neither harvest nor advance the leaf count. The walker under test then walks leaves at
  // index 0 and index 7 of new lines, which cover the fourteen distances. In the first pass
  // all counters are 4 after a predictor reset and each leaf harvests seven neighbours. In the
  // second, distance +1 has saturated twice and the other counters are below 4, so only
  // distance +1 harvests. No leaf under test is a forced one. The prefetch fills of each
  // walker must match the predictor model.
  localparam logic [35:0] HARVEST_BASE = DIRECTED_BASE + 36'hC000;
  localparam logic [35:0] HARVEST_HOLD = DIRECTED_BASE + 36'hBFE0;
  localparam int HARVEST_HELD = 100000;

  task automatic walkers_busy(int count, string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      read_status(status);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: %0d busy walkers, expected %0d", what, status[12:8], count));
        return;
      end
    end while (int'(status[12:8]) != count);
  endtask

  task automatic harvest_leaf(int walker, logic [35:0] leaf, string what);
    longint start;
    void'(predictor.lookup(leaf));
    lookup(leaf[0], leaf);
    start = cycle;
    while (!answer_cycle.exists({ASID_A, leaf}) && cycle - start < 2000)
      @(posedge clk);
    if (read_line[walker] != tables.leaf_line(root_a, leaf))
      fail($sformatf("%s: the leaf %09h did not walk on walker %0d", what, leaf, walker));
    walkers_busy(walker, $sformatf("%s, walker %0d", what, walker));
  endtask

  task automatic harvest_pass(int pass, string what);
    logic [35:0] holds [$];
    logic [31:0] data;
    int fills;

    for (int w = 0; w < NUM_WALKERS; w++) begin
      holds.delete();
      for (int k = 0; k < w; k++) begin
        holds.push_back(HARVEST_HOLD + 36'(k));
        l2.latency_for[tables.leaf_line(root_a, holds[k])] = HARVEST_HELD;
        lookup(k % 2, holds[k]);
      end
      walkers_busy(w, $sformatf("%s, walker %0d", what, w));
      axi_write(REG_COUNTER + 4 * COUNT_PB_FILLS, 32'h0);
      fills = predictor.fills;
      for (int i = 0; i < 2; i++) begin
        // A forced leaf harvests whatever the counters hold, so a spacer leaf takes that turn.
        if (predictor.leaf_count == 0)
          harvest_leaf(w, HARVEST_BASE + 36'(8 * (4 * NUM_WALKERS + 2 * (NUM_WALKERS * pass + w) + i) + 3), what);
        harvest_leaf(w, HARVEST_BASE + 36'(8 * (2 * (NUM_WALKERS * pass + w) + i) + 7 * i), what);
      end
      foreach (l2.lines[i])
        l2.lines[i].ready_cycle = cycle + 2;
      foreach (holds[k])
        l2.latency_for.delete(tables.leaf_line(root_a, holds[k]));
      wait_idle(what);
      axi_read(REG_COUNTER + 4 * COUNT_PB_FILLS, data);
      if (int'(data) != predictor.fills - fills)
        fail($sformatf("%s: walker %0d wrote %0d prefetch fills for its leaves, the predictor harvests %0d",
                       what, w, data, predictor.fills - fills));
    end
  endtask

  task automatic harvest_every_walker();
    map_range(root_a, HARVEST_BASE, 8 * 8 * NUM_WALKERS, 1);
    for (int k = 0; k < NUM_WALKERS; k++)
      tables.map_pte(root_a, HARVEST_HOLD + 36'(k), 3, 64'h0);
    wait_idle("before harvest on every walker");
    write_ctrl(1, 1, 1, 0, 1);
    predictor.reset_counters();
    predictor.leaf_count = 0;
    harvest_pass(0, "harvest on every walker with every counter at 4");
    saturate_distance(1, "saturating +1 before harvest on every walker");
    harvest_pass(1, "harvest on every walker with distance +1 alone at 4 or more");
    check_counters("harvest on every walker");
  endtask

  // FLUSH AND ENABLE IN MID-TRAFFIC, FLUSH WITH FEWER CREDITS THAN WALKERS
  task automatic test_flush();
    logic [31:0] data;
    longint accepted_before;
    logic [39:0] new_table;

    build_common();
    bring_up(root_a, 1);
    make_hot(128);
    hit_pct[0] = 60;
    hit_pct[1] = 60;
    repeat_pct = 5;
    l2.latency_min = 20;
    l2.latency_max = 120;
    run_traffic(1000, 10, 10);

    // flush in mid-traffic
    for (int i = 0; i < 3; i++) begin
      write_ctrl(1, 1, 1, 1);
      axi_expect(REG_CTRL, 32'h0000_0007, 32'hFFFF_FFFF, "CTRL during flush");
      wait_status(STATUS_FLUSH_BUSY, 0, 20000, "flush");
      wait_cycles(random_range(200, 800));
    end

    // enable cleared and set in mid-traffic
    write_ctrl(0, 1, 1);
    wait_cycles(300);
    accepted_before = accepted[0] + accepted[1];
    write_ctrl(1, 1, 1);
    wait_cycles(500);
    if (accepted[0] + accepted[1] == accepted_before)
      fail("enable: no lookup accepted after enable was set again");

    // A burst of misses right after a flush: the MMU must start from zero
    // credits, or it sends more reads than the L2 side has buffers.
    hit_pct[0] = 0;
    hit_pct[1] = 0;
    l2.latency_min = 150;
    l2.latency_max = 200;
    wait_cycles(600);
    stop_traffic();
    wait_idle("before flush with credits held");
    write_ctrl(1, 1, 1, 1);
    wait_status(STATUS_FLUSH_BUSY, 0, 20000, "flush with credits held");
    run_traffic(1500);
    stop_traffic();
    wait_idle("after flush with credits held");
    if (l2.max_in_service > l2.buffers)
      fail($sformatf("L2 held %0d lines with %0d buffers", l2.max_in_service, l2.buffers));

    // a flush removes translations, prefetched entries and table pointers
    l2.latency_min = 10;
    l2.latency_max = 30;
    for (int i = 0; i < 64; i++)
      probe(i % 2, HOT_BASE + 36'(i));
    wait_idle("before table change");
    write_ctrl(1, 1, 1, 1);
    axi_expect(REG_STATUS, 32'h0000_0002, 32'h0000_0002, "flush busy");
    tables.new_epoch();
    new_table = tables.new_table();
    for (int j = 0; j < 512; j++)
      tables.write_pte(new_table, 9'(j), pte_leaf(page_ppn(HOT_BASE + 36'(j), 5), page_perm(HOT_BASE + 36'(j))));
    tables.map_pte(root_a, HOT_BASE, 2, pte_pointer(new_table));
    wait_status(STATUS_FLUSH_BUSY, 0, 20000, "flush before table change");
    reference_flushed();
    for (int i = 0; i < 128; i++)
      lookup(i % 2, HOT_BASE + 36'(i));
    wait_idle("after table change");
    for (int i = 0; i < 128; i++)
      lookup(i % 2, HOT_BASE + 36'(127 - i));
    wait_idle("flush");
    check_counters("flush");

    credit_saturation();
    flush_during_sweeps();
  endtask

  // NO PAGE TWICE IN ONE SET
  task automatic test_duplicate();
    logic [35:0] page;
    logic [35:0] others [3];
    logic [35:0] fillers [$];
    int walks_before;
    logic [31:0] counts [12];
    xlate_t answer;

    root_a = 40'h12_0000_0100;
    map_range(root_a, COLD_BASE, COLD_PAGES, 1);
    for (int k = 0; k < 6; k++)
      map_range(root_a, VICTIM_BASE + 36'(512 * k + 496), 4, 1);
    page = COLD_BASE + 36'h0_0000_0085;
    for (int k = 0; k < 3; k++)
      others[k] = page + 36'(512 * (k + 1));
    l2.latency_min = 300;
    l2.latency_max = 320;
    bring_up(root_a, 0);
    clear_counters();

    // warm the table pointers of every page involved
    probe(0, page + 36'd8);
    for (int k = 0; k < 3; k++)
      probe(1, others[k] + 36'd8);
    wait_idle("pointers");
    clear_counters();

    // P is served fast; slow fillers hold every other walker, and X
    // blocks the queue head, so the second miss to P walks again later.
    l2.latency_for[tables.leaf_line(root_a, page)] = 60;
    for (int i = 0; i < NUM_WALKERS; i++)
      fillers.push_back(COLD_BASE + 36'h0_0000_1000 + 36'(64 * i + 1));
    expect_exact(page);
    lookup(0, page);
    for (int i = 0; i < NUM_WALKERS - 1; i++)
      lookup(1, fillers[i]);
    wait_cycles(30);
    lookup(1, fillers[NUM_WALKERS - 1]);
    wait_cycles(4);
    lookup(0, page);
    // the PTE changes once the first walk has read it
    while (pending_count[0] > 1)
      @(posedge clk);
    tables.new_epoch();
    answer.ppn = 40'h00_0D0D_0085;
    answer.perm = 7'b1100011;
    answer.fault = FAULT_NONE;
    tables.map_page(root_a, page, answer.ppn, answer.perm);
    // The second miss reads the leaf line after the change, so it must answer
    // with the new PTE once the first has been answered with the old one.
    while (!answer_cycle.exists({ASID_A, page}))
      @(posedge clk);
    strict_answer[{ASID_A, page}] = answer;
    wait_idle("second walk");

    read_counters(counts);
    walks_before = int'(counts[COUNT_WALKS]);
    if (walks_before != NUM_WALKERS + 2 || counts[COUNT_MERGES] != 0 ||
        counts[COUNT_TLB_FILLS] != NUM_WALKERS + 2)
      fail($sformatf("second walk: %0d walks, %0d merges, %0d TLB fills, expected %0d, 0 and %0d",
                     walks_before, counts[COUNT_MERGES], counts[COUNT_TLB_FILLS], NUM_WALKERS + 2,
                     NUM_WALKERS + 2));

    // three more pages into the same set of the same bank
    for (int k = 0; k < 3; k++)
      probe(k % 2, others[k]);
    wait_idle("set filled");

    // every page of the set must hit, with the newest answer for P
    clear_counters();
    l2.latency_min = 10;
    l2.latency_max = 20;
    for (int round = 0; round < 3; round++) begin
      probe(round % 2, page);
      for (int k = 0; k < 3; k++)
        probe((round + k) % 2, others[k]);
    end
    wait_idle("duplicate");
    read_counters(counts);
    if (counts[COUNT_TLB_HITS] != 12 || counts[COUNT_MISSES] != 0)
      fail($sformatf("duplicate: %0d TLB hits and %0d misses for four pages of one set, expected 12 and 0",
                     counts[COUNT_TLB_HITS], counts[COUNT_MISSES]));
    check_counters("duplicate");

    // Six pages into one set of every bank, one fill at a time. The fifth and
    // sixth take the round-robin way, which advances between them, so both stay.
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 6; k++) begin
        probe(k % 2, VICTIM_BASE + 36'(512 * k + 496 + b));
        wait_idle("victim fill");
      end
    clear_counters();
    for (int b = 0; b < 4; b++)
      for (int k = 4; k < 6; k++)
        probe(k % 2, VICTIM_BASE + 36'(512 * k + 496 + b));
    wait_idle("victim");
    read_counters(counts);
    if (counts[COUNT_TLB_HITS] != 8 || counts[COUNT_MISSES] != 0)
      fail($sformatf("victim: %0d TLB hits and %0d misses for the last two fills of a full set in four banks, expected 8 and 0",
                     counts[COUNT_TLB_HITS], counts[COUNT_MISSES]));
    check_counters("victim");

    merge_slots();
    merge_pair_slots();
    merge_pair_slot_five();
  endtask

  // A same-page pair that merges into a busy list takes its next two free
  // slots. Walker 7 holds P with two entries on its list, X waits for a free
  // walker, and three more misses to P queue behind it. When a filler ends,
  // X and the first of them leave together, then the other two as a pair.
  task automatic merge_slots();
    logic [35:0] base;
    logic [35:0] page;
    logic [35:0] blocker;
    logic [35:0] fillers [$];
    logic [31:0] counts [12];

    base = COLD_BASE + 36'h0_0000_1800;
    page = base + 36'(8 * 20 + 1);
    blocker = base + 36'(8 * 24 + 2);
    probe(0, base + 36'(8 * 30));
    wait_idle("merge slots warm-up");
    for (int i = 0; i < NUM_WALKERS - 1; i++) begin
      fillers.push_back(base + 36'(8 * i + i % 4));
      l2.latency_for[tables.leaf_line(root_a, fillers[i])] = (i == 3) ? 150 : 400;
    end
    l2.latency_for[tables.leaf_line(root_a, page)] = 600;
    l2.latency_for[tables.leaf_line(root_a, blocker)] = 20;
    clear_counters();

    for (int i = 0; i < 7; i++)
      lookup(i % 2, fillers[i]);
    wait_cycles(30);
    lookup(0, page);
    wait_cycles(15);
    for (int i = 7; i < NUM_WALKERS - 1; i++)
      lookup(i % 2, fillers[i]);
    wait_cycles(30);
    lookup(1, page);
    wait_cycles(15);
    lookup(0, blocker);
    wait_cycles(15);
    for (int i = 0; i < 3; i++) begin
      lookup(i % 2, page);
      wait_cycles(6);
    end
    wait_idle("merge slots");
    read_counters(counts);
    if (counts[COUNT_WALKS] != NUM_WALKERS + 1 || counts[COUNT_MERGES] != 4)
      fail($sformatf("merge slots: %0d walks and %0d merges, expected %0d and 4",
                     counts[COUNT_WALKS], counts[COUNT_MERGES], NUM_WALKERS + 1));
    check_counters("merge slots");
  endtask

  // WALKS ON A CHOSEN WALKER
  // A miss that matches no busy walker takes the lowest free walker (specification,
  // Allocation loop), so misses whose leaf lines are held back for `latency` cycles keep
  // walkers 0 to count-1 busy and the next new miss walks on walker `count`. The pages
  // are 8 apart, one leaf line each, and must be mapped, fresh and idle walkers assumed.
  task automatic hold_walkers(int count, logic [35:0] base, int latency);
    logic [35:0] page;
    for (int i = 0; i < count; i++) begin
      page = base + 36'(8 * i + i % 4);
      l2.latency_for[tables.leaf_line(root_a, page)] = latency;
      lookup(i % 2, page);
    end
    while (port_queue[0].size() + port_queue[1].size() > 0 || head_valid[0] || head_valid[1])
      @(posedge clk);
    wait_cycles(20);
  endtask

  // l2_req_id names the walker of each read (interface, L2 walk reads), so the last line
  // that walker read shows that the walk ran there.
  function automatic void expect_walker(int walker, logic [45:0] line, string what);
    if (read_line[walker] != line)
      fail($sformatf("%s: walker %0d last read line %012h, expected %012h, so the walk ran elsewhere",
                     what, walker, read_line[walker], line));
  endfunction

  // A leaf above level 3 is a superpage translation when its PPN bits below 9(3-k) are
  // 0, and a page fault (misaligned superpage) when they are not (interface, Page tables).
  // Each walker decodes its own leaf, so an aligned and a misaligned level-1 leaf are each
  // walked on walker 3, with walkers 0 to 2 held by slow walks.
  task automatic superpage_on_walker();
    localparam int WALKER = 3;
    logic [35:0] aligned;
    logic [35:0] misaligned;
    logic [35:0] targets [2];

    write_ctrl(1, 0, 1);
    // level-1 entries 0x150 and 0x151 of the table for vpn[35:27] = 0
    aligned = 36'h0_0540_0000;
    misaligned = 36'h0_0544_0000;
    tables.map_pte(root_a, aligned, 1, pte_leaf(40'h00_0B40_0000, 7'b1100011));
    tables.map_pte(root_a, misaligned, 1, pte_leaf(40'h00_0B48_0100, 7'b1100011));
    targets[0] = aligned + 36'h0_0001_2345;
    targets[1] = misaligned + 36'h0_0002_0AB6;
    for (int k = 0; k < 2; k++) begin
      expect_exact(targets[k]);
      wait_idle("superpage on walker");
      hold_walkers(WALKER, COLD_BASE + 36'h300 + 36'(32 * k), 250);
      lookup(1, targets[k]);
      wait_idle("superpage on walker");
      expect_walker(WALKER, tables.line_at(root_a, targets[k], 1),
                    k == 0 ? "aligned level-1 superpage" : "misaligned level-1 superpage");
    end
    if (strict_answer[{ASID_A, targets[0]}].fault != FAULT_NONE ||
        strict_answer[{ASID_A, targets[1]}].fault != FAULT_PAGE)
      fail("superpage on walker: the reference does not give a translation and a page fault");
    check_counters("superpage on walker");
  endtask

  // ONE LINE ON EVERY WALKER
  // Sixteen misses issued together with every walker idle take all sixteen walkers
  // (specification, Allocation loop). The line they share is held long enough for the
  // last miss to start before the first walk ends, so each walker must have read it.
  localparam int SHARED_LINE_LATENCY = 200;

  task automatic walk_on_every_walker(logic [35:0] pages [NUM_WALKERS], logic [45:0] line, string what);
    wait_idle(what);
    l2.latency_for[line] = SHARED_LINE_LATENCY;
    foreach (pages[i]) begin
      expect_exact(pages[i]);
      lookup(i % 2, pages[i]);
    end
    wait_idle(what);
    l2.latency_for.delete(line);
    for (int w = 0; w < NUM_WALKERS; w++)
      expect_walker(w, line, what);
  endtask

  // pages below one PTE of level k, one per walker, in all four banks
  function automatic void pages_below(logic [35:0] base, int level, output logic [35:0] pages [NUM_WALKERS]);
    for (int i = 0; i < NUM_WALKERS; i++)
      pages[i] = base + (36'(i) << (9 * (3 - level) - 4)) + 36'(i % 4);
  endfunction

  // Misses issued together with every walker idle take walkers 0, 1, 2 and so on, each
  // page's level-k line held until the last of them has started. Walker i must then have
  // read the line of page i last.
  task automatic walk_in_order(logic [35:0] pages [$], int level, string what);
    logic [45:0] lines [$];
    wait_idle(what);
    foreach (pages[i]) begin
      lines.push_back(tables.line_at(root_a, pages[i], level));
      l2.latency_for[lines[i]] = SHARED_LINE_LATENCY;
      expect_exact(pages[i]);
      lookup(i % 2, pages[i]);
    end
    wait_idle(what);
    foreach (lines[i]) begin
      l2.latency_for.delete(lines[i]);
      expect_walker(i, lines[i], what);
    end
  endtask

  // SUPERPAGES ON EVERY WALKER
  // Each walker decodes its own leaf, so an aligned superpage leaf at levels 0, 1 and 2 is
  // walked on all sixteen walkers and must translate. A leaf at level k whose PPN has any
  // bit below 9(3-k) set must give a page fault (interface, Page tables), so each of those
  // 27, 18 and 9 bits is set alone in a leaf of its own. Walk j of level k takes bit
  // j mod 9(3-k) on walker j mod 16, with at least sixteen walks per level, so every walker
  // sees a misaligned leaf at each level.
  localparam logic [8:0] MISALIGNED_ROOT_INDEX = 9'h180;
  localparam logic [8:0] MISALIGNED_INDEX = 9'h0C0;
  localparam logic [39:0] MISALIGNED_PPN [3] = '{40'h0C_0000_0000, 40'h00_0E00_0000, 40'h00_0F00_0000};

  task automatic superpage_every_walker();
    logic [35:0] bases [3];
    logic [39:0] leaves [3];
    logic [35:0] pages [NUM_WALKERS];
    logic [35:0] leaf;
    logic [35:0] batch [$];
    int bits;
    int walks;
    string what;

    bases = '{{9'h1C0, 27'h0}, {9'h1D0, 9'h040, 18'h0}, {9'h1D0, 9'h100, 9'h040, 9'h0}};
    leaves = '{40'h0B_1000_0000, 40'h00_0C04_0000, 40'h00_0D00_0200};
    write_ctrl(1, 0, 1);
    for (int level = 0; level < 3; level++) begin
      what = $sformatf("aligned level-%0d superpage on every walker", level);
      tables.map_pte(root_a, bases[level], level, pte_leaf(leaves[level], 7'b1100011));
      pages_below(bases[level], level, pages);
      if (tables.translate(root_a, pages[0], tables.epoch).fault != FAULT_NONE)
        fail($sformatf("%s: the reference gives the wrong outcome", what));
      walk_on_every_walker(pages, tables.line_at(root_a, bases[level], level), what);
    end

    for (int level = 0; level < 3; level++) begin
      bits = 9 * (3 - level);
      walks = bits > NUM_WALKERS ? bits : NUM_WALKERS;
      what = $sformatf("misaligned level-%0d superpages, one PPN bit each", level);
      for (int j = 0; j < walks; j++) begin
        case (level)
          0: leaf = {MISALIGNED_ROOT_INDEX + 9'(j), 27'h0};
          1: leaf = {9'h1D0, MISALIGNED_INDEX + 9'(j), 18'h0};
          default: leaf = {9'h1D0, 9'h100, MISALIGNED_INDEX + 9'(j), 9'h0};
        endcase
        tables.map_pte(root_a, leaf, level, pte_leaf(MISALIGNED_PPN[level] | (40'h1 << (j % bits)), 7'b1100011));
        batch.push_back(leaf + (36'(j % 16) << (bits - 4)) + 36'(j % 4));
        if (tables.translate(root_a, batch[$], tables.epoch).fault != FAULT_PAGE)
          fail($sformatf("%s: the reference gives no page fault for bit %0d", what, j % bits));
        if (batch.size() == NUM_WALKERS || j == walks - 1) begin
          walk_in_order(batch, level, what);
          batch.delete();
        end
      end
    end
    check_counters("superpages on every walker");
  endtask

  // RESERVED PTES ON EVERY WALKER
  // A PTE with V and W set and R clear is reserved and gives a page fault at any level
  // (interface, Page tables). The pages below each level-k PTE are mapped first, and then
  // W is set in the pointer, so a walker that takes the PTE for a pointer reaches a
  // translation. Every walker must fault at levels 0, 1 and 2, with no read below.
  task automatic reserved_every_walker();
    logic [35:0] bases [3];
    logic [35:0] pages [NUM_WALKERS];
    logic [39:0] parent;
    logic [63:0] pointer;
    logic [31:0] counts [12];
    string what;

    bases = '{{9'h1D8, 27'h0}, {9'h1D0, 9'h080, 18'h0}, {9'h1D0, 9'h100, 9'h080, 9'h0}};
    write_ctrl(1, 0, 1);
    for (int level = 0; level < 3; level++) begin
      what = $sformatf("reserved level-%0d PTE on every walker", level);
      pages_below(bases[level], level, pages);
      foreach (pages[i])
        tables.map_page(root_a, pages[i], page_ppn(pages[i], 1), page_perm(pages[i]));
      parent = tables.table_for(root_a, bases[level], level);
      pointer = tables.read_pte({parent, bases[level][35 - 9 * level -: 9]}, tables.epoch);
      tables.map_pte(root_a, bases[level], level, pointer | 64'h4);
      if (tables.translate(root_a, pages[0], tables.epoch).fault != FAULT_PAGE)
        fail($sformatf("%s: the reference gives no page fault", what));
      wait_idle(what);
      clear_counters();
      walk_on_every_walker(pages, tables.line_at(root_a, bases[level], level), what);
      read_counters(counts);
      if (counts[COUNT_WALKS] != NUM_WALKERS || counts[COUNT_L2_READS] > (level + 1) * NUM_WALKERS)
        fail($sformatf("%s: %0d walks and %0d L2 reads, expected %0d walks and at most %0d reads",
                       what, counts[COUNT_WALKS], counts[COUNT_L2_READS], NUM_WALKERS,
                       (level + 1) * NUM_WALKERS));
      check_counters(what);
    end
  endtask

  // A prefetch-buffer entry hits when its VPN and ASID match (specification, Prefetch
  // buffer), so every bit of the tag word must come back as written. After a predictor
  // reset every counter is 4 and every neighbour that translates is harvested
  // (specification, Harvest and predictor). The line has every VPN tag bit set and the
  // lookups every ASID bit, so the seven neighbours, in all four banks, must answer from
  // the prefetch buffer with no parity error.
  task automatic prefetch_tag_bits();
    logic [35:0] base;
    logic [31:0] counts [12];

    base = {27'h7FF_FFFF, 9'h028};
    map_range(root_a, base, 8, 1);
    for (int j = 0; j < 8; j++)
      expect_exact(base + 36'(j), ASID_ALL);
    write_ctrl(1, 1, 1, 0, 1);
    wait_idle("prefetch tag bits");
    clear_counters();
    probe(0, base + 36'd1, ASID_ALL);
    wait_idle("prefetch tag harvest");
    for (int j = 0; j < 8; j++)
      if (j != 1)
        probe(j % 2, base + 36'(j), ASID_ALL);
    wait_idle("prefetch tag bits");
    read_counters(counts);
    if (counts[COUNT_PB_FILLS] != 7 || counts[COUNT_PB_HITS] != 7 || counts[COUNT_MISSES] != 1 ||
        counts[COUNT_PARITY] != 0)
      fail($sformatf("prefetch tag bits: %0d prefetch fills, %0d prefetch hits, %0d misses, %0d parity errors, expected 7, 7, 1 and 0",
                     counts[COUNT_PB_FILLS], counts[COUNT_PB_HITS], counts[COUNT_MISSES], counts[COUNT_PARITY]));
    check_counters("prefetch tag bits");
    write_ctrl(1, 0, 1);
  endtask

  // PREFETCH DATA WORD
  // A prefetch-buffer hit returns the PPN and permissions of its data word, and a word
  // whose parity fails does not hit (specification, Prefetch buffer). Two lines are
  // harvested after a predictor reset, with the neighbours' PPN and permissions in a
  // pattern and its complement, so that every bank's data macro is written with each
  // bit at 0 and at 1. All fourteen neighbours must answer from the prefetch buffer with
  // the walked translation and no parity error.
  localparam logic [39:0] DATA_PATTERN = 40'h96_5A3C_C3A5;
  localparam logic [6:0] PERM_PATTERN = 7'b1101010;      // R W U A, complement X G D

  task automatic prefetch_data_bits();
    logic [35:0] lines [2];
    int demand [2];
    logic [35:0] page;
    logic [31:0] counts [12];
    bit complement;

    lines[0] = DIRECTED_BASE + 36'h0_0000_A040;
    lines[1] = DIRECTED_BASE + 36'h0_0000_A048;
    demand[0] = 0;
    demand[1] = 5;
    for (int k = 0; k < 2; k++)
      for (int j = 0; j < 8; j++) begin
        page = lines[k] + 36'(j);
        complement = k == 0 ? j >= 5 : j % 2 == 0;
        tables.map_page(root_a, page, complement ? ~DATA_PATTERN : DATA_PATTERN,
                        complement ? ~PERM_PATTERN : PERM_PATTERN);
        expect_exact(page);
      end

    wait_idle("prefetch data bits");
    clear_counters();
    for (int k = 0; k < 2; k++) begin
      write_ctrl(1, 1, 1, 0, 1);
      wait_idle("prefetch data bits");
      probe(k, lines[k] + 36'(demand[k]));
      wait_idle("prefetch data harvest");
      for (int j = 0; j < 8; j++)
        if (j != demand[k])
          lookup(j % 2, lines[k] + 36'(j));
      wait_idle("prefetch data bits");
    end
    read_counters(counts);
    if (counts[COUNT_PB_FILLS] != 14 || counts[COUNT_PB_HITS] != 14 || counts[COUNT_MISSES] != 2 ||
        counts[COUNT_PARITY] != 0)
      fail($sformatf("prefetch data bits: %0d prefetch fills, %0d prefetch hits, %0d misses, %0d parity errors, expected 14, 14, 2 and 0",
                     counts[COUNT_PB_FILLS], counts[COUNT_PB_HITS], counts[COUNT_MISSES], counts[COUNT_PARITY]));
    check_counters("prefetch data bits");
    write_ctrl(1, 0, 1);
  endtask

  // TLB ENTRY FIELDS IN EVERY WAY
  // A TLB hit returns the PPN and permissions of its entry, and the entry hits only on its
  // own tag and ASID or with G set (specification, TLB entry). After a flush, four pages
  // of one set are walked one after another, so they take ways 0 to 3 in turn (lowest
  // invalid way). This is done in three sets of each half of every bank. The n-th page of
  // the second set holds the complement of the tag, ASID, PPN and permissions of the n-th
  // page of the first, so every macro is written with each of these bits at 0 and at 1
  // in every way, for any fixed order in which an empty set gives out its ways. The third
  // set holds global pages. Every page must then hit in the TLB with the walked
  // translation, which shows that all four pages of each set are held, and each global
  // page must also hit under another ASID.
  localparam logic [26:0] ENTRY_TAGS [4] = '{27'h000_0000, 27'h7FF_FFFF, 27'h555_5555, 27'h2AA_AAAA};
  localparam logic [15:0] ENTRY_ASIDS [4] = '{16'h0000, 16'hFFFF, 16'h00FF, 16'hFF00};
  localparam int ENTRY_ROW = 48;
  localparam int ENTRY_ROUNDS = 3;                      // pattern, complement, global

  function automatic logic [35:0] entry_page(int bank, int half, int round, int way);
    logic [26:0] tag;
    tag = round == 1 ? ~ENTRY_TAGS[way] : ENTRY_TAGS[way];
    return {tag, 1'(half), 6'(ENTRY_ROW + round), 2'(bank)};
  endfunction

  function automatic logic [15:0] entry_asid(int round, int way);
    return round == 1 ? ~ENTRY_ASIDS[way] : ENTRY_ASIDS[way];
  endfunction

  task automatic fill_entry_sets();
    logic [35:0] page;
    bit complement;

    for (int bank = 0; bank < 4; bank++)
      for (int half = 0; half < 2; half++)
        for (int round = 0; round < ENTRY_ROUNDS; round++)
          for (int way = 0; way < 4; way++) begin
            page = entry_page(bank, half, round, way);
            complement = (round + way) % 2 == 1;
            if (round == 2)
              tables.map_page(root_a, page, page_ppn(page, 6), 7'b1100110);
            else
              tables.map_page(root_a, page, complement ? ~DATA_PATTERN : DATA_PATTERN,
                              complement ? 7'b0010001 : PERM_PATTERN);
            expect_exact(page, entry_asid(round, way));
          end

    write_ctrl(1, 0, 1, 1);
    wait_status(STATUS_FLUSH_BUSY, 0, 20000, "flush before TLB entry bits");
    reference_flushed();
    for (int way = 0; way < 4; way++) begin
      for (int bank = 0; bank < 4; bank++)
        for (int half = 0; half < 2; half++)
          for (int round = 0; round < ENTRY_ROUNDS; round++)
            lookup((bank + half) % 2, entry_page(bank, half, round, way), entry_asid(round, way));
      wait_idle("TLB entry fill");
    end
  endtask

  task automatic tlb_entry_bits();
    logic [31:0] counts [12];

    fill_entry_sets();
    clear_counters();
    for (int bank = 0; bank < 4; bank++)
      for (int half = 0; half < 2; half++)
        for (int round = 0; round < ENTRY_ROUNDS; round++)
          for (int way = 0; way < 4; way++)
            lookup(way % 2, entry_page(bank, half, round, way), entry_asid(round, way));
    for (int bank = 0; bank < 4; bank++)
      for (int half = 0; half < 2; half++)
        for (int way = 0; way < 4; way++) begin
          expect_exact(entry_page(bank, half, 2, way), ASID_C);
          lookup(half, entry_page(bank, half, 2, way), ASID_C);
        end
    wait_idle("TLB entry bits");
    read_counters(counts);
    if (counts[COUNT_TLB_HITS] != 32 * ENTRY_ROUNDS + 32 || counts[COUNT_MISSES] != 0 || counts[COUNT_PARITY] != 0)
      fail($sformatf("TLB entry bits: %0d TLB hits, %0d misses, %0d parity errors, expected %0d, 0 and 0",
                     counts[COUNT_TLB_HITS], counts[COUNT_MISSES], counts[COUNT_PARITY], 32 * ENTRY_ROUNDS + 32));
    check_counters("TLB entry bits");
  endtask

  // ASID COMPARE IN EVERY WAY
  // An entry that is not global hits only a lookup of its own ASID (specification, TLB
  // entry). The sets that tlb_entry_bits left hold, in each way, an ASID and its
  // complement, so a lookup of each page with one ASID bit inverted tests every bit of
  // every way's compare at 0 and at 1. ROOT then points to an empty table with the walk
  // cache off, so each of these lookups must miss and take a page fault, and nothing is
  // filled that could move the sets. The global pages must still hit.
  task automatic tlb_asid_bits();
    logic [39:0] empty_root;
    logic [35:0] page;
    logic [15:0] asid;
    xlate_t answer;
    logic [31:0] counts [12];

    empty_root = tables.new_table();
    write_ctrl(0, 0, 0);
    wait_idle("ASID bits");
    write_root(empty_root);
    write_ctrl(1, 0, 0);
    clear_counters();
    for (int bank = 0; bank < 4; bank++)
      for (int half = 0; half < 2; half++)
        for (int round = 0; round < 2; round++)
          for (int way = 0; way < 4; way++)
            for (int bit_index = 0; bit_index < 16; bit_index++) begin
              page = entry_page(bank, half, round, way);
              asid = entry_asid(round, way) ^ (16'd1 << bit_index);
              answer = tables.translate(empty_root, page, tables.epoch);
              if (answer.fault != FAULT_PAGE)
                fail($sformatf("ASID bits: the reference gives no page fault for %09h", page));
              strict_answer[{asid, page}] = answer;
              lookup(bit_index % 2, page, asid);
            end
    for (int bank = 0; bank < 4; bank++)
      for (int half = 0; half < 2; half++)
        for (int way = 0; way < 4; way++) begin
          page = entry_page(bank, half, 2, way);
          strict_answer[{ASID_B, page}] = tables.translate(root_a, page, tables.epoch);
          lookup(way % 2, page, ASID_B);
        end
    wait_idle("ASID bits");
    read_counters(counts);
    if (counts[COUNT_TLB_HITS] != 32 || counts[COUNT_MISSES] != 1024 || counts[COUNT_PB_HITS] != 0 ||
        counts[COUNT_PARITY] != 0)
      fail($sformatf("ASID bits: %0d TLB hits, %0d misses, %0d prefetch hits, %0d parity errors, expected 32, 1024, 0 and 0",
                     counts[COUNT_TLB_HITS], counts[COUNT_MISSES], counts[COUNT_PB_HITS], counts[COUNT_PARITY]));
    check_counters("ASID bits");

    write_ctrl(0, 0, 1);
    wait_idle("ASID bits");
    write_root(root_a);
    write_ctrl(1, 0, 1);
  endtask

  // Each bank's fill arbiter carries the PPN the walker read into the TLB (specification,
  // Fill network), whichever walker wins. Pages of bank 2 whose PPN has bit 1 clear,
  // unlike page_ppn of a bank-2 page, are walked on walker 0 (all walkers idle) and on
  // walker 15 (the others held), and must then hit in the TLB with the walked answer.
  task automatic fill_bus_walkers();
    logic [35:0] base;
    logic [35:0] targets [2];
    int walkers [2];
    logic [31:0] counts [12];

    write_ctrl(1, 0, 1);
    base = DIRECTED_BASE + 36'h4000;
    map_range(root_a, base, 512, 1);
    targets[0] = base + 36'h0_0000_0012;
    targets[1] = base + 36'h0_0000_0036;
    walkers[0] = 0;
    walkers[1] = NUM_WALKERS - 1;
    for (int k = 0; k < 2; k++) begin
      tables.map_page(root_a, targets[k], page_ppn(targets[k], 1) ^ 40'h2, page_perm(targets[k]));
      expect_exact(targets[k]);
    end
    for (int k = 0; k < 2; k++) begin
      wait_idle("fill bus walkers");
      hold_walkers(walkers[k], base + 36'h100, 300);
      lookup(1, targets[k]);
      wait_idle("fill bus walkers");
      expect_walker(walkers[k], tables.leaf_line(root_a, targets[k]), "fill bus walkers");
    end
    clear_counters();
    for (int k = 0; k < 2; k++)
      probe(k, targets[k]);
    wait_idle("fill bus hits");
    read_counters(counts);
    if (counts[COUNT_TLB_HITS] != 2 || counts[COUNT_MISSES] != 0)
      fail($sformatf("fill bus hits: %0d TLB hits and %0d misses for two walked pages of bank 2, expected 2 and 0",
                     counts[COUNT_TLB_HITS], counts[COUNT_MISSES]));
    check_counters("fill bus hits");
    write_ctrl(1, 1, 1);
  endtask

  // RELEASE AFTER THE OWN DEMAND FILL
  // A walker is freed about 9 cycles after its own demand fill is written, and a new
  // miss takes the lowest free walker (specification, Walkers and Allocation loop). The
  // walkers are taken in turn, with walkers 0 to w-1 waiting for held leaf lines, so the
  // TLB fill of each walk on walker w is the only one written. Walker w walks one page of
  // each bank, and once each is answered and its fill has had time to land,
  // STATUS.busy_walkers must read w and the next miss must read its line on walker w.
  // The last miss of each turn has its line held, so walker w stays busy for the next.
  localparam int RELEASE_MARGIN = 48;
  localparam int RELEASE_WAIT = 1000;
  localparam int RELEASE_HOLD = 30000;

  task automatic release_after_fill();
    logic [35:0] base;
    logic [35:0] page;
    logic [45:0] line;
    logic [45:0] held [$];
    logic [31:0] status;
    longint start;
    bit lost;
    string what;

    base = DIRECTED_BASE + 36'h8000;
    map_range(root_a, base, 1024, 1);
    write_ctrl(1, 0, 1);
    l2.latency_min = 10;
    l2.latency_max = 30;
    probe(1, base + 36'h1FF);
    probe(0, base + 36'h3FF);
    wait_idle("before release after fill");

    lost = 0;
    for (int w = 0; w < NUM_WALKERS && !lost; w++) begin
      what = $sformatf("release after fill on walker %0d", w);

      // one page of each bank
      for (int bank = 0; bank < 4 && !lost; bank++) begin
        page = base + 36'(40 * w + 9 * bank);
        line = tables.leaf_line(root_a, page);
        expect_exact(page);
        lookup(w % 2, page);
        start = cycle;
        while (!answer_cycle.exists({ASID_A, page}) && cycle - start < RELEASE_WAIT)
          @(posedge clk);
        if (!answer_cycle.exists({ASID_A, page})) begin
          fail($sformatf("%s: no answer for %09h within %0d cycles", what, page, RELEASE_WAIT));
          lost = 1;
          break;
        end
        expect_walker(w, line, $sformatf("%s, bank %0d", what, bank));
        wait_cycles(RELEASE_MARGIN);
        read_status(status);
        if (int'(status[12:8]) != w) begin
          fail($sformatf("%s: STATUS shows %0d busy walkers after the fill in bank %0d, expected %0d",
                         what, status[12:8], bank, w));
          lost = 1;
        end
      end
      if (lost)
        break;

      // the miss that keeps walker w busy
      page = base + 36'(40 * w + 32);
      line = tables.leaf_line(root_a, page);
      l2.latency_for[line] = RELEASE_HOLD;
      held.push_back(line);
      lookup(w % 2, page);
      start = cycle;
      while (!line_waiting(w, line) && cycle - start < RELEASE_WAIT)
        @(posedge clk);
      if (!line_waiting(w, line)) begin
        fail($sformatf("%s: the miss after the fills did not read its line on walker %0d", what, w));
        lost = 1;
      end
    end

    // every held line returns at once
    foreach (l2.lines[i])
      l2.lines[i].ready_cycle = cycle + 2;
    foreach (held[i])
      l2.latency_for.delete(held[i]);
    wait_idle("release after fill");
    check_counters("release after fill");
    write_ctrl(1, 1, 1);
  endtask

  // HOLD BEFORE THE RELEASE ON EVERY WALKER
  // A walker that faulted reports quiet once its walk is done, and one that translated
  // only when its fills have been granted and 8 cycles have passed since its demand fill
  // was written (specification, Walkers). A TLB fill is written no sooner than 3 cycles
  // after it enters the bank's fill buffer (specification, TLB fills), so from the last
  // beat of its leaf line a translating walk must hold its walker at least 11 cycles
  // longer than a faulting one.
  // Every other walker waits for a held line, so a miss that waits at the queue head
  // takes walker w in the cycle it is released, and the first read of that miss marks
  // the release. Walker w walks F, whose leaf is invalid, then T, then M, whose line is
  // held for the next turn, each miss waiting behind the one before. The timing comes
  // from the L2 pins alone, and a turn whose reads are not all on walker w fails. With
  // prefetch on, every neighbour of each T must later answer from the prefetch buffer.
  localparam int HOLD_AFTER_WRITE = 8;
  localparam int FILL_WRITE_MIN = 3;
  localparam int CHAIN_LATENCY = 20;

  task automatic release_hold_every_walker(bit prefetch);
    logic [35:0] base;
    logic [35:0] chain [NUM_WALKERS][3];
    logic [45:0] lines [3];
    logic [45:0] held [$];
    logic [35:0] page;
    logic [31:0] counts [12];
    int reads [3];
    int after_fault;
    int after_fill;
    int holders;
    longint start;
    bit lost;
    string what;

    if (prefetch)
      what = "hold before release with prefetch on";
    else
      what = "hold before release with prefetch off";
    base = DIRECTED_BASE + (prefetch ? 36'hA400 : 36'hA000);
    map_range(root_a, base, 512, 1);
    for (int w = 0; w < NUM_WALKERS; w++)
      for (int k = 0; k < 3; k++) begin
        chain[w][k] = base + 36'(8 * (3 * w + k) + (w + 3 * k) % 8);
        if (k == 0)
          tables.map_pte(root_a, chain[w][k], 3, 64'h0);
        expect_exact(chain[w][k]);
        l2.latency_for[tables.leaf_line(root_a, chain[w][k])] = k == 2 ? RELEASE_HOLD : CHAIN_LATENCY;
      end

    // the level-3 pointer is cached, so each walk reads its leaf line alone
    write_ctrl(1, 0, 1);
    probe(1, base + 36'h1FF);
    wait_idle(what);
    write_ctrl(1, prefetch, 1, 0, prefetch);
    journal_start();

    // sixteen held walks on the last sixteen lines of the table
    for (int i = 0; i < NUM_WALKERS; i++) begin
      page = base + 36'(8 * (48 + i) + i % 4);
      held.push_back(tables.leaf_line(root_a, page));
      l2.latency_for[held[i]] = RELEASE_HOLD;
      lookup(i % 2, page);
    end
    start = cycle;
    do begin
      @(posedge clk);
      holders = 0;
      for (int w = 0; w < NUM_WALKERS; w++)
        foreach (held[i])
          if (line_waiting(w, held[i])) begin
            holders++;
            break;
          end
    end while (holders < NUM_WALKERS && cycle - start < RELEASE_WAIT);
    if (holders < NUM_WALKERS) begin
      fail($sformatf("%s: only %0d walkers hold a line", what, holders));
      lost = 1;
    end else
      lost = 0;

    for (int w = 0; w < NUM_WALKERS && !lost; w++) begin
      for (int k = 0; k < 3; k++) begin
        lines[k] = tables.leaf_line(root_a, chain[w][k]);
        lookup(0, chain[w][k]);
      end
      while (port_queue[0].size() > 0 || head_valid[0])
        @(posedge clk);
      wait_cycles(8);
      void'(release_line(w, cycle + 2));
      start = cycle;
      while (!line_waiting(w, lines[2]) && cycle - start < RELEASE_WAIT)
        @(posedge clk);

      foreach (lines[k]) begin
        reads[k] = first_read(lines[k]);
        if (reads[k] < 0 || journal_reads[reads[k]].walker != w) begin
          fail($sformatf("%s: walk %0d of turn %0d did not read its line on walker %0d, so the release cannot be timed",
                         what, k, w, w));
          lost = 1;
        end
      end
      if (lost)
        break;
      after_fault = int'(journal_reads[reads[1]].sent - journal_reads[reads[0]].done);
      after_fill = int'(journal_reads[reads[2]].sent - journal_reads[reads[1]].done);
      if (w == 0 || trace_release)
        note($sformatf("%s: walker %0d is taken %0d cycles after a faulting leaf line, %0d after a translating one",
                       what, w, after_fault, after_fill));
      if (after_fill < after_fault + HOLD_AFTER_WRITE + FILL_WRITE_MIN)
        fail($sformatf("%s: walker %0d was taken %0d cycles after a translating leaf line and %0d after a faulting one, fewer than %0d cycles apart",
                       what, w, after_fill, after_fault, HOLD_AFTER_WRITE + FILL_WRITE_MIN));
    end

    // every held line returns at once
    foreach (l2.lines[i])
      l2.lines[i].ready_cycle = cycle + 2;
    foreach (held[i])
      l2.latency_for.delete(held[i]);
    foreach (chain[w])
      foreach (chain[w][k])
        l2.latency_for.delete(tables.leaf_line(root_a, chain[w][k]));
    journal_on = 0;
    wait_idle(what);
    check_counters(what);

    if (prefetch && !lost) begin
      clear_counters();
      for (int w = 0; w < NUM_WALKERS; w++)
        for (int j = 0; j < 8; j++) begin
          page = {chain[w][1][35:3], 3'(j)};
          if (page != chain[w][1])
            lookup(j % 2, page);
        end
      wait_idle(what);
      read_counters(counts);
      if (counts[COUNT_PB_HITS] != 7 * NUM_WALKERS || counts[COUNT_MISSES] != 0)
        fail($sformatf("%s: the neighbours of T gave %0d prefetch hits and %0d misses, expected %0d and 0",
                       what, counts[COUNT_PB_HITS], counts[COUNT_MISSES], 7 * NUM_WALKERS));
      check_counters(what);
    end
    write_ctrl(1, 1, 1);
  endtask

  // JOURNAL
  // The port queues are first in, first out, so the n-th lookup issued on a port after
  // journal_start is the n-th journal entry of that port.
  function automatic void journal_start();
    for (int port = 0; port < 2; port++) begin
      if (port_queue[port].size() > 0 || head_valid[port] || pending_count[port] > 0)
        fail($sformatf("journal started with lookups of port %0d in flight", port));
      journal[port].delete();
      journal_issued[port] = 0;
      for (int tag = 0; tag < 256; tag++)
        journal_slot[port][tag] = -1;
    end
    journal_reads.delete();
    journal_on = 1;
  endfunction

  function automatic int issue(int port, logic [35:0] vpn);
    lookup_t item;
    item.vpn = vpn;
    item.asid = ASID_A;
    port_queue[port].push_back(item);
    return journal_issued[port]++;
  endfunction

  // a miss followed by a hit on its port, whose answer bounds the miss's S5
  logic [35:0] marker_page [2];

  function automatic int issue_marked(int port, logic [35:0] vpn);
    int index;
    index = issue(port, vpn);
    void'(issue(port, marker_page[port]));
    return index;
  endfunction

  // A lookup passes S5 no sooner than 5 cycles after acceptance. Lookups of one port pass
  // it in acceptance order and none is answered before it, so the first answer of that
  // lookup or a later one bounds it from above.
  function automatic longint s5_earliest(int port, int index);
    return journal[port][index].accepted + 5;
  endfunction

  function automatic longint s5_latest(int port, int index);
    longint bound;
    bound = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int i = index; i < journal[port].size(); i++)
      if (journal[port][i].answered >= 0 && journal[port][i].answered < bound)
        bound = journal[port][i].answered;
    return bound;
  endfunction

  // misses enter the queue from S5, port 0 ahead of port 1 in one cycle
  function automatic bit queued_before(int port_a, int index_a, int port_b, int index_b);
    longint latest;
    longint earliest;
    latest = s5_latest(port_a, index_a);
    earliest = s5_earliest(port_b, index_b);
    return latest < earliest || (latest == earliest && port_a == 0 && port_b == 1);
  endfunction

  function automatic int first_read(logic [45:0] line);
    foreach (journal_reads[i])
      if (journal_reads[i].line == line)
        return i;
    return -1;
  endfunction

  // MERGE LIST MODEL
  // The bench follows one walker's merge list through the journal. The demand is in slot 0,
  // each merge takes the lowest free slot and the second of a same-cycle pair the next free
  // one. A slot frees when its answer is loaded toward the port, which is after the walk's
  // leaf line has returned, before the answer leaves, and in the order in which that port's
  // answers leave.
  //
  // The list entries are issued first, in queue order. Then X0 on port 0 and X1 on port 1 to
  // a new page wait at the queue head with every walker busy, and the pair P0 on port 0 and
  // P1 on port 1 to the walker's page waits behind them. X leaves with its merge on the
  // walker freed first, after the previous walk there has ended, and the pair leaves in the
  // next cycle, A, which is before X's first read. An entry's slot is still held at A when
  // an answer of X or of the pair left its port before it, and free when an answer of the
  // previous walk on X's walker left its port after it. The pages of these walks are new
  // or fault, so every lookup to them is answered by its walk.
  localparam int QUEUE_SLACK = 10;   // 16 misses leave the queue head two a cycle

  function automatic bit pair_state(int walker, logic [35:0] page, int list_port [$],
                                    int list_index [$], int x0, int x1, int p0, int p1,
                                    logic [35:0] blocker, int want_first, int want_second,
                                    string what);
    int page_read;
    int blocker_read;
    int blocker_walker;
    int previous;
    int last;
    int order_port [$];
    int order_index [$];
    logic [45:0] previous_line;
    longint line_back;
    longint taken_low;
    longint pair_high;
    bit held [8];
    int first;
    int second;
    bit known;
    bit reached;
    string why;

    why = "";
    page_read = first_read(tables.leaf_line(root_a, page));
    blocker_read = first_read(tables.leaf_line(root_a, blocker));
    if (page_read < 0 || blocker_read < 0) begin
      note($sformatf("%s: no read of P's or X's leaf line", what));
      return 0;
    end
    if (journal_reads[page_read].walker != walker)
      why = $sformatf("P walked on walker %0d", journal_reads[page_read].walker);
    line_back = journal_reads[page_read].done;
    blocker_walker = journal_reads[blocker_read].walker;
    pair_high = journal_reads[blocker_read].sent;
    previous = -1;
    for (int i = 0; i < blocker_read; i++)
      if (journal_reads[i].walker == blocker_walker)
        previous = i;
    if (previous < 0) begin
      note($sformatf("%s: no walk on walker %0d before X", what, blocker_walker));
      return 0;
    end
    if (blocker_walker == walker)
      why = "X took P's walker";
    previous_line = journal_reads[previous].line;
    taken_low = journal_reads[previous].done + 1;
    known = 0;
    for (int port = 0; port < 2; port++)
      foreach (journal[port][i])
        if (tables.leaf_line(root_a, journal[port][i].vpn) == previous_line &&
            journal[port][i].vpn != blocker)
          known = 1;
    if (!known)
      why = "the read before X's on its walker is no leaf of another walk";

    // queue order and the pair behind X
    order_port = list_port;
    order_index = list_index;
    order_port.push_back(0);
    order_index.push_back(x0);
    order_port.push_back(1);
    order_index.push_back(x1);
    order_port.push_back(0);
    order_index.push_back(p0);
    order_port.push_back(1);
    order_index.push_back(p1);
    for (int i = 0; i + 1 < order_port.size(); i++)
      if (!queued_before(order_port[i], order_index[i], order_port[i + 1], order_index[i + 1]))
        why = $sformatf("misses %0d and %0d not queued in issue order", i, i + 1);
    if (s5_latest(1, p1) >= taken_low)
      why = "the pair was not queued when X was taken";

    // the list was written before its first slot freed
    last = list_port.size() - 1;
    if (pair_high > line_back) begin
      if (s5_latest(list_port[last], list_index[last]) + QUEUE_SLACK >= line_back)
        why = "the list may have been written after P's line returned";
      for (int port = 0; port < 2; port++)
        foreach (journal[port][i]) begin
          int read;
          read = first_read(tables.leaf_line(root_a, journal[port][i].vpn));
          if (read >= 0 && journal_reads[read].sent >= s5_earliest(list_port[last], list_index[last]) &&
              queued_before(port, i, list_port[last], list_index[last]))
            why = "a new walk may have held the queue ahead of the list";
        end
    end

    // slots held at A
    foreach (list_port[k]) begin
      int port;
      longint answered;
      bit kept;
      bit freed;
      port = list_port[k];
      answered = journal[port][list_index[k]].answered;
      kept = line_back >= pair_high ||
             journal[port][port == 0 ? x0 : x1].answered < answered ||
             journal[port][port == 0 ? p0 : p1].answered < answered;
      freed = 0;
      foreach (journal[port][i])
        if (tables.leaf_line(root_a, journal[port][i].vpn) == previous_line &&
            journal[port][i].accepted < taken_low && journal[port][i].answered > answered)
          freed = 1;
      if (kept == freed)
        why = $sformatf("slot %0d unknown at the pair", k);
      held[k] = kept;
    end
    for (int k = list_port.size(); k < 8; k++)
      held[k] = 0;

    first = -1;
    second = -1;
    for (int k = 0; k < 8; k++)
      if (!held[k]) begin
        if (first < 0)
          first = k;
        else if (second < 0)
          second = k;
      end
    if (why == "" && second < 0)
      why = $sformatf("slot %0d alone free, so the pair waits", first);
    reached = why == "" && first == want_first && second == want_second;
    if (why == "")
      why = $sformatf("pair into slots %0d and %0d of walker %0d", first, second, walker);
    note($sformatf("%s: X on walker %0d after cycle %0d, pair by cycle %0d, P's line back in %0d, %s",
                   what, blocker_walker, taken_low, pair_high, line_back, why));
    return reached;
  endfunction

  // SLOTS 2 AND 7 OF WALKER 8
  // A page fault fills nothing, so every miss to a faulting page merges into its busy
  // walker, and the walker is released only once its list is empty. Walker 8 walks the
  // faulting page P with list slots 0, 1 and 3 to 6 from port 1 and slot 2 from port 0.
  // Faulting fillers on every other walker but 7 hold three answers each for port 1, which
  // hits in every cycle, so those answers leave port 1 one at a time while P's slot-2
  // answer leaves port 0 at once. The filler on walker 7, answered on port 0 just after P,
  // frees its walker for X, and the pair to P behind X merges into slots 2 and 7 if port 1
  // has not yet sent any of P's answers. P's line latency moves by one step per sub-run,
  // the merge list model tells which sub-runs reached that state, and at least one must.
  // Every lookup must be answered, P's with the page fault.
  localparam int PAIR_RUNS = 6;
  localparam int PAIR_STEP = 10;

  task automatic merge_pair_slots();
    localparam int WALKER = 8;
    localparam int FREED = 7;
    localparam int LINE = 240;
    logic [35:0] base;
    logic [35:0] page;
    logic [35:0] blocker;
    logic [35:0] pages [NUM_WALKERS];
    int list_port [$];
    int list_index [$];
    int x0;
    int x1;
    int p0;
    int p1;
    int reached;

    l2.beat_gap_max = 0;
    l2.latency_min = 20;
    l2.latency_max = 20;
    marker_page[0] = COLD_BASE + 36'h0_0000_1F82;
    marker_page[1] = COLD_BASE + 36'h0_0000_1F81;
    for (int port = 0; port < 2; port++)
      probe(port, marker_page[port]);
    reached = 0;
    for (int run = 0; run < PAIR_RUNS; run++) begin
      base = COLD_BASE + 36'h800 + 36'(256 * run);
      probe(0, base + 36'(8 * 20));
      for (int w = 0; w < NUM_WALKERS; w++) begin
        pages[w] = base + 36'(8 * w + w % 4);
        tables.map_pte(root_a, pages[w], 3, 64'h0);
        expect_exact(pages[w]);
      end
      page = pages[WALKER];
      blocker = base + 36'(8 * 16 + 1);
      tables.map_pte(root_a, blocker, 3, 64'h0);
      expect_exact(blocker);
      for (int w = 0; w < NUM_WALKERS; w++)
        l2.latency_for[tables.leaf_line(root_a, pages[w])] = w < FREED ? LINE : LINE - 60;
      l2.latency_for[tables.leaf_line(root_a, page)] = LINE - 30 + PAIR_STEP * run;
      l2.latency_for[tables.leaf_line(root_a, pages[FREED])] = LINE - 5 + PAIR_STEP * run;
      l2.latency_for[tables.leaf_line(root_a, blocker)] = 10;
      wait_idle("merge pair");
      journal_start();

      // walkers 0 to 6, 7, 8 and 9 to 15 in that order
      for (int w = 0; w < FREED; w++)
        void'(issue(1, pages[w]));
      wait_cycles(20);
      void'(issue_marked(0, pages[FREED]));
      wait_cycles(20);
      list_port.delete();
      list_index.delete();
      list_port.push_back(1);
      list_index.push_back(issue_marked(1, page));
      wait_cycles(20);
      for (int w = WALKER + 1; w < NUM_WALKERS; w++)
        void'(issue(1, pages[w]));
      wait_cycles(20);

      // six merges to P, the second through port 0
      for (int k = 0; k < 6; k++) begin
        list_port.push_back(k == 1 ? 0 : 1);
        list_index.push_back(issue_marked(k == 1 ? 0 : 1, page));
        wait_cycles(8);
      end

      // two merges to every port-1 filler
      for (int round = 0; round < 2; round++)
        for (int w = 0; w < NUM_WALKERS; w++)
          if (w != FREED && w != WALKER)
            void'(issue(1, pages[w]));
      wait_cycles(50);

      x0 = issue_marked(0, blocker);
      wait_cycles(8);
      x1 = issue_marked(1, blocker);
      wait_cycles(8);
      p0 = issue_marked(0, page);
      wait_cycles(8);
      p1 = issue_marked(1, page);
      for (int i = 0; i < 400; i++)
        void'(issue(1, marker_page[1]));
      wait_idle("merge pair");
      journal_on = 0;
      if (pair_state(WALKER, page, list_port, list_index, x0, x1, p0, p1, blocker, 2, 7,
                     $sformatf("merge pair %0d", run)))
        reached++;
    end
    if (reached == 0)
      fail("merge pair: no sub-run merged a pair into slots 2 and 7 of walker 8");
    l2.beat_gap_max = 3;
    check_counters("merge pair");
  endtask

  // SLOT FIVE OF WALKER 11
  // Eleven slow fillers hold walkers 0 to 10, so P walks on walker 11, and four more hold
  // walkers 12 to 15. Three more misses to P fill slots 1 to 3. X0 and X1 wait for a free
  // walker, with the pair to P behind them. The filler on walker 3 ends first, X takes it,
  // and the pair merges into slots 4 and 5 long before P's line returns. Every lookup must
  // be answered, the second of the pair included.
  task automatic merge_pair_slot_five();
    localparam int WALKER = 11;
    logic [35:0] base;
    logic [35:0] page;
    logic [35:0] blocker;
    int list_port [$];
    int list_index [$];
    int x0;
    int x1;
    int p0;
    int p1;

    base = COLD_BASE + 36'h1400;
    page = base + 36'(8 * 20 + 1);
    blocker = base + 36'(8 * 24 + 2);
    marker_page[0] = base + 36'(8 * 30 + 3);
    marker_page[1] = base + 36'(8 * 31 + 2);
    l2.beat_gap_max = 0;
    l2.latency_min = 20;
    l2.latency_max = 20;
    for (int port = 0; port < 2; port++)
      probe(port, marker_page[port]);
    wait_idle("slot five warm-up");
    for (int i = 0; i < NUM_WALKERS - 1; i++)
      l2.latency_for[tables.leaf_line(root_a, base + 36'(8 * i + i % 4))] = (i == 3) ? 150 : 400;
    l2.latency_for[tables.leaf_line(root_a, page)] = 500;
    expect_exact(page);
    expect_exact(blocker);
    journal_start();

    for (int i = 0; i < WALKER; i++)
      void'(issue(i % 2, base + 36'(8 * i + i % 4)));
    wait_cycles(30);
    list_port.push_back(1);
    list_index.push_back(issue_marked(1, page));
    wait_cycles(15);
    for (int i = WALKER; i < NUM_WALKERS - 1; i++)
      void'(issue(i % 2, base + 36'(8 * i + i % 4)));
    wait_cycles(30);
    for (int k = 0; k < 3; k++) begin
      list_port.push_back(k % 2);
      list_index.push_back(issue_marked(k % 2, page));
      wait_cycles(8);
    end
    x0 = issue_marked(0, blocker);
    wait_cycles(8);
    x1 = issue_marked(1, blocker);
    wait_cycles(8);
    p0 = issue_marked(0, page);
    wait_cycles(8);
    p1 = issue_marked(1, page);
    wait_idle("slot five");
    journal_on = 0;

    if (!pair_state(WALKER, page, list_port, list_index, x0, x1, p0, p1, blocker, 4, 5, "slot five"))
      fail("slot five: the pair did not merge into slots 4 and 5 of walker 11");
    l2.beat_gap_max = 3;
    check_counters("slot five");
  endtask

  // RANDOM MIX
  task automatic test_random();
    int action;
    build_common(512);
    l2.latency_min = random_range(1, 10);
    l2.latency_max = l2.latency_min + random_range(0, 150);
    l2.beat_gap_max = random_range(0, 6);
    l2.credit_gap_max = random_range(0, 3);
    axi_stall_pct = random_range(0, 40);
    bring_up(root_a, 1);
    make_hot(256);
    repeat_pct = random_range(0, 20);
    fault_pct = 0;
    for (int step = 0; step < 16; step++) begin
      hit_pct[0] = random_range(0, 100);
      hit_pct[1] = random_range(0, 100);
      port_banks[0] = 4'(random_range(1, 15));
      port_banks[1] = 4'(random_range(1, 15));
      run_traffic(random_range(300, 1500), random_range(0, 60), random_range(0, 60));
      action = random_range(0, 9);
      case (action)
        0: begin
          write_ctrl(1, random_range(0, 1), random_range(0, 1), 1);
          wait_status(STATUS_FLUSH_BUSY, 0, 20000, "random flush");
        end
        1: begin
          write_ctrl(0, 1, 1);
          wait_cycles(random_range(10, 200));
          write_ctrl(1, 1, 1);
        end
        2: begin
          control_reset(MIN_RESET + random_range(0, 10));
          write_ctrl(1, 1, 1);
        end
        3: begin
          core_reset(MIN_RESET + random_range(0, 10));
          wait_init_done();
          write_root(root_a);
        end
        4: begin
          // a leaf changes under live traffic
          logic [35:0] vpn;
          vpn = hot_by_bank[random_range(0, 3)][random_range(0, 63)];
          tables.new_epoch();
          tables.map_page(root_a, vpn, page_ppn(vpn, 9), page_perm(vpn));
        end
        5: write_ctrl(1, 1, 1, 0, 1);
        default: ;
      endcase
    end
    stop_traffic();
    wait_idle("random");
    check_counters("random");
  endtask

  // URGENT FILLS IN BANKS 1 TO 3
  // fill_under_hits for the other banks. Both ports hit bank b in every cycle, in
  // the half that holds W's set, so W's fill read only gets the bank once it has
  // waited 16 cycles (interface, A fill and a lookup in one set; specification, TLB
  // fills). W's walker must then be free and its TLB fill counted FILL_LIMIT cycles
  // after W's response, while the hits still run, and W must hit afterwards.
  task automatic fill_under_hits_in(int bank);
    logic [35:0] page;
    logic [35:0] hot [$];
    logic [31:0] status;
    logic [31:0] fills;
    logic [31:0] counts [12];
    longint answered_at;
    int hot_count;

    page = DIRECTED_BASE + 36'h3440 + 36'(bank);
    expect_exact(page);
    l2.latency_for[tables.leaf_line(root_a, page)] = 30;
    for (int i = 0; i < 8; i++)
      hot.push_back(HOT_BASE + 36'(4 * i + bank));
    warm(hot);
    clear_counters();
    hot_count = 0;
    for (int i = 0; i < 300; i++) begin
      lookup(0, hot[i % 8]);
      lookup(1, hot[(i + 4) % 8]);
      hot_count += 2;
      if (i == 10)
        lookup(0, page);
    end
    while (!answer_cycle.exists({ASID_A, page}))
      @(posedge clk);
    answered_at = answer_cycle[{ASID_A, page}];
    while (cycle < answered_at + FILL_LIMIT)
      @(posedge clk);
    read_status(status);
    axi_read(REG_COUNTER + 4 * COUNT_TLB_FILLS, fills);
    if (port_queue[0].size() < 20 || port_queue[1].size() < 20)
      fail($sformatf("fill under hits in bank %0d: the hits ended before the walker was checked", bank));
    if (status[12:8] != 0 || fills != 1)
      fail($sformatf("fill under hits in bank %0d: %0d busy walkers and %0d TLB fills %0d cycles after W was answered, expected 0 and 1",
                     bank, status[12:8], fills, FILL_LIMIT));
    wait_idle("fill under hits in a bank");
    read_counters(counts);
    if (counts[COUNT_TLB_HITS] + counts[COUNT_PB_HITS] != 32'(hot_count) || counts[COUNT_WALKS] != 1 ||
        counts[COUNT_MERGES] != 0 || counts[COUNT_TLB_FILLS] != 1)
      fail($sformatf("fill under hits in bank %0d: %0d TLB and prefetch hits, %0d walks, %0d merges, %0d TLB fills, expected %0d, 1, 0 and 1",
                     bank, counts[COUNT_TLB_HITS] + counts[COUNT_PB_HITS], counts[COUNT_WALKS], counts[COUNT_MERGES],
                     counts[COUNT_TLB_FILLS], hot_count));
    check_counters("fill under hits in a bank");
    clear_counters();
    probe(1, page);
    wait_idle("W after the fill in a bank");
    read_counters(counts);
    if (counts[COUNT_TLB_HITS] != 1 || counts[COUNT_MISSES] != 0)
      fail($sformatf("fill under hits in bank %0d: W after the fill gave %0d TLB hits and %0d misses, expected 1 and 0",
                     bank, counts[COUNT_TLB_HITS], counts[COUNT_MISSES]));
  endtask

  task automatic urgent_fill_banks();
    write_ctrl(1, 0, 1);
    for (int bank = 1; bank < 4; bank++)
      fill_under_hits_in(bank);
  endtask

  // FILL ARBITER ORDER
  // Each bank's fill arbiter picks a pending fill round-robin over the walkers and drives a
  // registered fill bus, which the bank empties only when its fill buffer is free
  // (specification, Fill network). Port 1 hits the other half of bank b in every cycle, so
  // each fill write there waits for the urgent slot. The L2 side holds four leaf lines and
  // then returns them for walkers 3, 1, 0 and 2: walker 3's fill waits in the buffer,
  // walker 1's on the bus, and walkers 0 and 2 are both pending when the bus next loads.
  // Walker 1 was served last, so walker 2 goes first. Walkers 0 and 2 walk one global page
  // under two ASIDs, with its PTE changed between their reads, and the later fill
  // overwrites the way of the earlier one (specification, TLB fills). The TLB must
  // therefore end with walker 0's translation.
  localparam int HELD_LINE = 4000;
  localparam int ORDER_HITS = 160;

  // The lines are matched by walker, since walkers 0 and 2 read the same line.
  function automatic bit line_waiting(int walker, logic [45:0] line);
    foreach (l2.lines[i])
      if (l2.lines[i].id == 4'(walker) && l2.lines[i].address == line)
        return 1;
    return 0;
  endfunction

  function automatic bit release_line(int walker, longint ready);
    foreach (l2.lines[i])
      if (l2.lines[i].id == 4'(walker)) begin
        l2.lines[i].ready_cycle = ready;
        return 1;
      end
    return 0;
  endfunction

  task automatic wait_lines(logic [45:0] lines [$], string what);
    longint start;
    bit waiting;
    start = cycle;
    do begin
      @(posedge clk);
      waiting = 1;
      foreach (lines[w])
        if (!line_waiting(w, lines[w]))
          waiting = 0;
      if (cycle - start > 1000) begin
        fail($sformatf("%s: walkers 0 to %0d are not all waiting for their leaf lines", what,
                       lines.size() - 1));
        return;
      end
    end while (!waiting);
  endtask

  task automatic fill_arbiter_order(int bank);
    localparam int RETURN_ORDER [4] = '{3, 1, 0, 2};
    localparam int RETURN_AT [4] = '{0, 2, 6, 8};
    logic [35:0] base;
    logic [35:0] shared;
    logic [35:0] pages [4];
    logic [15:0] asids [4];
    logic [45:0] lines [$];
    logic [35:0] hot [$];
    logic [6:0] perm;
    logic [31:0] counts [12];
    xlate_t kept;
    longint start;
    int gap;
    string what;

    what = $sformatf("fill arbiter order in bank %0d", bank);
    base = DIRECTED_BASE + 36'h6000;
    shared = base + 36'(8 * (32 + 3 * bank) + bank);
    pages = '{shared, base + 36'(8 * (33 + 3 * bank) + bank), shared,
              base + 36'(8 * (34 + 3 * bank) + bank)};
    asids = '{ASID_A, ASID_A, ASID_B, ASID_A};
    perm = page_perm(shared);
    perm[PERM_G] = 1'b1;
    tables.map_page(root_a, shared, page_ppn(shared, 1), perm);
    for (int i = 0; i < 8; i++)
      hot.push_back(HOT_BASE + 36'(4 * i + bank));
    warm(hot);
    foreach (pages[w]) begin
      lines.push_back(tables.leaf_line(root_a, pages[w]));
      l2.latency_for[lines[w]] = HELD_LINE;
    end
    clear_counters();

    // walker 0 reads the first PTE, walkers 1 to 3 the changed one
    lookup(0, pages[0], asids[0]);
    wait_lines(lines[0:0], what);
    kept = tables.translate(root_a, shared, tables.epoch);
    tables.new_epoch();
    tables.map_page(root_a, shared, page_ppn(shared, 2), perm);
    for (int w = 1; w < 4; w++)
      lookup(0, pages[w], asids[w]);
    wait_lines(lines, what);

    // hits take every slot, then the lines return
    gap = gap_pct[1];
    gap_pct[1] = 0;
    for (int i = 0; i < ORDER_HITS; i++)
      lookup(1, hot[i % 8]);
    wait_cycles(20);
    start = cycle + 2;
    if (trace_release)
      note($sformatf("%s: lines return from cycle %0d", what, start));
    foreach (RETURN_ORDER[k])
      if (!release_line(RETURN_ORDER[k], start + RETURN_AT[k]))
        fail($sformatf("%s: walker %0d has no line to return", what, RETURN_ORDER[k]));
    wait_idle(what);
    gap_pct[1] = gap;
    read_counters(counts);
    if (counts[COUNT_TLB_HITS] + counts[COUNT_PB_HITS] != ORDER_HITS || counts[COUNT_WALKS] != 4 ||
        counts[COUNT_MERGES] != 0 || counts[COUNT_TLB_FILLS] != 4)
      fail($sformatf("%s: %0d TLB and prefetch hits, %0d walks, %0d merges, %0d TLB fills, expected %0d, 4, 0 and 4",
                     what, counts[COUNT_TLB_HITS] + counts[COUNT_PB_HITS], counts[COUNT_WALKS],
                     counts[COUNT_MERGES], counts[COUNT_TLB_FILLS], ORDER_HITS));
    check_counters(what);

    // the global entry answers a third ASID
    clear_counters();
    probe(0, shared, ASID_C);
    wait_idle(what);
    read_counters(counts);
    if (counts[COUNT_TLB_HITS] != 1 || counts[COUNT_MISSES] != 0)
      fail($sformatf("%s: the shared page gave %0d TLB hits and %0d misses, expected 1 and 0",
                     what, counts[COUNT_TLB_HITS], counts[COUNT_MISSES]));
    if (last_answer[{ASID_C, shared}] != kept)
      fail($sformatf("%s: the TLB holds the translation of walker 2, so walker 0's fill went first",
                     what));
  endtask

  task automatic fill_arbiter_banks();
    write_ctrl(1, 0, 1);
    map_range(root_a, DIRECTED_BASE + 36'h6000, 512, 1);
    probe(1, DIRECTED_BASE + 36'h61FF);
    for (int bank = 0; bank < 4; bank++)
      fill_arbiter_order(bank);
  endtask

  // HARVEST BY A WALKER ABOVE THE LOWEST
  // A miss takes the lowest free walker (specification, Allocation loop), so the
  // sweeps above use walker 0 alone. Nine misses to pages whose leaf PTE is
  // invalid hold walkers 0 to 8 on a slow leaf line; they fault, so they neither
  // harvest nor advance the leaf count. T, the first page of a line, then walks on
  // walker 9, the first leaf after a predictor reset, so all seven neighbours are
  // harvested with their distances. Eleven prefetch hits on T+3 bring the counter
  // of distance +3 to 15, and all counters are halved: +3 keeps 7, the others 2.
  // A sweep of the next line must then match the predictor model, which harvests
  // only at distance +3. A wrong distance in a walker's offer trains another
  // counter, and the sweep's prefetch hits differ.
  localparam int HARVEST_BLOCKERS = 9;

  task automatic harvest_by_high_walker();
    logic [35:0] blockers [$];
    logic [35:0] target;
    logic [31:0] status;
    logic [31:0] data;
    int hits;
    int predicted;
    longint start;

    target = SWEEP_UP_BASE + 36'd1024;
    for (int k = 0; k < HARVEST_BLOCKERS; k++) begin
      blockers.push_back(DIRECTED_BASE + 36'h4000 + 36'(8 * k));
      tables.map_pte(root_a, blockers[k], 3, 64'h0);
      l2.latency_for[tables.leaf_line(root_a, blockers[k])] = 400;
    end
    wait_idle("before harvest by a high walker");
    write_ctrl(1, 1, 1, 0, 1);
    predictor.reset_counters();
    predictor.leaf_count = 0;
    clear_counters();

    foreach (blockers[k])
      lookup(k % 2, blockers[k]);
    start = cycle;
    do begin
      read_status(status);
      if (cycle - start > 2000) begin
        fail($sformatf("harvest by a high walker: %0d busy walkers with the blockers in flight, expected %0d",
                       status[12:8], HARVEST_BLOCKERS));
        break;
      end
    end while (status[12:8] != HARVEST_BLOCKERS);
    predicted = predictor.lookup(target);
    probe(0, target);
    if (read_line[HARVEST_BLOCKERS] != tables.leaf_line(root_a, target))
      fail($sformatf("harvest by a high walker: walker %0d did not read the leaf line of %09h",
                     HARVEST_BLOCKERS, target));
    wait_idle("harvest by a high walker");

    for (int i = 0; i < 11; i++) begin
      probe(i % 2, target + 36'd3);
      predicted += predictor.lookup(target + 36'd3);
      wait_cycles(24);
    end
    wait_idle("saturated by a high walker's neighbour");
    axi_read(REG_COUNTER + 4 * COUNT_PB_HITS, data);
    if (int'(data) != predicted || predicted != 11)
      fail($sformatf("harvest by a high walker: %0d prefetch hits, the predictor gives %0d (11 expected)",
                     data, predicted));
    check_counters("saturated by a high walker's neighbour");
    clear_counters();
    sweep(target + 36'd8, 1, 1, hits, predicted);
    note($sformatf("harvest by a high walker: %0d prefetch hits in the line after, the predictor gives %0d",
                   hits, predicted));
    check_counters("harvest by a high walker");
  endtask

  // CREDIT COUNT SATURATION
  // The MMU's credit count saturates at 16 (interface, Credits). With the MMU idle
  // the L2 side here grants more than that and then none, so the MMU may send 16
  // reads and no more. Walks with the walk cache off need four reads each, so the
  // walkers want more than 16. The L2 side then counts the surplus as lost and
  // grants again.
  localparam int CREDIT_LIMIT = 16;

  task automatic credit_saturation();
    int buffers;
    longint requests_before;
    longint start;

    wait_idle("before credit saturation");
    write_ctrl(1, 0, 0, 1);
    wait_status(STATUS_FLUSH_BUSY, 0, 20000, "flush before credit saturation");
    buffers = l2.buffers;
    l2.buffers = CREDIT_LIMIT + 4;
    start = cycle;
    while (l2.credits_held < CREDIT_LIMIT + 4) begin
      @(posedge clk);
      if (cycle - start > 1000) begin
        fail("credit saturation: the L2 model did not grant its credits");
        break;
      end
    end
    l2.buffers = 0;
    wait_cycles(8);
    requests_before = l2.requests;
    for (int i = 0; i < 8; i++)
      lookup(i % 2, COLD_BASE + 36'(64 * i + i % 4));
    wait_cycles(800);
    if (l2.requests - requests_before != CREDIT_LIMIT)
      fail($sformatf("credit saturation: %0d L2 reads after %0d credits were granted with the MMU idle, expected %0d",
                     l2.requests - requests_before, CREDIT_LIMIT + 4, CREDIT_LIMIT));
    l2.credits_held = 0;
    l2.buffers = buffers;
    wait_idle("credit saturation");
    write_ctrl(1, 1, 1);
    check_counters("credit saturation");
  endtask

  // FLUSH WRITTEN DURING A SWEEP
  // A flush written during a sweep is not served by it and gets a drain and sweep of its own,
  // with flush_busy set until that second sweep ends. l2_link_up is 0 during each sweep, so
  // after such a flush the link must come up, fall for the second sweep and come up again.
  // The flush is written during the init sweep after a core reset and during the sweep of an
  // earlier flush.
  localparam int SWEEP_WAIT = 2000;

  task automatic link_edge(bit level, string what, output bit reached);
    longint start;
    start = cycle;
    while (l2_link_up != level && cycle - start < SWEEP_WAIT)
      @(posedge clk);
    reached = l2_link_up == level;
    if (!reached)
      fail($sformatf("%s: l2_link_up not %0d after %0d cycles", what, level, SWEEP_WAIT));
  endtask

  task automatic flush_in_sweep(bit init, string what);
    logic [31:0] status;
    bit reached;

    wait_idle(what);
    if (init) begin
      core_reset(MIN_RESET);
      wait_cycles(16);
    end else begin
      write_ctrl(1, 1, 1, 1);
      link_edge(0, what, reached);
      if (!reached)
        return;
    end
    write_ctrl(1, 1, 1, 1);
    if (l2_link_up) begin
      fail($sformatf("%s: the sweep ended before the flush was written", what));
      return;
    end

    // end of the sweep under way
    link_edge(1, what, reached);
    if (!reached)
      return;
    read_status(status);
    if (!status[STATUS_FLUSH_BUSY])
      fail($sformatf("%s: flush_busy clear after the sweep that was running when the flush was written (STATUS %08h)",
                     what, status));

    // a sweep of its own
    link_edge(0, $sformatf("%s, second sweep", what), reached);
    if (!reached)
      return;
    link_edge(1, $sformatf("%s, second sweep", what), reached);
    wait_status(STATUS_FLUSH_BUSY, 0, 200, what);
    if (init) begin
      write_root(root_a);
      write_ctrl(1, 1, 1);
    end
    reference_flushed();
  endtask

  task automatic flush_during_sweeps();
    flush_in_sweep(1, "flush during the init sweep");
    flush_in_sweep(0, "flush during a flush sweep");
    probe(0, HOT_BASE);
    probe(1, HOT_BASE + 36'h1);
    wait_idle("flush during sweeps");
  endtask

  // ASID ACROSS THE PORTS
  // An entry carries the ASID of the lookup that filled it, and a lookup hits a
  // valid entry with its VPN and ASID (interface, Lookups). A page filled through
  // one port under an ASID must therefore hit through the other port under the same
  // ASID, for an ASID with every bit set and one with none.
  task automatic asid_across_ports();
    logic [15:0] asids [2];
    logic [35:0] page;
    logic [31:0] counts [12];

    asids[0] = ASID_ALL;
    asids[1] = 16'h0000;
    wait_idle("before ASID across ports");
    clear_counters();
    for (int a = 0; a < 2; a++)
      for (int port = 0; port < 2; port++) begin
        page = COLD_BASE + 36'(1024 + 64 * (2 * a + port) + 2 * a + port);
        probe(port, page, asids[a]);
        wait_idle("ASID fill");
        probe(1 - port, page, asids[a]);
        probe(port, page, asids[a]);
      end
    wait_idle("ASID across ports");
    read_counters(counts);
    if (counts[COUNT_TLB_HITS] != 8 || counts[COUNT_MISSES] != 4)
      fail($sformatf("ASID across ports: %0d TLB hits and %0d misses, expected 8 and 4",
                     counts[COUNT_TLB_HITS], counts[COUNT_MISSES]));
    check_counters("ASID across ports");
  endtask

  // CORE RESET WITH A FILL WAITING IN BANK 2
  // Both ports hit bank 2 in the half that holds W's set, so W's TLB fill waits in
  // the bank for its read. A core reset a few cycles after W's response, before
  // the fill can become urgent, clears the fill network, and the init sweep clears
  // the TLB (interface, Reset behaviour). So after the reset W misses and walks
  // again, and the fill of that walk hits.
  task automatic core_reset_fill_pending();
    logic [35:0] page;
    logic [35:0] hot [$];
    logic [31:0] counts [12];
    longint answered_at;

    page = DIRECTED_BASE + 36'h3442;
    map_range(root_a, DIRECTED_BASE + 36'h3400, 512, 1);
    write_ctrl(1, 0, 1);
    probe(1, DIRECTED_BASE + 36'h35FE);
    expect_exact(page);
    l2.latency_for[tables.leaf_line(root_a, page)] = 30;
    for (int i = 0; i < 8; i++)
      hot.push_back(HOT_BASE + 36'(4 * i + 2));
    warm(hot);
    for (int i = 0; i < 200; i++) begin
      lookup(0, hot[i % 8]);
      lookup(1, hot[(i + 4) % 8]);
      if (i == 10)
        lookup(0, page);
    end
    while (!answer_cycle.exists({ASID_A, page}))
      @(posedge clk);
    answered_at = answer_cycle[{ASID_A, page}];
    while (cycle < answered_at + 4)
      @(posedge clk);
    if (port_queue[0].size() < 20 || port_queue[1].size() < 20)
      fail("core reset with a fill waiting: the hits ended before the reset");
    core_reset(MIN_RESET);
    port_queue[0].delete();
    port_queue[1].delete();
    wait_init_done();
    write_root(root_a);
    wait_idle("core reset with a fill waiting");
    clear_counters();
    probe(1, page);
    probe(0, page);
    wait_idle("W after the core reset");
    read_counters(counts);
    if (counts[COUNT_TLB_HITS] != 1 || counts[COUNT_MISSES] != 1 || counts[COUNT_WALKS] != 1 ||
        counts[COUNT_TLB_FILLS] != 1)
      fail($sformatf("core reset with a fill waiting: W gave %0d TLB hits, %0d misses, %0d walks and %0d TLB fills, expected 1 each",
                     counts[COUNT_TLB_HITS], counts[COUNT_MISSES], counts[COUNT_WALKS], counts[COUNT_TLB_FILLS]));
    write_ctrl(1, 1, 1);
    check_counters("core reset with a fill waiting");
  endtask

  // FIRST CONFLICT AFTER A CORE RESET
  // Hits on both ports to one bank in one cycle are served one after the other, the
  // loser of the previous conflict first, and port 0 first after a reset (interface,
  // Where requests meet). Pairs run until port 0 wins one, so that port 1 holds the
  // priority when the core reset comes. The winner answers in 5 cycles, the loser later.
  task automatic conflict_pair(logic [35:0] pages [2], string what, output int winner);
    journal_start();
    void'(issue(0, pages[0]));
    void'(issue(1, pages[1]));
    wait_drained(2000, what);
    journal_on = 0;
    winner = -1;
    if (journal[0].size() != 1 || journal[1].size() != 1 ||
        journal[0][0].accepted != journal[1][0].accepted) begin
      fail($sformatf("%s: the two lookups were not accepted in one cycle", what));
      return;
    end
    if (journal[0][0].answered - journal[0][0].accepted == 5 &&
        journal[1][0].answered > journal[0][0].answered)
      winner = 0;
    else if (journal[1][0].answered - journal[1][0].accepted == 5 &&
             journal[0][0].answered > journal[1][0].answered)
      winner = 1;
    else
      fail($sformatf("%s: answers after %0d and %0d cycles, so neither port won the bank",
                     what, journal[0][0].answered - journal[0][0].accepted,
                     journal[1][0].answered - journal[1][0].accepted));
  endtask

  task automatic conflict_priority_after_reset();
    logic [35:0] pages [2];
    int winner;
    int tries;

    pages = '{HOT_BASE + 36'h1, HOT_BASE + 36'h5};
    write_ctrl(1, 0, 1);
    probe(0, pages[0]);
    probe(0, pages[1]);
    wait_idle("conflict priority warm-up");

    tries = 0;
    do begin
      conflict_pair(pages, "conflict before the core reset", winner);
      tries++;
    end while (winner == 1 && tries < 3);
    if (winner != 0) begin
      fail("conflict before the core reset: port 0 never won, so port 1 does not hold the priority");
      return;
    end

    core_reset(MIN_RESET);
    wait_init_done();
    write_root(root_a);
    probe(0, pages[0]);
    probe(0, pages[1]);
    wait_idle("conflict priority after the core reset");
    conflict_pair(pages, "first conflict after the core reset", winner);
    if (winner == 1)
      fail("first conflict after the core reset: port 1 won, the priority of before the reset was kept");
    write_ctrl(1, 1, 1);
  endtask

  // IDLE IN A CORE RESET AND IN SWEEPS
  // STATUS is read back to back through a core reset of 60 cycles, the init sweep after it
  // and a flush sweep, each read judged by check_quiet_read. Exact words are expected ten
  // cycles into the reset, twenty after its release and twenty into the flush sweep.
  localparam int QUIET_RESET = 60;

  task automatic poll_status_while(bit in_reset, string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    while ((in_reset ? !rst_n : !l2_link_up) && cycle - start < SWEEP_WAIT)
      read_status(data);
    if (cycle - start >= SWEEP_WAIT)
      fail($sformatf("%s: still under way after %0d cycles", what, SWEEP_WAIT));
  endtask

  task automatic expect_checked(int reset_before, int idle_before, int reset_least, int idle_least,
                                string what);
    if (reset_reads_checked - reset_before < reset_least || idle_reads_checked - idle_before < idle_least)
      fail($sformatf("%s: only %0d reads judged against reset values and %0d against idle",
                     what, reset_reads_checked - reset_before, idle_reads_checked - idle_before));
  endtask

  task automatic idle_in_reset_and_sweeps();
    int reset_before;
    int idle_before;
    bit reached;

    // traffic, then idle
    write_ctrl(1, 1, 1);
    run_traffic(300, 20, 20);
    stop_traffic();
    wait_idle("idle before the core reset");

    // core reset alone
    reset_before = reset_reads_checked;
    idle_before = idle_reads_checked;
    core_reset_left = QUIET_RESET;
    wait_cycles(10);
    axi_expect(REG_STATUS, 32'h0000_0004, 32'hFFFF_FFFF, "STATUS ten cycles into a core reset");
    axi_expect(REG_ROOT_LO, 32'h0, 32'hFFFF_FFFF, "ROOT_LO in a core reset");
    axi_expect(REG_ROOT_HI, 32'h0, 32'hFFFF_FFFF, "ROOT_HI in a core reset");
    axi_expect(REG_COUNTER + 4 * COUNT_LOOKUPS, 32'h0, 32'hFFFF_FFFF, "lookups in a core reset");
    poll_status_while(1, "core reset");
    expect_checked(reset_before, idle_before, 6, 4, "core reset");

    // init sweep
    idle_before = idle_reads_checked;
    while (cycle < core_release_cycle + 20)
      @(posedge clk);
    axi_expect(REG_STATUS, 32'h0000_0004, 32'hFFFF_FFFF, "STATUS twenty cycles into the init sweep");
    if (l2_link_up)
      fail("init sweep: l2_link_up rose before the STATUS read twenty cycles after the release");
    poll_status_while(0, "init sweep");
    expect_checked(reset_reads_checked, idle_before, 0, 10, "init sweep");
    wait_init_done();

    // flush sweep
    write_root(root_a);
    write_ctrl(1, 1, 1);
    for (int i = 0; i < 8; i++)
      lookup(i % 2, HOT_BASE + 36'(i));
    wait_idle("idle before the flush");
    idle_before = idle_reads_checked;
    write_ctrl(1, 1, 1, 1);
    link_edge(0, "flush sweep", reached);
    if (!reached)
      return;
    wait_cycles(20);
    axi_expect(REG_STATUS, 32'h0000_000F, 32'hFFFF_FFFF, "STATUS twenty cycles into a flush sweep");
    if (l2_link_up)
      fail("flush sweep: l2_link_up rose before the STATUS read twenty cycles into the sweep");
    poll_status_while(0, "flush sweep");
    expect_checked(reset_reads_checked, idle_before, 0, 10, "flush sweep");
    wait_status(STATUS_FLUSH_BUSY, 0, 200, "flush sweep");
    reference_flushed();
  endtask

  // RESETS IN TEST MODE
  // With test_mode set both resets bypass their synchronisers and clk_axi follows clk
  // (interface, Ports). Both resets are applied with test_mode rising under them, and the
  // block must then come up as after any reset: the init sweep ends, the link rises, and
  // registers and lookups work. CTRL is first written with every field away from its
  // reset value, so the whole word must come back to it. The interface gives test_mode
  // as static and no rule for its fall, so the mode is kept to the end of the run.
  task automatic test_mode_resets();
    longint released;
    logic [35:0] pages [$];

    axi_write(REG_CTRL, 32'h0000_0001);
    core_reset_left = MIN_RESET;
    control_reset_left = MIN_RESET;
    wait_cycles(2);
    test_mode = 1;
    wait_cycles(MIN_RESET + 2);
    released = core_release_cycle;
    while (!l2_link_up && cycle < released + SWEEP_CYCLES + 64)
      @(posedge clk);
    if (!l2_link_up) begin
      fail($sformatf("test mode: l2_link_up still low %0d cycles after rst_n rose", cycle - released));
      return;
    end
    note($sformatf("test mode: link up %0d cycles after rst_n rose", cycle - released));

    wait_init_done();
    axi_expect(REG_STATUS, 32'h0000_0005, 32'h0000_1F0F, "status after resets in test mode");
    axi_expect(REG_CTRL, 32'h0000_0006, 32'hFFFF_FFFF, "CTRL after resets in test mode");
    write_root(root_a);
    axi_expect(REG_ROOT_LO, root_a[31:0], 32'hFFFF_FFFF, "ROOT_LO in test mode");
    write_ctrl(1, 1, 1);
    clear_counters();
    for (int i = 0; i < 16; i++)
      pages.push_back(HOT_BASE + 36'(i));
    warm(pages);
    foreach (pages[i])
      lookup(i % 2, pages[i]);
    wait_idle("lookups in test mode");
    check_counters("test mode");
  endtask

  // PARITY UPSETS
  // The first part of the faults run. Its plusargs +ram_flip_ns, +ram_flip_path=u_tlb and
  // +ram_flip_entry_bit=36 make the TLB macros' model invert the tag parity bit of every
  // entry at that time (Mayon-MMU specification, TLB entry). Every way then fails its parity check until it is written
  // again. A failing way does not hit and counts as a parity error, the counter counts a
  // lookup that saw any failing way, tag match not required (Mayon-MMU interface, Event
  // counters), and the fill replaces the lowest parity-failed way.
  task automatic test_parity();
    localparam int PAGES = 64;
    real flip_ns;
    logic [35:0] pages [$];
    logic [31:0] counts [12];

    if (!$value$plusargs("ram_flip_ns=%f", flip_ns)) begin
      fail("parity: no +ram_flip_ns, so no upset would be injected");
      return;
    end
    // 64 pages in 64 different sets, one in way 0 of each
    build_common();
    bring_up(root_a, 0);
    for (int i = 0; i < PAGES; i++)
      pages.push_back(HOT_BASE + 36'(i));
    warm(pages);
    if ($realtime >= flip_ns) begin
      fail($sformatf("parity: the warm-up ended at %0.1f ns, after the upset at %0.1f ns", $realtime, flip_ns));
      return;
    end
    while ($realtime < flip_ns)
      @(posedge clk);
    wait_cycles(4);
    parity_injected = 1;
    clear_counters();

    // one page at a time: all four ways of its set fail, so each lookup misses and counts
    // one parity error, and its walk rewrites way 0
    foreach (pages[i])
      probe(i % 2, pages[i]);
    wait_idle("parity upset");
    read_counters(counts);
    if (counts[COUNT_MISSES] != PAGES || counts[COUNT_TLB_HITS] != 0 || counts[COUNT_PARITY] != PAGES ||
        counts[COUNT_WALKS] != PAGES)
      fail($sformatf("parity upset: %0d misses, %0d TLB hits, %0d parity errors and %0d walks, expected %0d, 0, %0d and %0d",
                     counts[COUNT_MISSES], counts[COUNT_TLB_HITS], counts[COUNT_PARITY], counts[COUNT_WALKS],
                     PAGES, PAGES, PAGES));
    check_counters("parity upset");

    // again, both ports at once: each page hits in its rewritten way and still counts the
    // three failing ways of its set
    clear_counters();
    foreach (pages[i])
      lookup(i % 2, pages[i]);
    wait_idle("parity after refill");
    read_counters(counts);
    if (counts[COUNT_TLB_HITS] != PAGES || counts[COUNT_MISSES] != 0 || counts[COUNT_PARITY] != PAGES)
      fail($sformatf("parity after refill: %0d TLB hits, %0d misses and %0d parity errors, expected %0d, 0 and %0d",
                     counts[COUNT_TLB_HITS], counts[COUNT_MISSES], counts[COUNT_PARITY], PAGES, PAGES));
    check_counters("parity after refill");

    // a core reset sweeps every row, so the upsets are gone and the counters start at zero
    core_reset(MIN_RESET);
    wait_init_done();
    parity_injected = 0;
    axi_expect(REG_COUNTER + 4 * COUNT_PARITY, 32'h0, 32'hFFFF_FFFF, "parity errors after core reset");
    write_root(root_a);
    foreach (pages[i])
      lookup(i % 2, pages[i]);
    wait_idle("parity after core reset");
    read_counters(counts);
    if (counts[COUNT_MISSES] != PAGES || counts[COUNT_PARITY] != 0)
      fail($sformatf("parity after core reset: %0d misses and %0d parity errors, expected %0d and 0",
                     counts[COUNT_MISSES], counts[COUNT_PARITY], PAGES));
    check_counters("parity after core reset");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "conflict": test_conflict();
      "walkers": test_walkers();
      "root": test_root();
      "core_reset": test_core_reset();
      "resets": test_resets();
      "faults": begin
        test_parity();
        test_faults();
      end
      "predictor": test_predictor();
      "flush": test_flush();
      "duplicate": test_duplicate();
      "random": test_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_bench();
  endtask

  // PORT ASSERTIONS
  a_fault_code_0: assert property (@(posedge clk) disable iff (!checks_on)
    lsu0_rsp_valid |-> lsu0_rsp_fault != 2'd3);
  a_fault_code_1: assert property (@(posedge clk) disable iff (!checks_on)
    lsu1_rsp_valid |-> lsu1_rsp_fault != 2'd3);
  a_fault_empty_0: assert property (@(posedge clk) disable iff (!checks_on)
    (lsu0_rsp_valid && lsu0_rsp_fault != 2'd0) |-> (lsu0_rsp_ppn == '0 && lsu0_rsp_perm == '0));
  a_fault_empty_1: assert property (@(posedge clk) disable iff (!checks_on)
    (lsu1_rsp_valid && lsu1_rsp_fault != 2'd0) |-> (lsu1_rsp_ppn == '0 && lsu1_rsp_perm == '0));
  a_l2_link: assert property (@(posedge clk) disable iff (!checks_on)
    l2_req_valid |-> l2_link_up);
  a_l2_id: assert property (@(posedge clk) disable iff (!checks_on)
    l2_req_valid |-> {1'b0, l2_req_id} < 5'(NUM_WALKERS));
  a_bresp: assert property (@(posedge clk) disable iff (!checks_on)
    axi_bvalid |-> axi_bresp == 2'b00);
  a_rresp: assert property (@(posedge clk) disable iff (!checks_on)
    axi_rvalid |-> axi_rresp == 2'b00);

endmodule
