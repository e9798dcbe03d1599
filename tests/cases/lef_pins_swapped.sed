s/pt_in_data\[0\]$/pt_in_data[SWAP]/
s/pt_in_data\[1\]$/pt_in_data[0]/
s/pt_in_data\[SWAP\]$/pt_in_data[1]/
