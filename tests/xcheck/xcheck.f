rtl/mayon_pkg.sv
tests/xcheck/xcheck_tb.sv
