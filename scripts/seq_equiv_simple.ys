equiv_simple
tee -o status_seq1.txt equiv_status
equiv_simple -seq 4
tee -o status_seq4.txt equiv_status
