# ==================================================================
#  floorplan.tcl : l1d_bank outline, SRAMs, pins and taps
# ==================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---- outline -------------------------------------------------------

# Width steps of 0.432 um keep sites (0.054) and M5 tracks (0.048) on
# grid wherever the top places the bank. Height steps of two rows.
set width_step  0.432
set height_step 0.54

lassign [flow_cell_area] cell_count cell_area
set outline_area [expr {($cell_area + $sram_area_um2) / $utilization}]
set die_width    [expr {ceil(sqrt($outline_area / $aspect_ratio) / $width_step) * $width_step}]
set die_height   [expr {ceil($outline_area / $die_width / $height_step) * $height_step}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
  -site      $kit_site
source $kit_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $units}]
set core_urx [expr {double([$core xMax]) / $units}]
set core_ury [expr {double([$core yMax]) / $units}]

# ---- SRAMs ---------------------------------------------------------

# SRAM A (bytes 0 to 7) takes the north-west corner and SRAM B the
# north-east one. Their pins, all on the macro's west edge, face inward.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
if {[llength $srams] != 2} {
  error "floorplan: expected two $sram_master, found [llength $srams]"
}

set master     [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {double([$master getWidth]) / $units}]
set sram_height [expr {double([$master getHeight]) / $units}]

# M4 pins land on tracks when the macro's y is a multiple of the M4 pitch.
set sram_y [expr {floor(($core_ury - $sram_height) / 0.048) * 0.048}]

place_macro -macro_name [lindex $srams 0] -orientation MY \
  -location [list $core_llx $sram_y]
place_macro -macro_name [lindex $srams 1] -orientation R0 \
  -location [list [expr {$core_urx - $sram_width}] $sram_y]

# ---- rows, keep-out and taps ---------------------------------------

# The halo removes rows beside the SRAMs. The macros are flush with the
# core's edges, so no short rows without a tap are left outside them.
tapcell \
  -distance       $tap_distance_um \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo_um \
  -halo_width_y   $macro_halo_um

# ---- pins ----------------------------------------------------------

# Every signal pin is on the south edge, which faces the strip at the
# top. Groups run west to east, each over a share of the edge that
# follows its pin count, buses in bit order.
proc pin_order {names} {
  lsort -command {apply {{a b} {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} {
      return [string compare $base_a $base_b]
    }
    expr {($bit_a eq {} ? 0 : $bit_a) - ($bit_b eq {} ? 0 : $bit_b)}
  }}} $names
}

set ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]

set groups {}
set placed {}
foreach {group patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port $ports {
      if {[string match $pattern $port] && $port ni $placed} {
        lappend names $port
        lappend placed $port
      }
    }
  }
  lappend groups $group [pin_order $names]
}
set missing [lmap port $ports {expr {$port in $placed ? [continue] : $port}}]
if {[llength $missing] > 0} {
  error "floorplan: ports in no pin group: $missing"
}

set edge_start [expr {$core_llx + 1.0}]
set edge_end   [expr {$core_urx - 1.0}]
set gap        1.0
set span       [expr {$edge_end - $edge_start - $gap * ([llength $groups] / 2 - 1)}]
set start      $edge_start
foreach {group names} $groups {
  set length [expr {$span * [llength $names] / [llength $ports]}]
  set region [format "bottom:%.3f-%.3f" $start [expr {$start + $length}]]
  set_io_pin_constraint -pin_names $names -region $region -group -order
  set start [expr {$start + $length + $gap}]
}

# Pins are spread evenly over their regions, one track short of full.
set pin_pitch [expr {max(2, int($span / [llength $ports] / $pin_track_um) - 1)}]
place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver \
  -min_distance $pin_pitch -min_distance_in_tracks
