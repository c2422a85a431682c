[tasks]
rtl
fault

[options]
mode prove
depth 14
multiclock on

[engines]
smtbmc yices

[script]
read_slang cells.sv clock_gate.sv ingress.sv ingress_arrival.sv --top ingress_arrival
read_verilog -formal -DMITER=ingress_arrival formal_top.v
hierarchy -top formal_top
proc
flatten
select -assert-count 1 t:$check a:src=ingress.sv:* %i
chformal -remove t:$check a:src=ingress.sv:* %i
setundef -undriven -anyseq
prep -top formal_top

[files]
cells.sv
formal_top.v
ingress_arrival.sv
../../rtl/clock_gate.sv
rtl: ../../rtl/ingress.sv
fault: ingress.sv ../../build/formal/mingress_fault/ingress_mutant.sv
