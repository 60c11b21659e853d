// Sixteen-entry miss queue with two pushes and two pops per cycle.
module miss_queue
  import mayon_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PUSH FROM THE LOOKUP PIPELINE
  input  logic [1:0]  push_valid,     // bit 0 is older
  input  lookup_req_t push_req [2],

  // HEAD TO THE WALK TABLE
  output logic [1:0]  head_valid,
  output lookup_req_t head_req [2],
  input  logic [1:0]  pop,            // pop[1] only together with pop[0]

  // STATUS
  output logic [4:0]  miss_free,
  output logic        empty
);

  localparam int DEPTH = MISS_QUEUE_DEPTH;
  localparam int REQ_W = VPN_W + ASID_W + 1 + TAG_W;

  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] read_first_q;     // one-hot head pointer
  logic [DEPTH-1:0] read_second;
  logic [DEPTH-1:0] read_third;
  logic [DEPTH-1:0] write_first_q;    // one-hot tail pointer
  logic [DEPTH-1:0] write_second;
  logic [DEPTH-1:0] write_third;
  logic [4:0]       free_q;

  logic [REQ_W-1:0] entry_q [DEPTH];  // entry registers, gated one by one
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clock;
  logic [DEPTH-1:0] entry_clear;
  logic [DEPTH-1:0] entry_set;

  lookup_req_t      push_first;
  lookup_req_t      push_second;
  logic             push_any;
  logic             push_both;
  logic [1:0]       push_count;
  logic [1:0]       pop_count;
  logic [REQ_W-1:0] head_first;
  logic [REQ_W-1:0] head_second;

  // POINTER NEIGHBOURS
  // A one-hot pointer advances by a rotation, which is wiring only.
  assign read_second = {read_first_q[DEPTH-2:0], read_first_q[DEPTH-1]};
  assign read_third = {read_second[DEPTH-2:0], read_second[DEPTH-1]};
  assign write_second = {write_first_q[DEPTH-2:0], write_first_q[DEPTH-1]};
  assign write_third = {write_second[DEPTH-2:0], write_second[DEPTH-1]};

  // PUSH ORDER
  assign push_any = |push_valid;
  assign push_both = &push_valid;
  assign push_first = push_valid[0] ? push_req[0] : push_req[1];
  assign push_second = push_req[1];
  assign push_count = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};
  assign pop_count = {1'b0, pop[0]} + {1'b0, pop[1]};

  // ENTRY STORAGE
  assign entry_write = (write_first_q & {DEPTH{push_any}}) | (write_second & {DEPTH{push_both}});

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[k])
    );

    logic [REQ_W-1:0] value_q;

    always_ff @(posedge entry_clock[k])
      if (!rst_n)
        value_q <= '0;
      else if (write_first_q[k])
        value_q <= push_first;
      else
        value_q <= push_second;

    assign entry_q[k] = value_q;
  end

  // VALID BITS
  assign entry_clear = (read_first_q & {DEPTH{pop[0]}}) | (read_second & {DEPTH{pop[1]}});
  assign entry_set = entry_write;

  always_ff @(posedge clk)
    if (!rst_n)
      valid_q <= '0;
    else
      valid_q <= (valid_q & ~entry_clear) | entry_set;

  // POINTERS
  always_ff @(posedge clk)
    if (!rst_n)
      read_first_q <= DEPTH'(1);
    else if (pop[1])
      read_first_q <= read_third;
    else if (pop[0])
      read_first_q <= read_second;

  always_ff @(posedge clk)
    if (!rst_n)
      write_first_q <= DEPTH'(1);
    else if (push_both)
      write_first_q <= write_third;
    else if (push_any)
      write_first_q <= write_second;

  // FREE COUNT
  always_ff @(posedge clk)
    if (!rst_n)
      free_q <= 5'(DEPTH);
    else
      free_q <= free_q + {3'b000, pop_count} - {3'b000, push_count};

  assign miss_free = free_q;
  assign empty = ~|valid_q;

  // HEAD READ
  select_mux #(
    .COUNT (DEPTH),
    .WIDTH (REQ_W)
  ) u_head_first (
    .select (read_first_q),
    .data   (entry_q),
    .out    (head_first)
  );

  select_mux #(
    .COUNT (DEPTH),
    .WIDTH (REQ_W)
  ) u_head_second (
    .select (read_second),
    .data   (entry_q),
    .out    (head_second)
  );

  assign head_valid[0] = |(valid_q & read_first_q);
  assign head_valid[1] = |(valid_q & read_second);
  assign head_req[0] = head_first;
  assign head_req[1] = head_second;

endmodule
