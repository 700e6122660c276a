# The first spare flop becomes a scan flop with its SE pin on scan_en, as if
# the spares had been added before the scan swap.
s/^\( *- spare_1_1 \)DFFHQNx1_ASAP7_75t_R /\1SDFHx1_ASAP7_75t_R /
s/^\( *- scan_en ( PIN scan_en )\)/\1 ( spare_1_1 SE )/
