# apb_pready shows its register until the APB reset reaches it.
s/assign pready = pready_q \&\& ports_on;/assign pready = pready_q;/
