# jtag_tdo is left out of the TAP's asynchronous reset, so it stays unknown
# after trst_n while tck is stopped.
/if (!trst_n) begin/,/end else begin/{/tdo <= 1'b0;/d}
