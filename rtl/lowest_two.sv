// Lowest and second-lowest set bits of a vector, found without a ripple chain.
module lowest_two #(
  parameter int COUNT = 8
) (
  input  logic [COUNT-1:0] value,
  output logic [COUNT-1:0] first,
  output logic [COUNT-1:0] second,
  output logic             any_one,
  output logic             any_two
);

  logic [COUNT-1:0] below_one;  // a set bit lies below this one
  logic [COUNT-1:0] below_two;  // two set bits lie below this one

  // Every prefix is its own reduction, so the depth is logarithmic.
  always_comb
    for (int i = 0; i < COUNT; i++)
      below_one[i] = |(value & ((COUNT'(1) << i) - COUNT'(1)));

  always_comb
    for (int i = 0; i < COUNT; i++)
      below_two[i] = |(value & below_one & ((COUNT'(1) << i) - COUNT'(1)));

  assign first = value & ~below_one;
  assign second = value & below_one & ~below_two;
  assign any_one = |value;
  assign any_two = |(value & below_one);

endmodule
