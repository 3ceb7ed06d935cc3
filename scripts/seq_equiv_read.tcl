yosys -import

set rtl $::env(SEQ_EQUIV_RTL)
set out $::env(SEQ_EQUIV_JSON)

read_verilog -sv [file join [file dirname [info script]] seq_equiv_cells.v]
read_verilog -sv {*}[lsort [glob [file join $rtl *.v]]]

# the TAP is cut out and compared at its pins
blackbox halley_tap
hierarchy -check -top halley -chparam SLICES $::env(SLICES)

yosys proc
flatten
delete {t:$scopeinfo}
memory
async2sync
dffunmap
opt_clean
stat
write_json $out
