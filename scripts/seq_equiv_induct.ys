read_json marked.json
hierarchy -top equiv

# the delay lines' rings need 6 edges for the pointer to enter its cycle
# and 10 more to rewrite every entry
equiv_induct -seq 20
tee -o status_induct.txt equiv_status
write_json proved.json
