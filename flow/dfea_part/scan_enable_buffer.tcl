# Placement buffers no port that the constraints hold constant, but scan_en
# switches in shift mode, so it gets a port buffer ahead of its tree here.
set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$port_net getName] \
  -buffer_name scan_en_port -net_name scan_en_port
source [file join [file dirname [info script]] spares.tcl]
