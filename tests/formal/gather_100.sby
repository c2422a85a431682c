[tasks]
m100
m107

[options]
mode prove
depth 3
multiclock on

[engines]
smtbmc yices

[script]
m100: read_slang -I . cells.sv clock_gate.sv gather.sv m100/gather_mutant.sv gather_miter.sv --top gather_miter
m107: read_slang -I . cells.sv clock_gate.sv gather.sv m107/gather_mutant.sv gather_miter.sv --top gather_miter
read_verilog -formal -DMITER=gather_miter formal_top.v
hierarchy -top formal_top
proc
flatten
setundef -undriven -anyseq
prep -top formal_top

[files]
cells.sv
formal_top.v
gather_miter.sv
../../rtl/clock_gate.sv
../../rtl/gather.sv
m100/gather_mutant.sv ../../build/formal/m100/gather_mutant.sv
m107/gather_mutant.sv ../../build/formal/m107/gather_mutant.sv
gather_pairs.svh ../../build/formal/pairs/gather_pairs.svh
