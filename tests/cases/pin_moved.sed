# bist_done moves east by 56 nm (one M5 track) along the north edge.
/^  PIN bist_done$/,/^  END bist_done$/s/RECT  142\.752 97\.27 142\.776 97\.47/RECT  142.808 97.27 142.832 97.47/
