# FLAT TIMING ACROSS THE HIERARCHY
# One mode and one corner a session, from the routed netlists and their SPEF. Inputs by environment:
#   FLAT_VIEW      flat (dss_top with the four dss_site netlists), site (dss_site alone) or top
#                  (dss_top with the site's Liberty view)
#   FLAT_MODE      func or shift, handed to the SDC as SIGNOFF_MODE
#   FLAT_CORNER    slow (setup and hold) or fast (hold)
#   FLAT_SITE_DIR  the site's 6_final.v, 6_final.spef and dss_site_<corner>.lib
#   FLAT_TOP_DIR   the top's 6_final.v and 6_final.spef
#   FLAT_OUT_DIR   figures (<view>_<mode>_<corner>.txt) and path reports
#   FLAT_TOP_SDC, FLAT_SITE_SDC  constraints (default: the committed ones)
# The flat view compares its figures with those that the site and top views wrote for the same
# mode and corner, and ends with exit 1 on negative slack, a clock tree over its skew or
# insertion target, or a missing input.
set root [file normalize [file join [file dirname [info script]] ..]]

proc fail { message } {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set view [setting FLAT_VIEW flat]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set site_dir [setting FLAT_SITE_DIR ""]
set top_dir [setting FLAT_TOP_DIR ""]
set out [setting FLAT_OUT_DIR ""]
set top_sdc [setting FLAT_TOP_SDC $root/sdc/dss_top.sdc]
set site_sdc [setting FLAT_SITE_SDC $root/sdc/dss_site.sdc]
if { $view ni {flat site top} || $mode ni {func shift} || $corner ni {slow fast} || $out eq "" } {
  fail "FLAT_VIEW $view, FLAT_MODE $mode, FLAT_CORNER $corner, FLAT_OUT_DIR '$out'"
}
file mkdir $out
set tag ${view}_${mode}_$corner

# Core clock targets: skew across all four sites and insertion delay
set skew_target 0.7
set insertion_target 5.1

# LIBRARIES
# Stdcells at 1.08 V 125 C and 1.32 V -40 C; the SRAMs' fast view is at -55 C.
set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
if { $corner eq "slow" } {
  set cell_view slow_1p08V_125C
  set sram_view slow_1p08V_125C
} else {
  set cell_view fast_1p32V_m40C
  set sram_view fast_1p32V_m55C
}
set libraries [list $cell_dir/sg13g2_stdcell_$cell_view.lib]
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $sram_dir/${sram}_$sram_view.lib
}

# INPUTS BY VIEW
set netlists {}
set parasitics {}
if { $view eq "site" } {
  set design dss_site
  set constraints $site_sdc
  lappend netlists $site_dir/6_final.v
  lappend parasitics [list "" $site_dir/6_final.spef]
} elseif { $view eq "top" } {
  set design dss_top
  set constraints $top_sdc
  lappend libraries $site_dir/dss_site_$corner.lib
  lappend netlists $top_dir/6_final.v
  lappend parasitics [list "" $top_dir/6_final.spef]
} else {
  set design dss_top
  set constraints $top_sdc
  lappend netlists $site_dir/6_final.v $top_dir/6_final.v
  lappend parasitics [list "" $top_dir/6_final.spef]
  foreach site {0 1 2 3} {
    lappend parasitics [list u_site$site $site_dir/6_final.spef]
  }
}
set files [concat $libraries $netlists [lmap item $parasitics { lindex $item 1 }] [list $constraints]]
foreach file $files {
  if { ![file readable $file] } {
    fail "no file $file"
  }
}

# LOAD
# No LEF: the design is linked from Liberty alone, for timing. The site's netlist defines the
# module that the top instantiates four times.
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
if { ![link_design -hier $design] } {
  fail "link of $design"
}

proc read_parasitics { parasitics } {
  foreach item $parasitics {
    lassign $item instance file
    if { $instance eq "" } {
      read_spef $file
    } else {
      read_spef -path $instance $file
    }
  }
}

# Parasitics come first, so that the port budgets' reference register is chosen on the routed
# clock tree. A load set after a SPEF is timed wrongly until the SPEF is read again, so it is read
# once more after the SDC's set_load.
read_parasitics $parasitics
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_parasitics $parasitics

# PATH CLASSES
proc least { args } {
  set values [lsearch -all -inline -not $args none]
  if { ![llength $values] } {
    return none
  }
  return [lindex [lsort -real $values] 0]
}

# Worst slack of the paths that find_timing_paths keeps under the given options; "none" if none.
proc worst { side args } {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    return none
  }
  return [format %.3f $worst]
}

