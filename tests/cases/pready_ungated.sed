# apb_pready shows its register until the APB reset reaches it.
s/assign pready = pready_q \&\& port_rst_n;/assign pready = pready_q;/
