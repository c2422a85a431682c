[tasks]
rtl
fault

[options]
mode prove
depth 6
multiclock on

[engines]
smtbmc yices

[script]
read_slang cells.sv clock_gate.sv descriptor.sv descriptor_admission.sv --top descriptor_admission
read_verilog -formal -DMITER=descriptor_admission formal_top.v
hierarchy -top formal_top
proc
flatten
setundef -undriven -anyseq
prep -top formal_top

[files]
cells.sv
formal_top.v
descriptor_admission.sv
../../rtl/clock_gate.sv
rtl: ../../rtl/descriptor.sv
fault: descriptor.sv ../../build/formal/mdescriptor_fault/descriptor_mutant.sv
