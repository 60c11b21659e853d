// Simulation model of the 64 by 256 single-port SRAM macro.
//
// Upset injection for the bench. With +ram_flip_ns=T, an instance whose hierarchical name
// contains the text of +ram_flip_path (every instance when that plusarg is absent) inverts
// bit +ram_flip_entry_bit of both 128-bit words of every row, at its first clock edge after
// T ns, as a multi-row upset in the array would. A write in that edge takes precedence in
// its own row. Without +ram_flip_ns the model is a plain SRAM.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [255:0] memory [64];

  // UPSET INJECTION
  bit flip_due = 1'b0;
  bit flip_done = 1'b0;
  logic [255:0] flip_mask = '0;

  function automatic bit name_has(string name, string part);
    if (part.len() == 0)
      return 1'b1;
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    real flip_ns;
    string flip_path;
    int entry_bit;
    if ($value$plusargs("ram_flip_ns=%f", flip_ns)) begin
      flip_path = "";
      entry_bit = 0;
      void'($value$plusargs("ram_flip_path=%s", flip_path));
      void'($value$plusargs("ram_flip_entry_bit=%d", entry_bit));
      if (name_has($sformatf("%m"), flip_path)) begin
        flip_mask[entry_bit % 128] = 1'b1;
        flip_mask[128 + entry_bit % 128] = 1'b1;
        #(flip_ns);
        flip_due = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flip_due & !flip_done) begin
      for (int row = 0; row < 64; row++)
        memory[row] <= memory[row] ^ flip_mask;
      flip_done <= 1'b1;
    end
    if (ce_in & we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in & !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
