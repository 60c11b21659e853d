// Binary number of the set bit of a one-hot walker vector.
module walker_encoder #(
  parameter int COUNT = 12
) (
  input  logic [COUNT-1:0] onehot,
  output logic [3:0]       number
);

  logic [COUNT-1:0] weight [4];

  always_comb
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < COUNT; i++)
        weight[b][i] = onehot[i] & i[b];

  always_comb
    for (int b = 0; b < 4; b++)
      number[b] = |weight[b];

endmodule
