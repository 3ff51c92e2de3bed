[tasks]
proof gated
fill gated pushing
late_enable pushing

[options]
proof: mode prove
proof: depth 4
fill: mode cover
fill: depth 100
late_enable: mode bmc
late_enable: depth 100
late_enable: expect fail
multiclock on
timeout 600

[engines]
proof: smtbmc yices
fill: smtbmc yices
late_enable: abc bmc3

[script]
read_verilog -formal raw_reset.v
read_slang --top elastic_fifo_check mpa_pkg.sv mpa_clock_gate.sv mpa_sync2.sv fifo_reset_seq.sv elastic_fifo.sv elastic_fifo_check.sv
prep -flatten -top elastic_fifo_check
# The broken variant keeps only the overwrite checks, and its writer pushes in every cycle while
# the reader takes no credit, so that the overwrite is reached at a small depth.
late_enable: chformal -remove c:write_gray c:read_gray c:loop_within_depth c:*_release c:*_released c:*_idle_empty
pushing: cd elastic_fifo_check
pushing: connect -set push_in 1'b1
pushing: connect -set push_enable_in 1'b1
pushing: connect -set credit_enable_in 1'b0
pushing: cd ..
# Every flop starts at zero, which is the state that both resets leave.
setundef -zero -init

[files]
src/raw_reset.v
src/mpa_pkg.sv
src/mpa_clock_gate.sv
src/mpa_sync2.sv
src/fifo_reset_seq.sv
src/elastic_fifo_check.sv
gated: src/elastic_fifo.sv
late_enable: src/late_enable/elastic_fifo.sv
