// Request fields of the lookups in flight, kept beside the arbiter for the response.
module req_pipe
  import mayon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // STAGE VALIDS FROM THE ARBITER
  input  logic [NUM_PORTS-1:0] grant,
  input  logic [NUM_PORTS-1:0] lookup_s2,
  input  logic [NUM_PORTS-1:0] lookup_s3,

  // QUEUE HEADS (S1)
  input  logic [VPN_W-1:0] head_vpn [NUM_PORTS],
  input  logic [ASID_W-1:0] head_asid [NUM_PORTS],
  input  logic [TAG_W-1:0] head_tag [NUM_PORTS],

  // S4 STAGE
  output logic [VPN_W-1:0] s4_vpn [NUM_PORTS],
  output logic [ASID_W-1:0] s4_asid [NUM_PORTS],
  output logic [TAG_W-1:0] s4_tag [NUM_PORTS]
);

  localparam int STAGES = 3;
  localparam int FIELD_W = VPN_W + ASID_W + TAG_W;

  // SHIFT REGISTER
  // Stage k of a port loads only while a lookup of that port enters it.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic [FIELD_W-1:0] stage_in [STAGES];
    logic [FIELD_W-1:0] stage_out [STAGES];
    logic [STAGES-1:0] stage_load;

    assign stage_in[0] = {head_vpn[p], head_asid[p], head_tag[p]};
    assign stage_in[1] = stage_out[0];
    assign stage_in[2] = stage_out[1];
    assign stage_load[0] = grant[p] | !rst_n;
    assign stage_load[1] = lookup_s2[p] | !rst_n;
    assign stage_load[2] = lookup_s3[p] | !rst_n;

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      logic [FIELD_W-1:0] stage_q;
      logic stage_clk;

      clock_gate u_stage_gate (
        .clk(clk),
        .enable(stage_load[s]),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        if (!rst_n) begin
          stage_q <= '0;
        end else begin
          stage_q <= stage_in[s];
        end
      end

      assign stage_out[s] = stage_q;
    end

    assign s4_vpn[p] = stage_out[STAGES-1][FIELD_W-1:ASID_W+TAG_W];
    assign s4_asid[p] = stage_out[STAGES-1][ASID_W+TAG_W-1:TAG_W];
    assign s4_tag[p] = stage_out[STAGES-1][TAG_W-1:0];
  end

endmodule
