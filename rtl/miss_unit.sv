// Miss side of the MMU: miss queue, walk table, walkers, walk cache, L2 port, fill arbiters and predictor.
module miss_unit
  import mayon_pkg::*;
#(
  parameter int NUM_WALKERS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // MISSES FROM THE LOOKUP UNIT
  input  logic [1:0]             miss_push_valid,
  input  lookup_req_t            miss_push_req [2],
  output logic [4:0]             miss_free,

  // WALK RESPONSES
  output logic [1:0]             walk_rsp_valid,
  output logic [TAG_W-1:0]       walk_rsp_tag [2],
  output xlate_t                 walk_rsp_xlate [2],
  input  logic [1:0]             walk_rsp_ready,

  // FILLS
  output logic [NUM_BANKS-1:0]   fill_valid,
  output fill_t                  fill_data [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]   fill_ready,
  input  logic [NUM_BANKS-1:0]   fill_written,
  input  logic [3:0]             fill_written_walker [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]   fill_written_demand,
  output logic [NUM_WALKERS-1:0] fill_pending,

  // PREDICTOR TRAINING
  input  logic [NUM_BANKS-1:0]   pb_hit_valid,
  input  logic [3:0]             pb_hit_dist [NUM_BANKS],

  // CONTROL
  input  logic                   sweep_active,
  input  logic [6:0]             sweep_row,
  input  logic [PPN_W-1:0]       root_ppn,
  input  logic                   prefetch_enable,
  input  logic                   walk_cache_enable,
  input  logic                   predictor_reset,
  input  logic                   link_enable,
  output logic                   miss_idle,
  output logic [4:0]             busy_walkers,

  // L2 PINS
  output logic                   l2_link_up,
  output logic                   l2_req_valid,
  output logic [L2_ADDR_W-1:0]   l2_req_addr,
  output logic [3:0]             l2_req_id,
  input  logic                   l2_credit,
  input  logic                   l2_rsp_valid,
  input  logic [3:0]             l2_rsp_id,
  input  logic                   l2_rsp_beat,
  input  logic [255:0]           l2_rsp_data,
  input  logic                   l2_rsp_error,

  // EVENTS
  output logic [1:0]             ev_merge,
  output logic [1:0]             ev_walk,
  output logic                   ev_wc_hit,
  output logic                   ev_l2_read
);

  localparam int N = NUM_WALKERS;

  // MISS QUEUE TO WALK TABLE
  logic [1:0]           head_valid;
  lookup_req_t          head_req [2];
  logic [1:0]           pop;
  logic                 queue_empty;

  // WALK TABLE TO WALKERS
  logic [N-1:0]         walker_start;
  logic [N-1:0]         walker_retire;
  logic [N-1:0]         walker_busy;
  logic [VPN_W-1:0]     walker_vpn [N];
  logic [26:0]          walker_prefix [N];
  logic [ASID_W-1:0]    walker_asid [N];
  logic [N-1:0]         result_valid;
  xlate_t               result_xlate [N];
  logic [N-1:0]         walker_quiet;

  // WALK CACHE
  logic [N-1:0]         wc_request;
  logic [N-1:0]         wc_fill;
  logic [N-1:0]         wc_level;
  logic [PPN_W-1:0]     wc_ppn [N];
  logic [N-1:0]         wc_grant;
  logic                 wc_rsp_valid;
  logic [3:0]           wc_rsp_walker;
  logic                 wc_rsp_hit;
  logic [PPN_W-1:0]     wc_rsp_ppn;
  logic                 wc_fill_busy;

  // L2
  logic [N-1:0]         l2_request;
  logic [L2_ADDR_W-1:0] l2_address [N];
  logic [N-1:0]         l2_grant;
  logic                 rsp_valid;
  logic [3:0]           rsp_id;
  logic                 rsp_beat;
  logic [255:0]         rsp_data;
  logic                 rsp_error;

  // PREDICTOR
  logic [N-1:0]         leaf_request;
  logic [N-1:0]         leaf_grant;
  logic                 leaf_forced;
  logic [15:0]          harvest_enable;

  // FILLS
  logic [3:0]           walker_fill_request [N];
  fill_t                walker_fill_offer [N][NUM_BANKS];
  logic [3:0]           walker_fill_grant [N];
  logic [N-1:0]         bank_request [NUM_BANKS];
  fill_t                bank_offer [NUM_BANKS][N];
  logic [N-1:0]         bank_grant [NUM_BANKS];

  // STATUS
  logic                 miss_idle_q;
  logic [4:0]           busy_count;
  logic [4:0]           busy_walkers_q;

  // LOCAL RESETS
  // The core reset is registered once for each walker, once for the walk table and once for the
  // walk cache, L2 port and fill arbiters, so that no net carries it to every flop in one cycle.
  logic centre_rst_n;
  logic south_rst_n;
  logic [N-1:0] walker_rst_n;

  always_ff @(posedge clk)
    centre_rst_n <= rst_n;

  always_ff @(posedge clk)
    south_rst_n <= rst_n;

  always_ff @(posedge clk)
    walker_rst_n <= {N{rst_n}};

  // MISS QUEUE
  miss_queue u_miss_queue (
    .clk        (clk),
    .rst_n      (centre_rst_n),
    .scan_en    (scan_en),
    .push_valid (miss_push_valid),
    .push_req   (miss_push_req),
    .head_valid (head_valid),
    .head_req   (head_req),
    .pop        (pop),
    .miss_free  (miss_free),
    .empty      (queue_empty)
  );

  // WALK TABLE
  walk_table #(
    .NUM_WALKERS (N)
  ) u_walk_table (
    .clk            (clk),
    .rst_n          (centre_rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_req       (head_req),
    .pop            (pop),
    .walker_start   (walker_start),
    .walker_retire  (walker_retire),
    .walker_busy    (walker_busy),
    .walker_vpn     (walker_vpn),
    .walker_asid    (walker_asid),
    .result_valid   (result_valid),
    .result_xlate   (result_xlate),
    .walker_quiet   (walker_quiet),
    .walk_rsp_valid (walk_rsp_valid),
    .walk_rsp_tag   (walk_rsp_tag),
    .walk_rsp_xlate (walk_rsp_xlate),
    .walk_rsp_ready (walk_rsp_ready),
    .ev_merge       (ev_merge),
    .ev_walk        (ev_walk)
  );

  // WALKERS
  for (genvar i = 0; i < N; i++) begin : g_walker
    page_walker #(
      .WALKER_ID (i)
    ) u_walker (
      .clk                 (clk),
      .rst_n               (walker_rst_n[i]),
      .scan_en             (scan_en),
      .start               (walker_start[i]),
      .retire              (walker_retire[i]),
      .vpn                 (walker_vpn[i]),
      .asid                (walker_asid[i]),
      .result_valid        (result_valid[i]),
      .result              (result_xlate[i]),
      .quiet               (walker_quiet[i]),
      .root_ppn            (root_ppn),
      .walk_cache_enable   (walk_cache_enable),
      .prefetch_enable     (prefetch_enable),
      .wc_request          (wc_request[i]),
      .wc_fill             (wc_fill[i]),
      .wc_level            (wc_level[i]),
      .wc_ppn              (wc_ppn[i]),
      .wc_grant            (wc_grant[i]),
      .wc_rsp_valid        (wc_rsp_valid),
      .wc_rsp_walker       (wc_rsp_walker),
      .wc_rsp_hit          (wc_rsp_hit),
      .wc_rsp_ppn          (wc_rsp_ppn),
      .l2_request          (l2_request[i]),
      .l2_address          (l2_address[i]),
      .l2_grant            (l2_grant[i]),
      .l2_rsp_valid        (rsp_valid),
      .l2_rsp_id           (rsp_id),
      .l2_rsp_beat         (rsp_beat),
      .l2_rsp_data         (rsp_data),
      .l2_rsp_error        (rsp_error),
      .leaf_request        (leaf_request[i]),
      .leaf_grant          (leaf_grant[i]),
      .leaf_forced         (leaf_forced),
      .harvest_enable      (harvest_enable),
      .fill_request        (walker_fill_request[i]),
      .fill_offer          (walker_fill_offer[i]),
      .fill_grant          (walker_fill_grant[i]),
      .fill_written        (fill_written),
      .fill_written_walker (fill_written_walker),
      .fill_written_demand (fill_written_demand),
      .fill_pending        (fill_pending[i])
    );

    assign walker_prefix[i] = walker_vpn[i][35:9];

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      assign bank_request[b][i] = walker_fill_request[i][b];
      assign bank_offer[b][i] = walker_fill_offer[i][b];
      assign walker_fill_grant[i][b] = bank_grant[b][i];
    end
  end

  // WALK CACHE
  walk_cache #(
    .NUM_WALKERS (N)
  ) u_walk_cache (
    .clk           (clk),
    .rst_n         (south_rst_n),
    .scan_en       (scan_en),
    .sweep_active  (sweep_active),
    .sweep_row     (sweep_row),
    .request       (wc_request),
    .request_fill  (wc_fill),
    .request_level (wc_level),
    .request_ppn   (wc_ppn),
    .walker_prefix (walker_prefix),
    .walker_asid   (walker_asid),
    .grant         (wc_grant),
    .rsp_valid     (wc_rsp_valid),
    .rsp_walker    (wc_rsp_walker),
    .rsp_hit       (wc_rsp_hit),
    .rsp_ppn       (wc_rsp_ppn),
    .fill_busy     (wc_fill_busy),
    .ev_wc_hit     (ev_wc_hit)
  );

  // L2 PORT
  l2_port #(
    .NUM_WALKERS (N)
  ) u_l2_port (
    .clk             (clk),
    .rst_n           (south_rst_n),
    .scan_en         (scan_en),
    .link_enable     (link_enable),
    .request         (l2_request),
    .request_address (l2_address),
    .grant           (l2_grant),
    .rsp_valid       (rsp_valid),
    .rsp_id          (rsp_id),
    .rsp_beat        (rsp_beat),
    .rsp_data        (rsp_data),
    .rsp_error       (rsp_error),
    .l2_link_up      (l2_link_up),
    .l2_req_valid    (l2_req_valid),
    .l2_req_addr     (l2_req_addr),
    .l2_req_id       (l2_req_id),
    .l2_credit       (l2_credit),
    .l2_rsp_valid    (l2_rsp_valid),
    .l2_rsp_id       (l2_rsp_id),
    .l2_rsp_beat     (l2_rsp_beat),
    .l2_rsp_data     (l2_rsp_data),
    .l2_rsp_error    (l2_rsp_error),
    .ev_l2_read      (ev_l2_read)
  );

  // FILL ARBITERS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_fill_arb
    fill_arbiter #(
      .NUM_WALKERS (N)
    ) u_fill_arb (
      .clk        (clk),
      .rst_n      (south_rst_n),
      .scan_en    (scan_en),
      .request    (bank_request[b]),
      .offer      (bank_offer[b]),
      .grant      (bank_grant[b]),
      .fill_valid (fill_valid[b]),
      .fill_data  (fill_data[b]),
      .fill_ready (fill_ready[b])
    );
  end

  // PREDICTOR
  predictor #(
    .NUM_WALKERS (N)
  ) u_predictor (
    .clk             (clk),
    .rst_n           (centre_rst_n),
    .predictor_reset (predictor_reset),
    .pb_hit_valid    (pb_hit_valid),
    .pb_hit_dist     (pb_hit_dist),
    .leaf_request    (leaf_request),
    .leaf_grant      (leaf_grant),
    .leaf_forced     (leaf_forced),
    .harvest_enable  (harvest_enable)
  );

  // STATUS
  // Idle also counts this cycle's pushes and every fill or response still held on the miss side,
  // so that idle never shows while a request crosses between the units.
  always_comb begin
    busy_count = '0;
    for (int i = 0; i < N; i++)
      busy_count = busy_count + {4'd0, walker_busy[i]};
  end

  always_ff @(posedge clk)
    if (!centre_rst_n) begin
      miss_idle_q <= 1'b1;
      busy_walkers_q <= '0;
    end
    else begin
      miss_idle_q <= ~|miss_push_valid & queue_empty & ~|walker_busy & ~|fill_valid & ~wc_fill_busy & ~|walk_rsp_valid;
      busy_walkers_q <= busy_count;
    end

  assign miss_idle = miss_idle_q;
  assign busy_walkers = busy_walkers_q;

endmodule
