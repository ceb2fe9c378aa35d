# NO TOP FILL OVER A SITE
# Each site carries its own fill. The top's fill stays out of a site only because the site's
# abstract blocks Metal1 to TopMetal1 whole, so a changed abstract or fill rule would put top
# fill over the site's wires unseen. Every fill shape that overlaps a site stops the stage.
set block [ord::get_db_block]
set sites {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "dss_site" } {
    lappend sites $inst
  }
}
if { [llength $sites] != 4 } {
  error "fill check: [llength $sites] instances of dss_site, not 4"
}

# COUNT
set boxes {}
foreach inst $sites {
  set outline [$inst getBBox]
  dict set boxes [$inst getName] [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
  set counts([$inst getName]) 0
}
set fills [$block getFills]
foreach fill $fills {
  set shape [$fill getRect]
  set left [$shape xMin]
  set bottom [$shape yMin]
  set right [$shape xMax]
  set top [$shape yMax]
  dict for {name box} $boxes {
    lassign $box site_left site_bottom site_right site_top
    if { $left < $site_right && $right > $site_left && $bottom < $site_top && $top > $site_bottom } {
      incr counts($name)
    }
  }
}

set total 0
foreach name [lsort [dict keys $boxes]] {
  puts "fill check: $name, $counts($name) fill shapes over its outline"
  incr total $counts($name)
}
puts "fill check: [llength $fills] fill shapes in all"
if { $total > 0 } {
  error "fill check: $total top fill shapes over the sites"
}
