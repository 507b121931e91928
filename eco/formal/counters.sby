[tasks]
induction
pdr

[options]
mode prove
timeout 300
induction: depth 2
pdr: aigsmt z3

[engines]
induction: smtbmc z3
pdr: abc pdr

[script]
read_slang rob_bank_counters.v rob_bank_counters_reference.v rob_bank_counters_proof.sv --top rob_bank_counters_proof
prep -top rob_bank_counters_proof

[files]
rob_bank_counters.v $COUNTERS_RTL
eco/formal/rob_bank_counters_reference.v
eco/formal/rob_bank_counters_proof.sv
