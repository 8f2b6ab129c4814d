# ==================================================================
#  image.tcl : layout picture of a placed level
# ==================================================================

source flow/common/open.tcl

read_db $out/3_place.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc box_line {handle kind box} {
  global units
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

set handle [open $out/3_place.boxes w]
box_line $handle die [$block getDieArea]

# ---- instances -----------------------------------------------------

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[llength $blocks] > 0 ? "block" : "macro"}]
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind cell
  }
  box_line $handle $kind [$inst getBBox]
}

# ---- supply straps and pins ----------------------------------------

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getName] in $image_power_layers} {
        box_line $handle power $wire
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      box_line $handle pin $box
    }
  }
}
close $handle

exec klayout -zz -r scripts/layout_image.py -rd boxes=$out/3_place.boxes \
  -rd out=$out/3_place.png -rd width=$image_width -rd height=$image_height
