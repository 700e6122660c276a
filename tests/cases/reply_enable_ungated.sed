# The reply data loads at the edge after a core reset falls, from enables that mix registers that have taken it with registers that have not.
s/if (rst_n \&\& access_data_valid) begin/if (access_data_valid) begin/
s/end else if (rst_n \&\& capture) begin/end else if (capture) begin/
