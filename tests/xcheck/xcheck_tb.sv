module xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;

  // CLOCK, RESETS AND TEST
  logic         clk = 1'b0;
  logic         clk_axi_phase = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_aresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // LOOKUP PORTS
  logic         lsu0_req_valid = 1'b0;
  logic [35:0]  lsu0_req_vpn = '0;
  logic [15:0]  lsu0_req_asid = '0;
  logic [7:0]   lsu0_req_tag = '0;
  logic         lsu0_req_ready;
  logic         lsu0_rsp_valid;
  logic [7:0]   lsu0_rsp_tag;
  logic [39:0]  lsu0_rsp_ppn;
  logic [6:0]   lsu0_rsp_perm;
  logic [1:0]   lsu0_rsp_fault;
  logic         lsu1_req_valid = 1'b0;
  logic [35:0]  lsu1_req_vpn = '0;
  logic [15:0]  lsu1_req_asid = '0;
  logic [7:0]   lsu1_req_tag = '0;
  logic         lsu1_req_ready;
  logic         lsu1_rsp_valid;
  logic [7:0]   lsu1_rsp_tag;
  logic [39:0]  lsu1_rsp_ppn;
  logic [6:0]   lsu1_rsp_perm;
  logic [1:0]   lsu1_rsp_fault;

  // L2 PORT, NO CREDITS GRANTED
  logic         l2_link_up;
  logic         l2_req_valid;
  logic [45:0]  l2_req_addr;
  logic [3:0]   l2_req_id;
  logic         l2_credit = 1'b0;
  logic         l2_rsp_valid = 1'b0;
  logic [3:0]   l2_rsp_id = '0;
  logic         l2_rsp_beat = 1'b0;
  logic [255:0] l2_rsp_data = '0;
  logic         l2_rsp_error = 1'b0;

  // AXI4-LITE
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = 4'hf;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  int errors = 0;
  int checked_cycles = 0;
  int accepted = 0;
  bit checking = 1'b0;
  bit lookups_on = 1'b0;
  logic taken_0 = 1'b0;
  logic taken_1 = 1'b0;

  mayon_mmu u_dut (.*);

  // CLOCKS
  // The phase input alternates every core cycle, so clk_axi runs at half the core rate.
  always #5 clk = ~clk;

  always @(negedge clk)
    clk_axi_phase <= ~clk_axi_phase;

  // UNKNOWN CHECK
  task automatic expect_known(input logic value, input string name);
    if ($isunknown(value)) begin
      errors++;
      $error("%s is unknown at %0t", name, $time);
    end
  endtask

  always @(negedge clk) begin
    #1;
    if (checking) begin
      checked_cycles++;
      expect_known(lsu0_req_ready, "lsu0_req_ready");
      expect_known(lsu1_req_ready, "lsu1_req_ready");
      expect_known(lsu0_rsp_valid, "lsu0_rsp_valid");
      expect_known(lsu1_rsp_valid, "lsu1_rsp_valid");
      if (lsu0_rsp_valid === 1'b1)
        expect_known(^{lsu0_rsp_tag, lsu0_rsp_ppn, lsu0_rsp_perm, lsu0_rsp_fault}, "lsu0 response fields");
      if (lsu1_rsp_valid === 1'b1)
        expect_known(^{lsu1_rsp_tag, lsu1_rsp_ppn, lsu1_rsp_perm, lsu1_rsp_fault}, "lsu1 response fields");
      expect_known(l2_link_up, "l2_link_up");
      expect_known(l2_req_valid, "l2_req_valid");
      if (l2_req_valid === 1'b1)
        expect_known(^{l2_req_addr, l2_req_id}, "l2 request fields");
      expect_known(axi_awready, "axi_awready");
      expect_known(axi_wready, "axi_wready");
      expect_known(axi_bvalid, "axi_bvalid");
      expect_known(axi_arready, "axi_arready");
      expect_known(axi_rvalid, "axi_rvalid");
      if (axi_bvalid === 1'b1)
        expect_known(^axi_bresp, "axi_bresp");
      if (axi_rvalid === 1'b1)
        expect_known(^{axi_rdata, axi_rresp}, "axi_rdata and axi_rresp");
    end
    taken_0 = lsu0_req_valid & lsu0_req_ready;
    taken_1 = lsu1_req_valid & lsu1_req_ready;
    if (taken_0)
      accepted++;
    if (taken_1)
      accepted++;
  end

  // LOOKUP TRAFFIC
  // A request is held until it is taken, and a new one follows only while traffic is on.
  always @(negedge clk) begin
    #2;
    if (taken_0 || !lsu0_req_valid) begin
      lsu0_req_valid = lookups_on;
      lsu0_req_vpn = {$urandom, $urandom} & 36'hF_FFFF_FFFF;
      lsu0_req_asid = 16'h0001;
      lsu0_req_tag = lsu0_req_tag + 8'd1;
    end
    if (taken_1 || !lsu1_req_valid) begin
      lsu1_req_valid = lookups_on;
      lsu1_req_vpn = {$urandom, $urandom} & 36'hF_FFFF_FFFF;
      lsu1_req_asid = 16'h0001;
      lsu1_req_tag = lsu1_req_tag + 8'd1;
    end
  end

  // AXI MASTER
  // Ready is high for exactly one control cycle, and the transfer is taken when it falls.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int guard = 0;
    @(negedge clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    while (axi_awready !== 1'b1 && guard < 100) begin
      @(negedge clk);
      guard++;
    end
    while (axi_awready === 1'b1 && guard < 100) begin
      @(negedge clk);
      guard++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (axi_bvalid !== 1'b1 && guard < 100) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 100) begin
      errors++;
      $error("write to %h did not complete", address);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int guard = 0;
    @(negedge clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (axi_arready !== 1'b1 && guard < 100) begin
      @(negedge clk);
      guard++;
    end
    while (axi_arready === 1'b1 && guard < 100) begin
      @(negedge clk);
      guard++;
    end
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && guard < 100) begin
      @(negedge clk);
      guard++;
    end
    data = axi_rdata;
    if (guard >= 100) begin
      errors++;
      $error("read of %h did not complete", address);
    end
  endtask

  // SEQUENCE
  logic [31:0] read_data;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    checking = 1'b1;

    axi_write(12'h008, 32'h0000_1000);
    axi_write(12'h00C, 32'h0000_0000);
    axi_write(12'h000, 32'h0000_0007);
    repeat (140) @(negedge clk);

    axi_read(12'h004, read_data);
    if (read_data[0] !== 1'b1 || read_data[3] !== 1'b1) begin
      errors++;
      $error("STATUS %h: init_done and root_valid expected", read_data);
    end

    lookups_on = 1'b1;
    repeat (60) @(negedge clk);
    lookups_on = 1'b0;

    axi_read(12'h040, read_data);
    axi_read(12'h070, read_data);
    axi_read(12'h000, read_data);

    while (checked_cycles < RUN_CYCLES)
      @(negedge clk);

    if (accepted == 0) begin
      errors++;
      $error("no lookup was accepted, so the response checks saw nothing");
    end

    if (errors == 0)
      $display("xcheck passed: %0d cycles checked, %0d lookups accepted", checked_cycles, accepted);
    else
      $display("xcheck failed: %0d errors", errors);
    $finish;
  end

  initial begin
    #((RESET_CYCLES + RUN_CYCLES + 2000) * 10);
    $error("time limit reached");
    $finish;
  end

endmodule
