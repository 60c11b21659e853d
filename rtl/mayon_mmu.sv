// Mayon-MMU top level: second-level TLB, prefetch buffer, page walkers and control.
module mayon_mmu
  import mayon_pkg::*;
#(
  parameter int NUM_WALKERS = 16
) (
  // CLOCK, RESETS AND TEST
  input  logic         clk,
  input  logic         clk_axi_phase,
  input  logic         rst_n,
  input  logic         axi_aresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // LOOKUP PORT 0
  input  logic         lsu0_req_valid,
  input  logic [35:0]  lsu0_req_vpn,
  input  logic [15:0]  lsu0_req_asid,
  input  logic [7:0]   lsu0_req_tag,
  output logic         lsu0_req_ready,
  output logic         lsu0_rsp_valid,
  output logic [7:0]   lsu0_rsp_tag,
  output logic [39:0]  lsu0_rsp_ppn,
  output logic [6:0]   lsu0_rsp_perm,
  output logic [1:0]   lsu0_rsp_fault,

  // LOOKUP PORT 1
  input  logic         lsu1_req_valid,
  input  logic [35:0]  lsu1_req_vpn,
  input  logic [15:0]  lsu1_req_asid,
  input  logic [7:0]   lsu1_req_tag,
  output logic         lsu1_req_ready,
  output logic         lsu1_rsp_valid,
  output logic [7:0]   lsu1_rsp_tag,
  output logic [39:0]  lsu1_rsp_ppn,
  output logic [6:0]   lsu1_rsp_perm,
  output logic [1:0]   lsu1_rsp_fault,

  // L2 WALK READS
  output logic         l2_link_up,
  output logic         l2_req_valid,
  output logic [45:0]  l2_req_addr,
  output logic [3:0]   l2_req_id,
  input  logic         l2_credit,
  input  logic         l2_rsp_valid,
  input  logic [3:0]   l2_rsp_id,
  input  logic         l2_rsp_beat,
  input  logic [255:0] l2_rsp_data,
  input  logic         l2_rsp_error,

  // AXI4-LITE CONTROL
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // CLOCKS AND RESETS
  logic clk_axi;
  logic rst_core_n;
  logic rst_axi_n;

  // CONTROL REGISTERS AND COMMANDS
  logic        enable;
  logic        prefetch_enable;
  logic        walk_cache_enable;
  logic [31:0] root_lo;
  logic [7:0]  root_hi;
  logic        flush_toggle;
  logic        predictor_toggle;
  logic        root_toggle;
  logic        clear_toggle;
  logic [3:0]  clear_index;

  // CORE CONTROL
  logic [39:0] root_ppn;
  logic        root_valid;
  logic        init_done;
  logic        flush_busy;
  logic        idle;
  logic        accept_enable;
  logic        link_enable;
  logic        sweep_active;
  logic [6:0]  sweep_row;
  logic        predictor_reset;
  logic [11:0] counter_clear;
  logic [11:0][31:0] counters;

  // LOOKUP TO MISS HANDLING
  logic [1:0]             miss_push_valid;
  lookup_req_t            miss_push_req [2];
  logic [4:0]             miss_free;
  logic [1:0]             walk_rsp_valid;
  logic [7:0]             walk_rsp_tag [2];
  xlate_t                 walk_rsp_xlate [2];
  logic [1:0]             walk_rsp_ready;
  logic [3:0]             fill_valid;
  fill_t                  fill_data [4];
  logic [3:0]             fill_ready;
  logic [3:0]             fill_written;
  logic [3:0]             fill_written_walker [4];
  logic [3:0]             fill_written_demand;
  logic [NUM_WALKERS-1:0] fill_pending;
  logic [3:0]             pb_hit_valid;
  logic [3:0]             pb_hit_dist [4];
  logic                   lookup_idle;
  logic                   miss_idle;
  logic [4:0]             busy_walkers;

  // EVENTS
  logic [1:0] ev_lookup;
  logic [1:0] ev_tlb_hit;
  logic [1:0] ev_pb_hit;
  logic [1:0] ev_miss;
  logic [2:0] ev_parity;
  logic [2:0] ev_tlb_fill;
  logic [2:0] ev_pb_fill;
  logic       ev_backlog;
  logic [1:0] ev_merge;
  logic [1:0] ev_walk;
  logic       ev_wc_hit;
  logic       ev_l2_read;

  // SCAN
  // The chains are stitched after synthesis, so scan_out has no driver of its own here.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  clock_reset u_clock_reset (
    .clk           (clk),
    .clk_axi_phase (clk_axi_phase),
    .rst_n         (rst_n),
    .axi_aresetn   (axi_aresetn),
    .test_mode     (test_mode),
    .clk_axi       (clk_axi),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n)
  );

  // The core control and the counters take the core reset one cycle late, like every unit, so
  // that the first sweep row reaches the banks after their own reset has ended.
  logic control_rst_n;

  always_ff @(posedge clk)
    control_rst_n <= rst_core_n;

  // CONTROL REGISTERS
  axi_slave u_axi (
    .clk_axi           (clk_axi),
    .rst_n             (rst_axi_n),
    .core_rst_n        (rst_core_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .enable            (enable),
    .prefetch_enable   (prefetch_enable),
    .walk_cache_enable (walk_cache_enable),
    .root_lo           (root_lo),
    .root_hi           (root_hi),
    .flush_toggle      (flush_toggle),
    .predictor_toggle  (predictor_toggle),
    .root_toggle       (root_toggle),
    .clear_toggle      (clear_toggle),
    .clear_index       (clear_index),
    .init_done         (init_done),
    .flush_busy        (flush_busy),
    .idle              (idle),
    .root_valid        (root_valid),
    .busy_walkers      (busy_walkers),
    .root_ppn          (root_ppn),
    .counters          (counters)
  );

  // CORE CONTROL
  core_control u_core_control (
    .clk              (clk),
    .rst_n            (control_rst_n),
    .axi_rst_n        (rst_axi_n),
    .enable           (enable),
    .root_lo          (root_lo),
    .root_hi          (root_hi),
    .flush_toggle     (flush_toggle),
    .predictor_toggle (predictor_toggle),
    .root_toggle      (root_toggle),
    .clear_toggle     (clear_toggle),
    .clear_index      (clear_index),
    .lookup_idle      (lookup_idle),
    .miss_idle        (miss_idle),
    .root_ppn         (root_ppn),
    .root_valid       (root_valid),
    .init_done        (init_done),
    .flush_busy       (flush_busy),
    .idle             (idle),
    .accept_enable    (accept_enable),
    .link_enable      (link_enable),
    .sweep_active     (sweep_active),
    .sweep_row        (sweep_row),
    .predictor_reset  (predictor_reset),
    .counter_clear    (counter_clear)
  );

  // EVENT COUNTERS
  event_counters u_counters (
    .clk           (clk),
    .rst_n         (control_rst_n),
    .scan_en       (scan_en),
    .ev_lookup     (ev_lookup),
    .ev_tlb_hit    (ev_tlb_hit),
    .ev_pb_hit     (ev_pb_hit),
    .ev_miss       (ev_miss),
    .ev_merge      (ev_merge),
    .ev_walk       (ev_walk),
    .ev_wc_hit     (ev_wc_hit),
    .ev_l2_read    (ev_l2_read),
    .ev_tlb_fill   (ev_tlb_fill),
    .ev_pb_fill    (ev_pb_fill),
    .ev_parity     (ev_parity),
    .ev_backlog    (ev_backlog),
    .counter_clear (counter_clear),
    .counters      (counters)
  );

  // LOOKUP PATH
  lookup_unit #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_lookup (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .lsu0_req_valid      (lsu0_req_valid),
    .lsu0_req_vpn        (lsu0_req_vpn),
    .lsu0_req_asid       (lsu0_req_asid),
    .lsu0_req_tag        (lsu0_req_tag),
    .lsu0_req_ready      (lsu0_req_ready),
    .lsu0_rsp_valid      (lsu0_rsp_valid),
    .lsu0_rsp_tag        (lsu0_rsp_tag),
    .lsu0_rsp_ppn        (lsu0_rsp_ppn),
    .lsu0_rsp_perm       (lsu0_rsp_perm),
    .lsu0_rsp_fault      (lsu0_rsp_fault),
    .lsu1_req_valid      (lsu1_req_valid),
    .lsu1_req_vpn        (lsu1_req_vpn),
    .lsu1_req_asid       (lsu1_req_asid),
    .lsu1_req_tag        (lsu1_req_tag),
    .lsu1_req_ready      (lsu1_req_ready),
    .lsu1_rsp_valid      (lsu1_rsp_valid),
    .lsu1_rsp_tag        (lsu1_rsp_tag),
    .lsu1_rsp_ppn        (lsu1_rsp_ppn),
    .lsu1_rsp_perm       (lsu1_rsp_perm),
    .lsu1_rsp_fault      (lsu1_rsp_fault),
    .accept_enable       (accept_enable),
    .sweep_active        (sweep_active),
    .sweep_row           (sweep_row),
    .miss_push_valid     (miss_push_valid),
    .miss_push_req       (miss_push_req),
    .miss_free           (miss_free),
    .walk_rsp_valid      (walk_rsp_valid),
    .walk_rsp_tag        (walk_rsp_tag),
    .walk_rsp_xlate      (walk_rsp_xlate),
    .walk_rsp_ready      (walk_rsp_ready),
    .fill_valid          (fill_valid),
    .fill_data           (fill_data),
    .fill_ready          (fill_ready),
    .fill_written        (fill_written),
    .fill_written_walker (fill_written_walker),
    .fill_written_demand (fill_written_demand),
    .fill_pending        (fill_pending),
    .pb_hit_valid        (pb_hit_valid),
    .pb_hit_dist         (pb_hit_dist),
    .lookup_idle         (lookup_idle),
    .ev_lookup           (ev_lookup),
    .ev_tlb_hit          (ev_tlb_hit),
    .ev_pb_hit           (ev_pb_hit),
    .ev_miss             (ev_miss),
    .ev_parity           (ev_parity),
    .ev_tlb_fill         (ev_tlb_fill),
    .ev_pb_fill          (ev_pb_fill),
    .ev_backlog          (ev_backlog)
  );

  // MISS HANDLING
  miss_unit #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_miss (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .miss_push_valid     (miss_push_valid),
    .miss_push_req       (miss_push_req),
    .miss_free           (miss_free),
    .walk_rsp_valid      (walk_rsp_valid),
    .walk_rsp_tag        (walk_rsp_tag),
    .walk_rsp_xlate      (walk_rsp_xlate),
    .walk_rsp_ready      (walk_rsp_ready),
    .fill_valid          (fill_valid),
    .fill_data           (fill_data),
    .fill_ready          (fill_ready),
    .fill_written        (fill_written),
    .fill_written_walker (fill_written_walker),
    .fill_written_demand (fill_written_demand),
    .fill_pending        (fill_pending),
    .pb_hit_valid        (pb_hit_valid),
    .pb_hit_dist         (pb_hit_dist),
    .sweep_active        (sweep_active),
    .sweep_row           (sweep_row),
    .root_ppn            (root_ppn),
    .prefetch_enable     (prefetch_enable),
    .walk_cache_enable   (walk_cache_enable),
    .predictor_reset     (predictor_reset),
    .link_enable         (link_enable),
    .miss_idle           (miss_idle),
    .busy_walkers        (busy_walkers),
    .l2_link_up          (l2_link_up),
    .l2_req_valid        (l2_req_valid),
    .l2_req_addr         (l2_req_addr),
    .l2_req_id           (l2_req_id),
    .l2_credit           (l2_credit),
    .l2_rsp_valid        (l2_rsp_valid),
    .l2_rsp_id           (l2_rsp_id),
    .l2_rsp_beat         (l2_rsp_beat),
    .l2_rsp_data         (l2_rsp_data),
    .l2_rsp_error        (l2_rsp_error),
    .ev_merge            (ev_merge),
    .ev_walk             (ev_walk),
    .ev_wc_hit           (ev_wc_hit),
    .ev_l2_read          (ev_l2_read)
  );

endmodule
