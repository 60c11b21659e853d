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
  logic [DEPTH-1:0] read_fourth;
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
  logic [REQ_W-1:0] head_q [2];       // copies of the two oldest entries
  logic             head_clock;
  logic [DEPTH-1:0] read_at [4];
  logic [REQ_W-1:0] stored [4];       // the four oldest entries
  logic [3:0]       land_write;
  logic [3:0]       land_first;
  logic [REQ_W-1:0] landed [4];       // the same after this cycle's pushes
  logic [REQ_W-1:0] head_next [2];

  // POINTER NEIGHBOURS
  // A one-hot pointer advances by a rotation, which is wiring only.
  assign read_second = {read_first_q[DEPTH-2:0], read_first_q[DEPTH-1]};
  assign read_third = {read_second[DEPTH-2:0], read_second[DEPTH-1]};
  assign read_fourth = {read_third[DEPTH-2:0], read_third[DEPTH-1]};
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

  // HEAD REGISTERS
  // The head registers load the entries that the read pointer will select after this cycle's
  // pops and pushes, so the walk table compares flop outputs. They match the entries under
  // the pointer in every cycle, stale ones included.
  assign read_at[0] = read_first_q;
  assign read_at[1] = read_second;
  assign read_at[2] = read_third;
  assign read_at[3] = read_fourth;

  assign stored[0] = head_q[0];
  assign stored[1] = head_q[1];

  select_mux #(
    .COUNT (DEPTH),
    .WIDTH (REQ_W)
  ) u_third (
    .select (read_third),
    .data   (entry_q),
    .out    (stored[2])
  );

  select_mux #(
    .COUNT (DEPTH),
    .WIDTH (REQ_W)
  ) u_fourth (
    .select (read_fourth),
    .data   (entry_q),
    .out    (stored[3])
  );

  // pushes into the oldest places
  always_comb
    for (int p = 0; p < 4; p++) begin
      land_write[p] = |(entry_write & read_at[p]);
      land_first[p] = |(write_first_q & read_at[p]);
      if (!land_write[p])
        landed[p] = stored[p];
      else if (land_first[p])
        landed[p] = push_first;
      else
        landed[p] = push_second;
    end

  // pop shift
  always_comb
    if (pop[1]) begin
      head_next[0] = landed[2];
      head_next[1] = landed[3];
    end
    else if (pop[0]) begin
      head_next[0] = landed[1];
      head_next[1] = landed[2];
    end
    else begin
      head_next[0] = landed[0];
      head_next[1] = landed[1];
    end

  // An empty queue with no push holds its head registers.
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (push_any | ~empty | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock)
    if (!rst_n) begin
      head_q[0] <= '0;
      head_q[1] <= '0;
    end
    else begin
      head_q[0] <= head_next[0];
      head_q[1] <= head_next[1];
    end

  assign head_valid[0] = |(valid_q & read_first_q);
  assign head_valid[1] = |(valid_q & read_second);
  assign head_req[0] = head_q[0];
  assign head_req[1] = head_q[1];

endmodule
