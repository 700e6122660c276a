# bist_fail goes on giving the flags after bist_run has fallen in the report.
s/bist_fail <= report && fail\[0\];/bist_fail <= (report || bist_done) \&\& fail[0];/
