# The crossbar's data stages lose the first stage's valid bit, so the second stage misses its word.
s/assign data_enable = gth_rsp_valid\[p\] || stage1_valid;/assign data_enable = gth_rsp_valid[p];/
