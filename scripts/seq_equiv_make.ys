read_json gold.json
read_json gate.json
equiv_make -blacklist drop.txt gold gate equiv
hierarchy -top equiv
opt_clean
