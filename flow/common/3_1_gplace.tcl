# ==================================================================
#  3_1_gplace.tcl : scan stitching and global placement
# ==================================================================

source flow/common/open.tcl
source flow/common/scan.tcl

flow_open_db $out/2_floorplan.odb [list $setup_corner]
flow_timing_setup

# ---- first placement and scan chains -------------------------------

# A quick wirelength-only pass gives the flops a place, so that chains
# can be stitched by location before the timing-driven pass.
global_placement -skip_io -density $place_density
set chains [scan_stitch $scan_chains $scan_max_length [lindex $port_buffer 0]]

# ---- port buffers --------------------------------------------------

remove_buffers
buffer_ports

# ---- timing-driven placement ---------------------------------------

global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding
global_connect
estimate_parasitics -placement

# ---- report --------------------------------------------------------

set handle [open $out/3_1_gplace.rpt w]
lassign [flow_cell_area] cells area
flow_report $handle "cells"           $cells
flow_report $handle "cell area (um2)" [format %.1f $area]
foreach chain $chains {
  lassign $chain index root length
  flow_report $handle "scan chain $index" "$length flops on $root"
}
flow_report $handle "setup wns (ps)" [format %.1f [worst_slack -max]]
flow_report $handle "setup tns (ps)" [format %.1f [total_negative_slack -max]]
close $handle

flow_save 3_1_gplace
