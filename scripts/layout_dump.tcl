# writes the outline, instances, keep-out shapes and pins of a database as text for layout_picture.py
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP) w]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box {out kind shape} {
  puts $out "$kind [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]"
}

box $out die [$block getDieArea]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box $out macro [$inst getBBox]
  } elseif {[string match FILLER* [$master getName]]} {
    continue
  } elseif {[string match TAP* [$master getName]]} {
    box $out tap [$inst getBBox]
  } else {
    box $out cell [$inst getBBox]
  }
}

foreach blockage [$block getBlockages] {
  box $out blockage [$blockage getBBox]
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      box $out pin $shape
    }
  }
}
close $out
