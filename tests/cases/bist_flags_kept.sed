# A new run keeps the flags that a run stopped in its report did not send.
s/if (!rst_n || start) begin/if (!rst_n) begin/
