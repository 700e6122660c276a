# The first scan flop of the netlist has its scan enable tied low, so its
# chain stops shifting there while its stitching stays whole. The clock
# gates also have an SE pin, so the edit looks for the first scan flop and
# leaves the rest of the file as it is.
/^ *SDFH/,/\.SE(/{
  /\.SE(/{
    s/\.SE([^)]*)/.SE(1'b0)/
    :rest
    n
    b rest
  }
}
