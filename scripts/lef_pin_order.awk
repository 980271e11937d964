function dbu(value) { return int(value * 1000 + (value < 0 ? -0.5 : 0.5)) }
$1 == "SIZE" { width = dbu($2); height = dbu($4) }
$1 == "PIN" { pin = $2; use = ""; shapes = 0; pins++ }
$1 == "USE" && pin != "" { use = $2 }
$1 == "LAYER" && pin != "" && shapes == 0 { layer = $2 }
$1 == "RECT" && pin != "" && shapes++ == 0 && use != "POWER" && use != "GROUND" {
  x1 = dbu($2); y1 = dbu($3); x2 = dbu($4); y2 = dbu($5)
  if (x1 == 0) { edge = "west"; along = y1 + y2 }
  else if (x2 == width) { edge = "east"; along = y1 + y2 }
  else if (y1 == 0) { edge = "south"; along = x1 + x2 }
  else if (y2 == height) { edge = "north"; along = x1 + x2 }
  else { print "pin " pin " is on no edge" > "/dev/stderr"; failed = 1 }
  printf "%s %d %s %s %.3f %.3f\n", edge, along, pin, layer, (x1 + x2) / 2000, (y1 + y2) / 2000
}
$1 == "END" && $2 == pin {
  if (shapes == 0) { print "pin " pin " has no shape" > "/dev/stderr"; failed = 1 }
  pin = ""
}
END {
  if (!width || !height || !pins) { print "no macro size or pins" > "/dev/stderr"; failed = 1 }
  exit failed
}
