// Two-state stand-ins for the sequential primitives inside the kit's cell models.
module altos_dff (
  output logic q,
  input  logic v,
  input  logic clk,
  input  logic d,
  input  logic xcr
);
  always_ff @(posedge clk)
    q <= d;
endmodule

module altos_dff_err (
  output logic q,
  input  logic clk,
  input  logic d
);
  assign q = 1'b0;
endmodule

module altos_latch (
  output logic q,
  input  logic v,
  input  logic clk,
  input  logic d
);
  always_latch
    if (clk)
      q = d;
endmodule

module altos_dff_sr_err (
  output logic q,
  input  logic clk,
  input  logic d,
  input  logic s,
  input  logic r
);
  assign q = 1'b0;
endmodule

// Reset wins over set.
module altos_dff_sr_0 (
  output logic q,
  input  logic v,
  input  logic clk,
  input  logic d,
  input  logic s,
  input  logic r,
  input  logic xcr
);
  always_ff @(posedge clk or posedge s or posedge r)
    if (r)
      q <= 1'b0;
    else if (s)
      q <= 1'b1;
    else
      q <= d;
endmodule

// Set wins over reset.
module altos_dff_sr_1 (
  output logic q,
  input  logic v,
  input  logic clk,
  input  logic d,
  input  logic s,
  input  logic r,
  input  logic xcr
);
  always_ff @(posedge clk or posedge s or posedge r)
    if (s)
      q <= 1'b1;
    else if (r)
      q <= 1'b0;
    else
      q <= d;
endmodule
