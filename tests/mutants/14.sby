[options]
mode prove
multiclock on
timeout 1800

[engines]
abc pdr

[script]
read_slang --top mutant_14_pair fcsa_pkg.sv fcsa_port_pkg.sv fcsa_port_rx_gearbox.sv fcsa_port_checker.sv checker_mutant.sv 14_pair.sv
delete t:$check
read_verilog -formal 14_miter.v
prep -top mutant_14_miter
memory_map
opt_clean
setundef -init -zero

[files]
fcsa_pkg.sv
fcsa_port_pkg.sv
fcsa_port_rx_gearbox.sv
fcsa_port_checker.sv
checker_mutant.sv
14_pair.sv
14_miter.v
