// Lookup port with a two-entry queue and a registered ready.
module lsu_port
  import mayon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic accept_enable,

  // LOAD-STORE UNIT SIDE
  input  logic req_valid,
  input  logic [VPN_W-1:0] req_vpn,
  input  logic [ASID_W-1:0] req_asid,
  input  logic [TAG_W-1:0] req_tag,
  output logic req_ready,

  // QUEUE HEAD (S1)
  output logic head_valid,
  output logic [VPN_W-1:0] head_vpn,
  output logic [ASID_W-1:0] head_asid,
  output logic [TAG_W-1:0] head_tag,
  input  logic dequeue,

  output logic accepted
);

  // QUEUE STATE
  // Entry 0 is always the head, so the arbiter sees it straight from flops.
  logic valid0_q;
  logic valid1_q;
  logic ready_q;
  logic accept;
  logic valid0_d;
  logic valid1_d;

  assign accept = req_valid & ready_q;

  assign valid0_d = valid1_q | (valid0_q & !dequeue) | accept;
  assign valid1_d = (valid1_q & (!dequeue | accept)) | (valid0_q & !valid1_q & !dequeue & accept);

  // Ready is registered, so it is given only when the queue has room
  // whatever the arbiter does in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid0_q <= valid0_d;
      valid1_q <= valid1_d;
      ready_q <= accept_enable & !valid1_d;
    end
  end

  // QUEUE ENTRIES
  logic [VPN_W-1:0] vpn0_q;
  logic [ASID_W-1:0] asid0_q;
  logic [TAG_W-1:0] tag0_q;
  logic [VPN_W-1:0] vpn1_q;
  logic [ASID_W-1:0] asid1_q;
  logic [TAG_W-1:0] tag1_q;
  logic shift;
  logic load0;
  logic load1;
  logic entry0_clk;
  logic entry1_clk;

  assign shift = dequeue & valid1_q;
  assign load0 = shift | (accept & (dequeue | !valid0_q)) | !rst_n;
  assign load1 = (accept & valid0_q & (!dequeue | valid1_q)) | !rst_n;

  clock_gate u_entry0_gate (
    .clk(clk),
    .enable(load0),
    .test_enable(scan_en),
    .gated_clk(entry0_clk)
  );

  clock_gate u_entry1_gate (
    .clk(clk),
    .enable(load1),
    .test_enable(scan_en),
    .gated_clk(entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    if (!rst_n) begin
      vpn0_q <= '0;
      asid0_q <= '0;
      tag0_q <= '0;
    end else if (shift) begin
      vpn0_q <= vpn1_q;
      asid0_q <= asid1_q;
      tag0_q <= tag1_q;
    end else begin
      vpn0_q <= req_vpn;
      asid0_q <= req_asid;
      tag0_q <= req_tag;
    end
  end

  always_ff @(posedge entry1_clk) begin
    if (!rst_n) begin
      vpn1_q <= '0;
      asid1_q <= '0;
      tag1_q <= '0;
    end else begin
      vpn1_q <= req_vpn;
      asid1_q <= req_asid;
      tag1_q <= req_tag;
    end
  end

  // OUTPUTS
  assign req_ready = ready_q;
  assign head_valid = valid0_q;
  assign head_vpn = vpn0_q;
  assign head_asid = asid0_q;
  assign head_tag = tag0_q;
  assign accepted = accept;

endmodule
