equiv_simple
tee -o status_seq1.txt equiv_status
write_json simple1.json
equiv_simple -seq 4
tee -o status_seq4.txt equiv_status
write_json simple.json
