# ECO 2 AT THE TOP: TOP_ID 0x0D55_0003 ON SPARE CELLS
# Every net is found from the registers and ports around it, and the edit stops if the netlist is
# not top-83's.
set block [ord::get_db_block]

proc driver_inst { net } {
  set iterm [eco_driver $net]
  if { $iterm eq "" } {
    error "eco2: [$net getName] has no driving cell"
  }
  return [$iterm getInst]
}

proc expect_master { inst pattern } {
  if { ![string match $pattern [[$inst getMaster] getName]] } {
    error "eco2: [$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "eco2: [$inst getName]/$pin is open"
  }
  return [$iterm getNet]
}

proc input_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend loads $iterm }
  }
  return $loads
}

# Net of an input port after its input buffer, where the port net has one
proc buffered_port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    error "eco2: no port $name"
  }
  set net [$bterm getNet]
  set loads [input_loads $net]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match sg13g2_buf* [[$inst getMaster] getName]] } {
      return [eco_output_net $inst X]
    }
  }
  return $net
}

proc reaches_port { net port depth } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq $port } { return 1 }
  }
  if { $depth == 0 } { return 0 }
  set driver [eco_driver $net]
  if { $driver eq "" } { return 0 }
  foreach iterm [[$driver getInst] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" \
         && [reaches_port [$iterm getNet] $port [expr { $depth - 1 }]] } {
      return 1
    }
  }
  return 0
}

# INDEX 0 OF THE HOST REGISTERS
# TOP_ID bit 1 reads 1 at index 0 through or3(haddr[2], haddr[3], ~host register), whose output
# is low exactly for a host register at index 0. The host register term is told by its cone,
# which reaches haddr[15].
set address_2 [buffered_port_net {haddr[2]}]
set address_3 [buffered_port_net {haddr[3]}]
set decode ""
foreach iterm [input_loads $address_2] {
  set gate [$iterm getInst]
  if { ![string match sg13g2_or3_* [[$gate getMaster] getName]] } continue
  set others {}
  foreach pin { A B C } {
    set net [pin_net $gate $pin]
    if { $net ne $address_2 && $net ne $address_3 } { lappend others $net }
  }
  if { [llength $others] != 1 } continue
  if { $decode ne "" } {
    error "eco2: both [$decode getName] and [$gate getName] take haddr\[3:2\] into an or3"
  }
  set decode $gate
  set not_host_register [lindex $others 0]
}
if { $decode eq "" } {
  error "eco2: no or3 of haddr\[3:2\] and the host register term"
}
if { ![reaches_port $not_host_register {haddr[15]} 12] } {
  error "eco2: [$not_host_register getName] at [$decode getName] is no host register term"
}
set not_id_register [eco_output_net $decode X]

# HOST READ
# Bit 1's read data is a22oi(A1 = held_q[1], A2 = ~host read, B1 = host read, B2 = the host
# register read), and the host register read is o21ai with the or3 above on B1.
set held_1 [eco_output_net [eco_inst {u_rbf_resp.held_q[1]$_DFFE_PP0P_} ] Q]
set select ""
foreach iterm [input_loads $not_id_register] {
  set gate [$iterm getInst]
  if { ![string match sg13g2_o21ai_* [[$gate getMaster] getName]] || [[$iterm getMTerm] getName] ne "B1" } continue
  foreach load [input_loads [eco_output_net $gate Y]] {
    set candidate [$load getInst]
    if { [string match sg13g2_a22oi_* [[$candidate getMaster] getName]] && [[$load getMTerm] getName] eq "B2" \
         && [pin_net $candidate A1] eq $held_1 } {
      set select $candidate
    }
  }
}
if { $select eq "" } {
  error "eco2: no a22oi takes held_q\[1\] and the TOP_ID read of bit 1"
}
set host_read [pin_net $select B1]
set not_host_read [pin_net $select A2]
set inverter [driver_inst $not_host_read]
expect_master $inverter sg13g2_inv_*
if { [pin_net $inverter A] ne $host_read } {
  error "eco2: [$select getName]/A2 is not the complement of its B1"
}

# BIT 0
# hrdata_q[0]'s D is a nand4 over the other reads of bit 0, all of which are 0 for a host register
# read at index 0, where TOP_ID bit 0 was 0. An OR with host read & index 0 is therefore exact.
set bit0 [eco_inst {u_ahb_slave.hrdata_q[0]$_DFFE_PP0P_}]
set bit0_d [pin_net $bit0 D]
expect_master [driver_inst $bit0_d] sg13g2_nand4_*

lassign [eco_centre $decode] x y
set id_read [eco_gate sg13g2_nor2_1 $x $y [list A $not_host_read B $not_id_register] Y eco2_top_id_read]
lassign [eco_centre $bit0] x y
set bit0_new [eco_gate sg13g2_or2_1 $x $y [list A $bit0_d B $id_read] X eco2_hrdata_d_0]
eco_connect $bit0 D $bit0_new
puts "eco2: TOP_ID bit 0 from [$decode getName] and [$select getName] into [$bit0 getName]"