# The worst paths over every path group, one to an endpoint
proc path_table { title side count args } {
  set rows {}
  foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 {*}$args] {
    lappend rows [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  puts "flat_timing: $title"
  puts [format "flat_timing:   %8s  %-60s  %s" slack startpoint endpoint]
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr { $count - 1 }]] {
    puts [format "flat_timing:   %8.3f  %-60s  %s" {*}$row]
  }
}

set sides {}
if { $corner eq "slow" } {
  lappend sides setup max
}
lappend sides hold min

set figures [dict create]
set leaf_cells [get_cells -filter "is_hierarchical==0" *]
set sites {}
if { $view ne "site" } {
  set sites [get_cells u_site*]
}
set top_cells {}
foreach cell $leaf_cells {
  if { ![string match u_site* [get_name $cell]] } {
    lappend top_cells $cell
  }
}
set ports [concat [all_inputs] [all_outputs]]

foreach { check side } $sides {
  dict set figures ${check}_all [worst $side]
  if { $view eq "site" } {
    # internal: register and macro to register and macro; ports: the budgets at the site's pins
    dict set figures ${check}_internal [worst $side -from $leaf_cells -to $leaf_cells]
    set from_ports [worst $side -from [all_inputs]]
    set to_ports [worst $side -to [all_outputs]]
    dict set figures ${check}_ports [least $from_ports $to_ports]
  } elseif { $view eq "top" } {
    # top: the top's own cells and ports; sites: paths into or out of the sites' Liberty view
    set endpoints [concat $top_cells $ports]
    dict set figures ${check}_top [worst $side -from $endpoints -to $endpoints]
    set into [worst $side -to $sites]
    set from [worst $side -from $sites]
    dict set figures ${check}_sites [least $into $from]
  } else {
    set endpoints [concat $top_cells $ports]
    dict set figures ${check}_top [worst $side -from $endpoints -to $endpoints]
    set site_pins [get_pins u_site*/*]
    dict set figures ${check}_crossing [worst $side -through $site_pins]
    foreach site {0 1 2 3} {
      set inside [get_cells u_site$site/*]
      dict set figures ${check}_site${site}_internal [worst $side -from $inside -to $inside]
      dict set figures ${check}_site${site}_crossing [worst $side -through [get_pins u_site$site/*]]
    }
    # Neighbours through the feed-through: down bus outward (dnx_* to dn_*), up bus inward (up_* to upx_*)
    foreach { inner outer } {1 0 2 3} {
      dict set figures ${check}_site${inner}_to_site$outer \
        [worst $side -through [get_pins u_site$inner/dnx_*] -through [get_pins u_site$outer/dn_*]]
      dict set figures ${check}_site${outer}_to_site$inner \
        [worst $side -through [get_pins u_site$outer/up_*] -through [get_pins u_site$inner/upx_*]]
    }
  }
}

# PATH REPORTS
puts "flat_timing: view $view, mode $mode, corner $corner"
foreach { check side } $sides {
  path_table "ten worst $check paths" $side 10
  if { $view eq "flat" } {
    path_table "ten worst $check paths across a site's boundary" $side 10 -through [get_pins u_site*/*]
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/${tag}_$check.rpt
  if { $view eq "flat" } {
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -through [get_pins u_site*/*] -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
      > $out/${tag}_${check}_crossing.rpt
  }
}

# CLOCK ARRIVAL
# Rising edge at every register clock pin and SRAM clock pin (all_registers gives both; clock
# gates are not registers), midway between early and late so that the derates count as no spread.
# Insertion is the latest late arrival. Regions: each site and the top's own cells.
proc region { name } {
  if { [regexp {^(u_site[0-3])/} $name -> site] } {
    return $site
  }
  return top
}

# A register whose clock gate is held shut by the mode's constants has no arrival (the outer
# sites' inner-delay stages, whose enable site_outer holds at 0). It is counted apart.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals [dict create]
  set stopped {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] } {
      fail "no clock arrival at [get_full_name $pin]"
    }
    set name [get_full_name $pin]
    if { abs($early) > 1e6 || abs($late) > 1e6 } {
      lappend stopped $name
      continue
    }
    set middle [expr { ($early + $late) / 2 }]
    foreach key [list all [region $name]] {
      dict lappend arrivals $key [list $middle $late $name]
    }
  }
  if { ![dict exists $arrivals all] } {
    fail "clock $clock_name reaches no register"
  }
  if { [llength $stopped] } {
    set groups [lsort -unique [lmap name $stopped { regsub -all {\[[0-9]+\]} [regsub {/[^/]*$} $name {}] {} }]]
    puts [format "flat_timing: clock %s stopped by constants at %d sinks: %s" $clock_name [llength $stopped] \
      [join $groups {, }]]
  }
  foreach key [lsort [dict keys $arrivals]] {
    set sinks [dict get $arrivals $key]
    set by_middle [lsort -real -index 0 $sinks]
    set by_late [lsort -real -index 1 $sinks]
    set spread [expr { [lindex $by_middle end 0] - [lindex $by_middle 0 0] }]
    set insertion [lindex $by_late end 1]
    dict set figures ${clock_name}_${key}_spread [format %.3f $spread]
    dict set figures ${clock_name}_${key}_insertion [format %.3f $insertion]
    puts [format "flat_timing: clock %s %-7s %6d sinks, arrival %.3f to %.3f ns, spread %.3f ns, insertion %.3f ns" \
      $clock_name $key [llength $sinks] [lindex $by_middle 0 0] [lindex $by_middle end 0] $spread $insertion]
    if { $key eq "all" } {
      puts "flat_timing: clock $clock_name earliest [lindex $by_middle 0 2], latest [lindex $by_middle end 2]"
    }
  }
}

# FIGURES
set handle [open $out/$tag.txt w]
dict for { name value } $figures {
  puts $handle "$name $value"
}
close $handle
if { $view ne "flat" } {
  dict for { name value } $figures {
    puts [format "flat_timing: %-28s %8s" $name $value]
  }
  exit 0
}

# COMPARISON WITH THE LEVELS
# Each flat figure beside the level's own figure for the same paths, and the difference (flat
# less the level's).
proc read_figures { file } {
  if { ![file readable $file] } {
    fail "no figures $file: run the site and top views of the same mode and corner first"
  }
  set handle [open $file]
  set result [dict create]
  foreach line [split [read $handle] \n] {
    if { [llength $line] == 2 } {
      dict set result {*}$line
    }
  }
  close $handle
  return $result
}
set site_figures [read_figures $out/site_${mode}_$corner.txt]
set top_figures [read_figures $out/top_${mode}_$corner.txt]

proc compare { label flat level_label level } {
  if { $flat eq "none" || $level eq "none" } {
    set difference "-"
  } else {
    set difference [format %+.3f [expr { $flat - $level }]]
  }
  puts [format "flat_timing: %-34s flat %8s   %-22s %8s   difference %7s" $label $flat $level_label $level $difference]
}

foreach { check side } $sides {
  set site_all [dict get $site_figures ${check}_all]
  set top_all [dict get $top_figures ${check}_all]
  compare "$check, all paths" [dict get $figures ${check}_all] "site or top alone" [least $site_all $top_all]
  foreach site {0 1 2 3} {
    compare "$check, inside u_site$site" [dict get $figures ${check}_site${site}_internal] \
      "site alone, internal" [dict get $site_figures ${check}_internal]
  }
  compare "$check, across site boundaries" [dict get $figures ${check}_crossing] \
    "top at the site views" [dict get $top_figures ${check}_sites]
  compare "$check, across site boundaries" [dict get $figures ${check}_crossing] \
    "site alone, port paths" [dict get $site_figures ${check}_ports]
  foreach site {0 1 2 3} {
    compare "$check, across u_site$site" [dict get $figures ${check}_site${site}_crossing] \
      "top at the site views" [dict get $top_figures ${check}_sites]
  }
  foreach pair {site1_to_site0 site0_to_site1 site2_to_site3 site3_to_site2} {
    compare "$check, $pair" [dict get $figures ${check}_$pair] "top at the site views" [dict get $top_figures ${check}_sites]
  }
  compare "$check, top's own paths" [dict get $figures ${check}_top] "top alone, own paths" [dict get $top_figures ${check}_top]
}
foreach clock {clk_core hclk} {
  foreach kind {spread insertion} {
    if { [dict exists $figures ${clock}_all_$kind] && [dict exists $top_figures ${clock}_top_$kind] } {
      compare "$clock $kind, all sinks" [dict get $figures ${clock}_all_$kind] "top alone, own sinks" \
        [dict get $top_figures ${clock}_top_$kind]
    }
  }
}
foreach kind {spread insertion} {
  foreach site {0 1 2 3} {
    compare "clk_core $kind, u_site$site" [dict get $figures clk_core_u_site${site}_$kind] "site alone" \
      [dict get $site_figures clk_core_all_$kind]
  }
}

# VERDICT
set failures 0
foreach { check side } $sides {
  set slack [dict get $figures ${check}_all]
  if { $slack ne "none" && $slack < 0 } {
    puts "flat_timing: FAIL $check slack $slack ns in $mode at $corner"
    incr failures
  }
}
foreach { kind target } [list spread $skew_target insertion $insertion_target] {
  set value [dict get $figures clk_core_all_$kind]
  if { $value > $target } {
    puts "flat_timing: FAIL clk_core $kind $value ns over the target of $target ns"
    incr failures
  }
}
if { $failures } {
  exit 1
}
puts "flat_timing: pass, $mode at $corner"
exit 0
