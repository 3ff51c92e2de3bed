# ARRAYS AS REGISTERS
# Yosys widens the constant-index writes of an array into wide rows (mtp_track's 64 x 6
# allocation table became 8 rows of 48 bits), and the rows then name the flops, which no
# longer pair with the RTL's words in the equivalence proofs. Every array here is a register
# file, so each is mapped to registers word by word before synthesis proper.
yosys proc
memory_collect
memory_map
opt_clean
