`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096; // longest chain looked for
  localparam int SETTLE = 64;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // DESIGN IN SHIFT MODE
  mayon_mmu dut (
    .clk            (clk),
    .clk_axi_phase  (1'b0),
    .rst_n          (1'b1),
    .axi_aresetn    (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lsu0_req_valid (1'b0),
    .lsu0_req_vpn   ('0),
    .lsu0_req_asid  ('0),
    .lsu0_req_tag   ('0),
    .lsu0_req_ready (),
    .lsu0_rsp_valid (),
    .lsu0_rsp_tag   (),
    .lsu0_rsp_ppn   (),
    .lsu0_rsp_perm  (),
    .lsu0_rsp_fault (),
    .lsu1_req_valid (1'b0),
    .lsu1_req_vpn   ('0),
    .lsu1_req_asid  ('0),
    .lsu1_req_tag   ('0),
    .lsu1_req_ready (),
    .lsu1_rsp_valid (),
    .lsu1_rsp_tag   (),
    .lsu1_rsp_ppn   (),
    .lsu1_rsp_perm  (),
    .lsu1_rsp_fault (),
    .l2_link_up     (),
    .l2_req_valid   (),
    .l2_req_addr    (),
    .l2_req_id      (),
    .l2_credit      (1'b0),
    .l2_rsp_valid   (1'b0),
    .l2_rsp_id      ('0),
    .l2_rsp_beat    (1'b0),
    .l2_rsp_data    ('0),
    .l2_rsp_error   (1'b0),
    .axi_awvalid    (1'b0),
    .axi_awaddr     ('0),
    .axi_awready    (),
    .axi_wvalid     (1'b0),
    .axi_wdata      ('0),
    .axi_wstrb      ('0),
    .axi_wready     (),
    .axi_bvalid     (),
    .axi_bresp      (),
    .axi_bready     (1'b0),
    .axi_arvalid    (1'b0),
    .axi_araddr     ('0),
    .axi_arready    (),
    .axi_rvalid     (),
    .axi_rdata      (),
    .axi_rresp      (),
    .axi_rready     (1'b0)
  );

  // Inputs change on the falling edge, and outputs are sampled there, after the rising edge
  // that shifted them.
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] seen);
    scan_in = value;
    @(posedge clk);
    @(negedge clk);
    seen = scan_out;
  endtask

  logic [CHAINS-1:0] seen;
  logic [CHAINS-1:0] idle;
  logic [CHAINS-1:0] pattern [2 * MAX_LENGTH];
  int length [CHAINS];
  int errors [CHAINS];
  int longest;
  int shortest;
  int total;
  int failed;

  initial begin
    @(negedge clk);

    // FLUSH
    // Every stage inverts, so a chain fed zeros settles at the parity of its length.
    for (int cycle = 0; cycle < MAX_LENGTH; cycle++)
      shift('0, seen);
    idle = seen;
    for (int cycle = 0; cycle < SETTLE; cycle++) begin
      shift('0, seen);
      if (seen != idle) begin
        $display("scan shift: FAIL outputs still move after %0d flush cycles", MAX_LENGTH);
        $finish;
      end
    end

    // LENGTH BY A SINGLE MARKER
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = 0;
    for (int cycle = 1; cycle <= MAX_LENGTH; cycle++) begin
      shift(cycle == 1 ? '1 : '0, seen);
      for (int chain = 0; chain < CHAINS; chain++)
        if (length[chain] == 0 && seen[chain] != idle[chain])
          length[chain] = cycle;
    end

    failed = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("chain %0d: no marker at scan_out[%0d] within %0d cycles", chain, chain,
                 MAX_LENGTH);
        failed++;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (failed != 0) begin
      $display("scan shift: FAIL %0d of %0d chains broken", failed, CHAINS);
      $finish;
    end

    // LOAD AND UNLOAD
    // A random pattern fills every chain, then zeros push it out. Each output bit must be
    // the bit shifted in a chain length earlier, inverted by the chain's parity.
    for (int cycle = 0; cycle < 2 * longest; cycle++)
      pattern[cycle] = cycle < longest ? CHAINS'($urandom()) : '0;
    for (int chain = 0; chain < CHAINS; chain++)
      errors[chain] = 0;
    for (int cycle = 0; cycle < 2 * longest; cycle++) begin
      shift(pattern[cycle], seen);
      for (int chain = 0; chain < CHAINS; chain++)
        if (cycle + 1 >= length[chain]
            && seen[chain] != (pattern[cycle + 1 - length[chain]][chain] ^ idle[chain]))
          errors[chain]++;
    end

    // RESULT
    shortest = MAX_LENGTH;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d of %0d bits wrong", chain, length[chain],
               errors[chain], 2 * longest + 1 - length[chain]);
      if (errors[chain] != 0)
        failed++;
      if (length[chain] < shortest)
        shortest = length[chain];
      total += length[chain];
    end
    if (failed != 0)
      $display("scan shift: FAIL %0d of %0d chains shift wrong bits", failed, CHAINS);
    else
      $display("scan shift: PASS %0d chains of %0d to %0d flops, %0d flops", CHAINS, shortest,
               longest, total);
    $finish;
  end

endmodule
