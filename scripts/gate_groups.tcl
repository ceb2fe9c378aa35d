# ROUTED LAYOUT
read_db $::env(GATE_DB)
set block [ord::get_db_block]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { [$box xCenter] / 1000.0 }] [expr { [$box yCenter] / 1000.0 }]]
}

# FLOPS BELOW EACH GATE
# Traced from the gate's output through the tree's buffers and inverters to clock pins; the
# distance is Manhattan, gate to flop.
set rows {}
foreach gate [$block getInsts] {
  if { [$gate findITerm GCLK] eq "NULL" } {
    continue
  }
  set front [list [[$gate findITerm GCLK] getNet]]
  set flops {}
  while { [llength $front] } {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {_(buf|inv)_} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend front [$output getNet]
          }
        }
      } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
        lappend flops $inst
      }
    }
  }
  if { ![llength $flops] } {
    puts "gate_groups: FAIL [$gate getName] reaches no flop"
    exit 1
  }
  lassign [centre $gate] gate_x gate_y
  set xs {}
  set ys {}
  set sum 0.0
  set most 0.0
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend xs $x
    lappend ys $y
    set distance [expr { abs($x - $gate_x) + abs($y - $gate_y) }]
    set sum [expr { $sum + $distance }]
    set most [expr { max($most, $distance) }]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  lappend rows [list [string map {\\ {}} [$gate getName]] [llength $flops] \
    [format "%.0f x %.0f" [expr { [lindex $xs end] - [lindex $xs 0] }] [expr { [lindex $ys end] - [lindex $ys 0] }]] \
    [format "%.0f" [expr { $sum / [llength $flops] }]] [format "%.0f" $most]]
}

foreach row [lsort -integer -decreasing -index 1 $rows] {
  puts [format "gate_groups: %-42s %4d flops, box %11s um, gate to flop %4s um mean, %4s um most" {*}$row]
}
