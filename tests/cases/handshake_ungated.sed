# mc_req_ready and mc_rsp_valid show their registers until the core reset reaches them.
s/assign mc_req_ready = req_ready_q \&\& ports_on;/assign mc_req_ready = req_ready_q;/
s/assign mc_rsp_valid = rsp_valid_q \&\& ports_on;/assign mc_rsp_valid = rsp_valid_q;/
