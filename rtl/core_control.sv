// Core-domain control: root register, command receivers and the init and flush sequencer.
module core_control (
  input  logic        clk,
  input  logic        rst_n,              // synchronised core reset
  input  logic        axi_rst_n,          // synchronised control reset

  // CONTROL REGISTERS, HELD IN CLK_AXI FLOPS
  input  logic        enable,
  input  logic [31:0] root_lo,
  input  logic [7:0]  root_hi,
  input  logic        flush_toggle,
  input  logic        predictor_toggle,
  input  logic        root_toggle,
  input  logic        clear_toggle,
  input  logic [3:0]  clear_index,

  // UNIT STATUS
  input  logic        lookup_idle,
  input  logic        miss_idle,

  // ROOT
  output logic [39:0] root_ppn,
  output logic        root_valid,

  // STATUS
  output logic        init_done,
  output logic        flush_busy,
  output logic        idle,

  // UNIT CONTROL
  output logic        accept_enable,
  output logic        link_enable,
  output logic        sweep_active,
  output logic [6:0]  sweep_row,
  output logic        predictor_reset,
  output logic [11:0] counter_clear
);

  localparam logic [6:0] LAST_ROW = 7'd127;
  localparam logic [2:0] DRAIN_SETTLE = 3'd7;

  logic       flush_seen;
  logic       predictor_seen;
  logic       root_seen;
  logic       clear_seen;
  logic       flush_command;
  logic       predictor_command;
  logic       root_command;
  logic       clear_command;

  logic       sweep_done;
  logic       draining;
  logic [2:0] drain_count_q;
  logic       drain_done;
  logic       flush_again;

  // TOGGLE RECEIVERS
  // Both resets clear the toggles, and a copy follows its toggle down during a control reset.
  // Commands are ignored while the control reset is low, so the falling toggle is not taken as one.
  always_ff @(posedge clk)
    if (!rst_n)
      flush_seen <= 1'b0;
    else
      flush_seen <= flush_toggle;

  always_ff @(posedge clk)
    if (!rst_n)
      predictor_seen <= 1'b0;
    else
      predictor_seen <= predictor_toggle;

  always_ff @(posedge clk)
    if (!rst_n)
      root_seen <= 1'b0;
    else
      root_seen <= root_toggle;

  always_ff @(posedge clk)
    if (!rst_n)
      clear_seen <= 1'b0;
    else
      clear_seen <= clear_toggle;

  assign flush_command = axi_rst_n & (flush_toggle ^ flush_seen);
  assign predictor_command = axi_rst_n & (predictor_toggle ^ predictor_seen);
  assign root_command = axi_rst_n & (root_toggle ^ root_seen);
  assign clear_command = axi_rst_n & (clear_toggle ^ clear_seen);

  // ROOT REGISTER
  always_ff @(posedge clk)
    if (!rst_n)
      root_ppn <= '0;
    else if (root_command)
      root_ppn <= {root_hi, root_lo};

  always_ff @(posedge clk)
    if (!rst_n)
      root_valid <= 1'b0;
    else if (root_command)
      root_valid <= 1'b1;

  // COMMAND PULSES
  always_ff @(posedge clk)
    if (!rst_n)
      predictor_reset <= 1'b0;
    else
      predictor_reset <= predictor_command;

  // An index of 12 to 15 shifts the bit out, so such a write clears nothing.
  always_ff @(posedge clk)
    if (!rst_n)
      counter_clear <= '0;
    else if (clear_command)
      counter_clear <= 12'(1) << clear_index;
    else
      counter_clear <= '0;

  // SEQUENCER
  // The sweep starts in reset, so the init sweep runs rows 0 to 127 in the first 128 cycles after it.
  assign sweep_done = sweep_active & (sweep_row == LAST_ROW);

  // Ready at the ports is registered and the idle flags are too, so a lookup can still enter
  // a few cycles after acceptance stops. The drain waits out that window before it trusts idle.
  assign drain_done = draining & (drain_count_q == DRAIN_SETTLE) & lookup_idle & miss_idle;

  always_ff @(posedge clk)
    if (!rst_n)
      draining <= 1'b0;
    else if (drain_done)
      draining <= 1'b0;
    else if (~sweep_active & (flush_busy | flush_command))
      draining <= 1'b1;

  always_ff @(posedge clk)
    if (!rst_n)
      drain_count_q <= '0;
    else if (!draining)
      drain_count_q <= '0;
    else if (drain_count_q != DRAIN_SETTLE)
      drain_count_q <= drain_count_q + 3'd1;

  always_ff @(posedge clk)
    if (!rst_n)
      sweep_active <= 1'b1;
    else if (drain_done)
      sweep_active <= 1'b1;
    else if (sweep_done)
      sweep_active <= 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      sweep_row <= '0;
    else if (sweep_active)
      sweep_row <= sweep_row + 7'd1;

  always_ff @(posedge clk)
    if (!rst_n)
      init_done <= 1'b0;
    else if (sweep_done)
      init_done <= 1'b1;

  // FLUSH STATUS
  // A flush written during a sweep is not served by it, because the sweep began before the write.
  // It is held and gets a full drain and sweep of its own.
  always_ff @(posedge clk)
    if (!rst_n)
      flush_again <= 1'b0;
    else if (flush_command & sweep_active)
      flush_again <= 1'b1;
    else if (drain_done)
      flush_again <= 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      flush_busy <= 1'b0;
    else if (flush_command)
      flush_busy <= 1'b1;
    else if (sweep_done & ~flush_again)
      flush_busy <= 1'b0;

  // UNIT CONTROL
  assign accept_enable = rst_n & enable & root_valid & init_done & ~flush_busy;
  assign link_enable = rst_n & ~sweep_active;
  assign idle = lookup_idle & miss_idle;

endmodule
