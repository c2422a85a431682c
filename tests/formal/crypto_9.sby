[tasks]
m9
m4

[options]
mode prove
m9: depth 3
m4: depth 6
multiclock on

[engines]
smtbmc yices

[script]
m9: read_slang -I . cells.sv clock_gate.sv tweak_sequencer.sv m9/tweak_sequencer_mutant.sv dispatcher.sv crypto_miter.sv --top crypto_miter
m4: read_slang -I . cells.sv clock_gate.sv tweak_sequencer.sv m4/tweak_sequencer_mutant.sv dispatcher.sv crypto_miter.sv --top crypto_miter
read_verilog -formal -DMITER=crypto_miter formal_top.v
hierarchy -top formal_top
proc
flatten
select -assert-count 14 t:$check a:src=tweak_sequencer.sv:* a:src=*tweak_sequencer_mutant.sv:* a:src=dispatcher.sv:* %u %u %i
chformal -remove t:$check a:src=tweak_sequencer.sv:* a:src=*tweak_sequencer_mutant.sv:* a:src=dispatcher.sv:* %u %u %i
setundef -undriven -anyseq
prep -top formal_top

[files]
cells.sv
formal_top.v
crypto_miter.sv
../../rtl/clock_gate.sv
../../rtl/tweak_sequencer.sv
../../rtl/dispatcher.sv
m9/tweak_sequencer_mutant.sv ../../build/formal/m9/tweak_sequencer_mutant.sv
m4/tweak_sequencer_mutant.sv ../../build/formal/m4/tweak_sequencer_mutant.sv
sequencer_pairs.svh ../../build/formal/pairs/sequencer_pairs.svh
dispatcher_pairs.svh ../../build/formal/pairs/dispatcher_pairs.svh
