# CLOCK ARRIVAL REPORT OF DSS_TOP
# Clock arrival at one corner over both levels: each site's clock pin plus the site's own
# insertion from its timing view (min and max clock tree path at the pin's slew), and the
# top's own registers and macro clock pins. Inputs by environment:
#   CLOCK_DB                 database (default: the flow's 4_cts.odb)
#   CLOCK_CORNER             slow, typ or fast (default slow); Liberty from <CORNER>_LIB_FILES
#   CLOCK_SITE_LIB           the site's timing view at that corner, where that list has none
#   CLOCK_PARASITICS         placement (default), global_routing, or a SPEF file
#   CLOCK_MAX_SKEW_NS        limit on each clock's skew over all its sinks of both levels
#   CLOCK_MAX_INSERTION_NS   limit on each clock's latest arrival, inside the sites included
# A limit that is exceeded, a missing input or a clock with no sinks ends the run with exit 1.
source [file join [file dirname [info script]] .. flow top clock_common.tcl]

proc fail { message } {
  puts "clock_report_top: FAIL $message"
  exit 1
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set corner [setting CLOCK_CORNER slow]
set database [setting CLOCK_DB $::env(RESULTS_DIR)/4_cts.odb]
set parasitics [setting CLOCK_PARASITICS placement]
set libraries [string toupper $corner]_LIB_FILES
if { ![info exists ::env($libraries)] } {
  fail "no $libraries for corner $corner"
}
set liberty_files $::env($libraries)
if { [setting CLOCK_SITE_LIB ""] ne "" } {
  lappend liberty_files $::env(CLOCK_SITE_LIB)
}
foreach file [concat [list $database $::env(TOP_SDC_FILE)] $liberty_files] {
  if { ![file exists $file] } {
    fail "no file $file"
  }
}
set ::env([string toupper $corner]_LIB_FILES) $liberty_files

# LOAD
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if { $parasitics eq "placement" } {
  estimate_parasitics -placement
} elseif { $parasitics eq "global_routing" } {
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}

# SINKS
# Blocks whose timing view holds a clock tree path have registers inside: their pin
# arrival plus that path is their registers' arrival. Other blocks' clock pins count
# as macro pins.

puts "clock_report_top: database $database"
puts "clock_report_top: corner $corner, parasitics $parasitics"
set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set kinds [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_property $pin instance]
    set cell [get_name [get_property $inst liberty_cell]]
    set pin_name [get_property $pin lib_pin_name]
    lassign [clock_arrival_range $pin ""] early late
    set arrival [expr { ($early + $late) / 2 }]
    if { [[[[ord::get_db_block] findInst [get_name $inst]] getMaster] isBlock] } {
      set liberty [clock_liberty_of $cell $corner]
      set inside [clock_internal_latency $liberty $cell $pin_name [get_property $pin slew_max_rise]]
      if { [llength $inside] } {
        lassign $inside inner_early inner_late
        puts [format "clock_report_top: %s %s pin %.3f ns, inside %.3f to %.3f ns, registers %.3f to %.3f ns" \
          $name [get_full_name $pin] $arrival $inner_early $inner_late \
          [expr { $arrival + $inner_early }] [expr { $arrival + $inner_late }]]
        dict lappend kinds site [list [expr { $arrival + $inner_early }] [expr { $late + $inner_late }] [get_full_name $pin]]
        dict lappend kinds site [list [expr { $arrival + $inner_late }] [expr { $late + $inner_late }] [get_full_name $pin]]
        continue
      }
      dict lappend kinds macro [list $arrival $late [get_full_name $pin]]
    } else {
      dict lappend kinds register [list $arrival $late [get_full_name $pin]]
    }
  }
  if { ![dict size $kinds] } {
    fail "clock $name reaches no sink"
  }

  # FIGURES
  # Per kind and over all: earliest, latest, spread, mean, and insertion (latest late arrival)
  set all {}
  foreach kind {site register macro} {
    if { ![dict exists $kinds $kind] } {
      continue
    }
    set sinks [dict get $kinds $kind]
    set all [concat $all $sinks]
    set by_arrival [lsort -real -index 0 $sinks]
    set mean [expr { [tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / [llength $sinks] }]
    puts [format "clock_report_top: %s %-8s %5d sinks, arrival %.3f to %.3f ns, spread %.3f ns, mean %.3f ns, insertion %.3f ns" \
      $name $kind [llength $sinks] [lindex $by_arrival 0 0] [lindex $by_arrival end 0] \
      [expr { [lindex $by_arrival end 0] - [lindex $by_arrival 0 0] }] $mean \
      [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 1 }]]]
  }
  set by_arrival [lsort -real -index 0 $all]
  set skew [expr { [lindex $by_arrival end 0] - [lindex $by_arrival 0 0] }]
  set by_late [lsort -real -index 1 $all]
  set insertion [lindex $by_late end 1]
  puts [format "clock_report_top: %s skew_ns %.3f, earliest %s, latest %s" $name $skew \
    [lindex $by_arrival 0 2] [lindex $by_arrival end 2]]
  puts [format "clock_report_top: %s insertion_ns %.3f at %s" $name $insertion [lindex $by_late end 2]]

  # LIMITS
  foreach {limit figure} [list CLOCK_MAX_SKEW_NS $skew CLOCK_MAX_INSERTION_NS $insertion] {
    set value [setting $limit ""]
    if { $value eq "" } {
      continue
    }
    if { $figure > $value } {
      puts [format "clock_report_top: FAIL %s %s: %.3f ns over the limit of %s ns" $name $limit $figure $value]
      incr failures
    } else {
      puts [format "clock_report_top: pass %s %s: %.3f ns within %s ns" $name $limit $figure $value]
    }
  }
}
if { $failures } {
  exit 1
}
exit 0
