# The functional constraints for the Liberty views: without set_driving_cell,
# which would add a port's driver to every arc, and with scan_en free, so that
# the scan arcs are in the views. A command that goes on over lines ending in
# a backslash is left out with all its lines.
# Usage: awk -f view_sdc.awk func.sdc > view.sdc
skip { skip = /\\$/; next }
$1 == "set_driving_cell" || ($1 == "set_case_analysis" && /scan_en/) { skip = /\\$/; next }
{ print }
