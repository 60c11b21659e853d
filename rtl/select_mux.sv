// One-hot word select built as a balanced AND-OR tree per bit.
module select_mux #(
  parameter int COUNT = 2,
  parameter int WIDTH = 1
) (
  input  logic [COUNT-1:0] select,
  input  logic [WIDTH-1:0] data [COUNT],
  output logic [WIDTH-1:0] out
);

  logic [COUNT-1:0] column [WIDTH];

  always_comb
    for (int b = 0; b < WIDTH; b++)
      for (int i = 0; i < COUNT; i++)
        column[b][i] = select[i] & data[i][b];

  always_comb
    for (int b = 0; b < WIDTH; b++)
      out[b] = |column[b];

endmodule
