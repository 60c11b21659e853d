tests/xcheck/xcheck_tb.sv
