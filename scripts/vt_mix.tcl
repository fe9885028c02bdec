source [file join [file dirname [info script]] load_design.tcl]

set slvt_limit_pct 32.0

# standard cells by flavour, without macros, taps, fill and decap
array set count {R 0 L 0 SL 0}
set other {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set master_name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavor]} {
    incr count($flavor)
  } else {
    lappend other $master_name
  }
}

if {$cells == 0} {
  puts "FAIL: no standard cells in $design_source"
  exit 1
}
if {[llength $other] > 0} {
  puts "FAIL: [llength $other] cells of no known flavour, e.g. [lrange [lsort -unique $other] 0 4]"
  exit 1
}

puts "design: $design_source"
puts [format "%-6s %8s %7s" flavour cells share]
foreach {flavor label} {L LVT R RVT SL SLVT} {
  puts [format "%-6s %8d %6.1f%%" $label $count($flavor) [expr {100.0 * $count($flavor) / $cells}]]
}
puts [format "%-6s %8d" total $cells]

set slvt_pct [expr {100.0 * $count(SL) / $cells}]
puts [format "FIGURE slvt_pct %.1f" $slvt_pct]
puts [format "FIGURE lvt_pct %.1f" [expr {100.0 * $count(L) / $cells}]]
puts [format "FIGURE rvt_pct %.1f" [expr {100.0 * $count(R) / $cells}]]
if {$slvt_pct > $slvt_limit_pct} {
  puts [format "FAIL: SLVT is %.1f%% of cells, at most %.0f%% allowed" $slvt_pct $slvt_limit_pct]
  exit 1
}
puts "PASS"
