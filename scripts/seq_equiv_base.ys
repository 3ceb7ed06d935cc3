read_json base.json
hierarchy -top base
opt_merge
opt_clean

techmap
opt_expr
opt_merge
dffunmap
# undefined bits, such as a read past the end of a ring, are free in
# every cycle, and so are the initial values of the registers
setundef -anyseq
aigmap
opt_clean
write_aiger -zinit -map base.map base.aig
