// AXI4-Lite slave and control registers on the divided control clock.
module axi_slave (
  input  logic              clk_axi,
  input  logic              rst_n,              // synchronised control reset
  input  logic              core_rst_n,         // synchronised core reset, clears the command toggles

  // AXI4-LITE
  input  logic              axi_awvalid,
  output logic              axi_awready,
  input  logic [11:0]       axi_awaddr,
  input  logic              axi_wvalid,
  output logic              axi_wready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  output logic [1:0]        axi_bresp,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  input  logic [11:0]       axi_araddr,
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,

  // CONTROL REGISTERS
  output logic              enable,
  output logic              prefetch_enable,
  output logic              walk_cache_enable,
  output logic [31:0]       root_lo,
  output logic [7:0]        root_hi,

  // COMMAND TOGGLES TOWARD THE CORE DOMAIN
  output logic              flush_toggle,
  output logic              predictor_toggle,
  output logic              root_toggle,
  output logic              clear_toggle,
  output logic [3:0]        clear_index,

  // CORE DOMAIN STATE FOR READS
  input  logic              init_done,
  input  logic              flush_busy,
  input  logic              idle,
  input  logic              root_valid,
  input  logic [4:0]        busy_walkers,
  input  logic [39:0]       root_ppn,
  input  logic [11:0][31:0] counters
);

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_ROOT_LO = 10'h002;
  localparam logic [9:0] WORD_ROOT_HI = 10'h003;
  localparam logic [5:0] COUNTER_BLOCK = 6'h01;   // word offsets 0x10 to 0x1F
  localparam int NUM_COUNTERS = 12;

  localparam int CTRL_ENABLE = 0;
  localparam int CTRL_PREFETCH = 1;
  localparam int CTRL_WALK_CACHE = 2;
  localparam int CTRL_FLUSH = 3;
  localparam int CTRL_PREDICTOR_RESET = 6;

  logic        write_ready_q;
  logic        write_start;
  logic        write_fire;
  logic [9:0]  write_word_q;
  logic [31:0] write_data_q;
  logic        bvalid_q;

  logic        read_ready_q;
  logic        read_start;
  logic        read_fire;
  logic [9:0]  read_word_q;
  logic [31:0] read_value;
  logic [31:0] rdata_q;
  logic        rvalid_q;

  logic        write_ctrl;
  logic        write_root_lo;
  logic        write_root_hi;
  logic        write_counter;
  logic        command_rst_n;

  // WRITE CHANNELS
  // AW and W are accepted in the same cycle, so ready is raised one cycle after both valids are seen.
  // The valids must then still be high, which the protocol guarantees.
  assign write_start = axi_awvalid & axi_wvalid & ~write_ready_q & ~bvalid_q;
  assign write_fire = write_ready_q;

  always_ff @(posedge clk_axi)
    if (!rst_n)
      write_ready_q <= 1'b0;
    else
      write_ready_q <= write_start;

  always_ff @(posedge clk_axi)
    if (!rst_n)
      write_word_q <= '0;
    else if (write_start)
      write_word_q <= axi_awaddr[11:2];

  always_ff @(posedge clk_axi)
    if (!rst_n)
      write_data_q <= '0;
    else if (write_start)
      write_data_q <= axi_wdata;

  always_ff @(posedge clk_axi)
    if (!rst_n)
      bvalid_q <= 1'b0;
    else if (write_fire)
      bvalid_q <= 1'b1;
    else if (axi_bready)
      bvalid_q <= 1'b0;

  assign axi_awready = write_ready_q;
  assign axi_wready = write_ready_q;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = 2'b00;

  // WRITE DECODE
  assign write_ctrl = write_fire & (write_word_q == WORD_CTRL);
  assign write_root_lo = write_fire & (write_word_q == WORD_ROOT_LO);
  assign write_root_hi = write_fire & (write_word_q == WORD_ROOT_HI);
  assign write_counter = write_fire & (write_word_q[9:4] == COUNTER_BLOCK);

  // CTRL
  always_ff @(posedge clk_axi)
    if (!rst_n)
      enable <= 1'b0;
    else if (write_ctrl)
      enable <= write_data_q[CTRL_ENABLE];

  always_ff @(posedge clk_axi)
    if (!rst_n)
      prefetch_enable <= 1'b1;
    else if (write_ctrl)
      prefetch_enable <= write_data_q[CTRL_PREFETCH];

  always_ff @(posedge clk_axi)
    if (!rst_n)
      walk_cache_enable <= 1'b1;
    else if (write_ctrl)
      walk_cache_enable <= write_data_q[CTRL_WALK_CACHE];

  // ROOT STAGING
  always_ff @(posedge clk_axi)
    if (!rst_n)
      root_lo <= '0;
    else if (write_root_lo)
      root_lo <= write_data_q;

  always_ff @(posedge clk_axi)
    if (!rst_n)
      root_hi <= '0;
    else if (write_root_hi)
      root_hi <= write_data_q[7:0];

  always_ff @(posedge clk_axi)
    if (!rst_n)
      clear_index <= '0;
    else if (write_counter)
      clear_index <= write_word_q[3:0];

  // COMMAND TOGGLES
  // The core reset clears the copies in the core domain, so it clears the toggles too.
  // Otherwise a toggle left at one would look like a new command when the core reset ends.
  assign command_rst_n = rst_n & core_rst_n;

  always_ff @(posedge clk_axi)
    if (!command_rst_n)
      flush_toggle <= 1'b0;
    else if (write_ctrl & write_data_q[CTRL_FLUSH])
      flush_toggle <= ~flush_toggle;

  always_ff @(posedge clk_axi)
    if (!command_rst_n)
      predictor_toggle <= 1'b0;
    else if (write_ctrl & write_data_q[CTRL_PREDICTOR_RESET])
      predictor_toggle <= ~predictor_toggle;

  always_ff @(posedge clk_axi)
    if (!command_rst_n)
      root_toggle <= 1'b0;
    else if (write_root_hi)
      root_toggle <= ~root_toggle;

  always_ff @(posedge clk_axi)
    if (!command_rst_n)
      clear_toggle <= 1'b0;
    else if (write_counter)
      clear_toggle <= ~clear_toggle;

  // READ CHANNELS
  assign read_start = axi_arvalid & ~read_ready_q & ~rvalid_q;
  assign read_fire = read_ready_q;

  always_ff @(posedge clk_axi)
    if (!rst_n)
      read_ready_q <= 1'b0;
    else
      read_ready_q <= read_start;

  always_ff @(posedge clk_axi)
    if (!rst_n)
      read_word_q <= '0;
    else if (read_start)
      read_word_q <= axi_araddr[11:2];

  // READ MUX
  always_comb begin
    read_value = '0;
    if (read_word_q == WORD_CTRL) begin
      read_value[CTRL_ENABLE] = enable;
      read_value[CTRL_PREFETCH] = prefetch_enable;
      read_value[CTRL_WALK_CACHE] = walk_cache_enable;
    end
    if (read_word_q == WORD_STATUS) begin
      read_value[0] = init_done;
      read_value[1] = flush_busy;
      read_value[2] = idle;
      read_value[3] = root_valid;
      read_value[12:8] = busy_walkers;
    end
    if (read_word_q == WORD_ROOT_LO)
      read_value = root_ppn[31:0];
    if (read_word_q == WORD_ROOT_HI)
      read_value[7:0] = root_ppn[39:32];
    if ((read_word_q[9:4] == COUNTER_BLOCK) && (read_word_q[3:0] < 4'(NUM_COUNTERS)))
      read_value = counters[read_word_q[3:0]];
  end

  always_ff @(posedge clk_axi)
    if (!rst_n)
      rdata_q <= '0;
    else if (read_fire)
      rdata_q <= read_value;

  always_ff @(posedge clk_axi)
    if (!rst_n)
      rvalid_q <= 1'b0;
    else if (read_fire)
      rvalid_q <= 1'b1;
    else if (axi_rready)
      rvalid_q <= 1'b0;

  assign axi_arready = read_ready_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rdata = rdata_q;
  assign axi_rresp = 2'b00;

endmodule
