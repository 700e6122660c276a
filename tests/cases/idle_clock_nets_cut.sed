# The partition's clock tree nets (clknet_*) leave the dump's definitions, so
# their value changes belong to no net. The core_clk port stays.
/^\$var wire 1 [^ ]* clknet_[^ ]* \$end$/d
