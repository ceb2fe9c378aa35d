# ECO 1: FALLING-EDGE TRIGGER SELECT ON SPARE CELLS
# Each edit finds its place from the registers around it and stops if the netlist is not the one
# it was written for.
set block [ord::get_db_block]

proc q_net { name } {
  set inst [eco_inst $name]
  return [eco_output_net $inst Q]
}

proc driver_inst { net } {
  set iterm [eco_driver $net]
  if { $iterm eq "" } {
    error "eco1: [$net getName] has no driving cell"
  }
  return [$iterm getInst]
}

proc expect_master { inst pattern } {
  if { ![string match $pattern [[$inst getMaster] getName]] } {
    error "eco1: [$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "eco1: [$inst getName]/$pin is open"
  }
  return $net
}

# Functional loads: input pins other than scan data and the register named
proc functional_loads { net { except "" } } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set inst [$iterm getInst]
    if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD" } continue
    if { $except ne "" && [$inst getName] eq $except } continue
    lappend loads $iterm
  }
  return $loads
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    error "eco1: no port $name"
  }
  return [$bterm getNet]
}

# Net of an input port after its input buffer, where the port net has one
proc buffered_port_net { name } {
  set net [port_net $name]
  set loads [functional_loads $net]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match sg13g2_buf* [[$inst getMaster] getName]] } {
      return [eco_output_net $inst X]
    }
  }
  return $net
}

# REGISTERS OF THE CHANGE
set trig_q [eco_inst {u_stb_bcast.trig_q$_DFF_PP0_}]
set trig_last_q [eco_inst {u_stb_bcast.trig_last_q$_DFF_PP0_}]
set trig_bcast_q [eco_inst {u_top_ctrl.trig_bcast_q$_DFFE_PP0P_}]

# NEW REGISTER: TRIG_FALL
# A spare scan flop on the core clock near TOP_CTRL bit 0, with its reset and scan enable
set clock_net [pin_net $trig_bcast_q CLK]
lassign [eco_centre $trig_bcast_q] x y
set clock [eco_clock_root $clock_net]
if { $clock ne "clk_core" } {
  error "eco1: trig_bcast_q is clocked from '$clock', not clk_core"
}
set trig_fall [eco_take sg13g2_sdfrbpq_1 $x $y clk_core]
# The spare keeps its instance name: a renamed cell counts as one removed and one added.
set trig_fall_net [eco_net u_top_ctrl.trig_fall_q]
eco_connect $trig_fall Q $trig_fall_net
lassign [eco_centre $trig_fall] fx fy
eco_connect $trig_fall RESET_B [eco_net_with_room [pin_net $trig_bcast_q RESET_B] $fx $fy]
eco_connect $trig_fall SCE [eco_net_with_room [pin_net $trig_bcast_q SCE] $fx $fy]

# Scan: the flop joins the nearest link of a core chain
eco_insert_in_chain $trig_fall $trig_fall_net clk_core

# Write: the same select as bit 0, D = write ? wdata[1] : trig_fall
# trig_bcast_q's D is o21ai(A1 = ~q, A2 = write, B1 = nand2(write, wdata[0])).
set bcast_d [driver_inst [pin_net $trig_bcast_q D]]
expect_master $bcast_d sg13g2_o21ai_*
set write_net [pin_net $bcast_d A2]
set bcast_nand [driver_inst [pin_net $bcast_d B1]]
expect_master $bcast_nand sg13g2_nand2_*
if { [pin_net $bcast_nand A] ne $write_net && [pin_net $bcast_nand B] ne $write_net } {
  error "eco1: [$bcast_nand getName] does not take the TOP_CTRL write select"
}
set wdata_1 [q_net {u_bus_master.cmd_data_q[1]$_DFFE_PP0P_}]
set trig_fall_d [eco_gate sg13g2_mux2_1 $x $y [list A0 $trig_fall_net A1 $wdata_1 S $write_net] X eco1_trig_fall_d]
eco_connect $trig_fall D $trig_fall_d

# EDGE POLARITY
# Both samples pass an XOR with trig_fall ahead of the edge gate; the raw trig_q still feeds
# trig_last_q and the scan chain.
set trig_q_net [q_net {u_stb_bcast.trig_q$_DFF_PP0_}]
set trig_last_net [q_net {u_stb_bcast.trig_last_q$_DFF_PP0_}]
lassign [eco_centre $trig_q] x y
foreach { sample net except } [list now $trig_q_net [$trig_last_q getName] last $trig_last_net ""] {
  set loads [functional_loads $net $except]
  if { [llength $loads] == 0 } {
    error "eco1: the $sample sample of trig_in has no load"
  }
  set out [eco_gate sg13g2_xor2_1 $x $y [list A $net B $trig_fall_net] X eco1_trig_${sample}]
  foreach iterm $loads {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $out
  }
  puts "eco1: trig_in's $sample sample to [llength $loads] loads through an XOR"
}

# TOP_CTRL READ, BIT 1
# Bit 0 reads trig_bcast_q through nand3(trig_bcast_q, a3, ~a2) and o21ai(A1 = ~(~a4 & a5), A2):
# that is the TOP_CTRL decode (index 10). Bit 1 takes trig_fall through the same decode, gated by
# the top-register read ~(execute & top & ~write), which the answer path of bit 0 has, and joins
# rbf_resp.held_q[1] with an OR at its D. A top read always loads held_q, and bit 1 of TOP_CTRL
# read 0 before.
set bcast_pos {}
foreach iterm [functional_loads [q_net {u_top_ctrl.trig_bcast_q$_DFFE_PP0P_}]] {
  set inverter [$iterm getInst]
  if { ![string match sg13g2_inv_* [[$inverter getMaster] getName]] } continue
  foreach second [functional_loads [eco_output_net $inverter Y]] {
    set again [$second getInst]
    if { [string match sg13g2_inv_* [[$again getMaster] getName]] } {
      lappend bcast_pos [eco_output_net $again Y]
    }
  }
}
set read_nand ""
foreach net $bcast_pos {
  foreach iterm [functional_loads $net] {
    if { [string match sg13g2_nand3_* [[[$iterm getInst] getMaster] getName]] } {
      set read_nand [$iterm getInst]
      set read_pin [[$iterm getMTerm] getName]
    }
  }
}
if { $read_nand eq "" } {
  error "eco1: no nand3 reads trig_bcast_q"
}
set decode_low {}
foreach pin { A B C } {
  if { $pin ne $read_pin } { lappend decode_low [pin_net $read_nand $pin] }
}
set read_or ""
foreach iterm [functional_loads [eco_output_net $read_nand Y]] {
  if { [string match sg13g2_o21ai_* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A2" } {
    set read_or [$iterm getInst]
  }
}
if { $read_or eq "" } {
  error "eco1: the trig_bcast_q read gate feeds no o21ai"
}
set decode_high [pin_net $read_or A1]

# Top-register read: nand2b(A_N = cmd_write_q, B = execute & top), a load of the same
# execute & top net that W's nand2 with cmd_write_q takes
set write_root [q_net {u_bus_master.cmd_write_q$_DFFE_PP0P_}]
proc from_root { net root } {
  while { $net ne $root } {
    set driver [eco_driver $net]
    if { $driver eq "" || ![eco_is_buffer [$driver getInst]] } { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}
set top_command ""
foreach iterm [[driver_inst $write_net] getITerms] {
  if { ![$iterm isInputSignal] } continue
  set gate [driver_inst [$iterm getNet]]
  if { ![string match sg13g2_nand2_* [[$gate getMaster] getName]] } continue
  if { [from_root [pin_net $gate A] $write_root] } { set top_command [pin_net $gate B] }
  if { [from_root [pin_net $gate B] $write_root] } { set top_command [pin_net $gate A] }
}
if { $top_command eq "" } {
  error "eco1: no execute & top term in the TOP_CTRL write select"
}
set not_top_read ""
foreach iterm [functional_loads $top_command] {
  set gate [$iterm getInst]
  if { [string match sg13g2_nand2b_* [[$gate getMaster] getName]] && [[$iterm getMTerm] getName] eq "B" \
       && [from_root [pin_net $gate A_N] $write_root] } {
    set not_top_read [eco_output_net $gate Y]
  }
}
if { $not_top_read eq "" } {
  error "eco1: no top-register read term beside the TOP_CTRL write select"
}

set held [eco_inst {u_rbf_resp.held_q[1]$_DFFE_PP0P_}]
lassign [eco_centre $held] x y
set decode_part [eco_gate sg13g2_and2_1 $x $y [list A [lindex $decode_low 0] B [lindex $decode_low 1]] X eco1_top_ctrl_a3_a2]
set fall_part [eco_gate sg13g2_nand2_1 $x $y [list A $trig_fall_net B $decode_part] Y eco1_read_fall_n]
set fall_read_n [eco_gate sg13g2_or2_1 $x $y [list A $decode_high B $fall_part] X eco1_read_fall_sel_n]
set fall_read [eco_gate sg13g2_nor2_1 $x $y [list A $fall_read_n B $not_top_read] Y eco1_read_fall]
set held_d [eco_gate sg13g2_or2_1 $x $y [list A [pin_net $held D] B $fall_read] X eco1_held_d_1]
eco_connect $held D $held_d
puts "eco1: TOP_CTRL bit 1 read into [$held getName]"

# TOP_ID 0x0D55_0002
# hrdata_q[0]'s D is o21ai(A1, A2 = host read, B1 = nand3(host read, host register,
# host_rdata[0])); the host register term is the one whose cone reaches haddr[15]. At index 0 bit 0
# was 1 and bit 1 was 0: host_rdata[0] is XORed with index 0, and hrdata_q[1]'s D with
# host read & host register & index 0.
proc reaches_port { net port depth } {
  if { [llength [$net getBTerms]] } {
    return [expr { [[lindex [$net getBTerms] 0] getName] eq $port }]
  }
  if { $depth == 0 } { return 0 }
  set driver [eco_driver $net]
  if { $driver eq "" } { return 0 }
  foreach iterm [[$driver getInst] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches_port [$iterm getNet] $port [expr { $depth - 1 }]] } {
      return 1
    }
  }
  return 0
}
set bit0 [eco_inst {u_ahb_slave.hrdata_q[0]$_DFFE_PP0P_}]
set d_gate [driver_inst [pin_net $bit0 D]]
expect_master $d_gate sg13g2_o21ai_*
set host_read [pin_net $d_gate A2]
set nand [driver_inst [pin_net $d_gate B1]]
expect_master $nand sg13g2_nand3_*
set host_register ""
set data_pin ""
foreach pin { A B C } {
  set net [pin_net $nand $pin]
  if { $net eq $host_read } continue
  if { [reaches_port $net {haddr[15]} 12] } {
    set host_register $net
  } else {
    set data_pin $pin
  }
}
if { $host_register eq "" || $data_pin eq "" } {
  error "eco1: [$nand getName] does not take host read, host register and host_rdata\[0\]"
}

lassign [eco_centre $nand] x y
set index_0 [eco_gate sg13g2_nor2_1 $x $y [list A [buffered_port_net {haddr[3]}] B [buffered_port_net {haddr[2]}]] \
  Y eco1_index_0]
set out [eco_gate sg13g2_xor2_1 $x $y [list A [pin_net $nand $data_pin] B $index_0] X eco1_host_rdata_0]
eco_connect $nand $data_pin $out

set bit1 [eco_inst {u_ahb_slave.hrdata_q[1]$_DFFE_PP0P_}]
lassign [eco_centre $bit1] x y
set host_both [eco_gate sg13g2_and2_1 $x $y [list A $host_read B $host_register] X eco1_host_read_register]
set id_read [eco_gate sg13g2_and2_1 $x $y [list A $host_both B $index_0] X eco1_id_read]
set bit1_d [eco_gate sg13g2_xor2_1 $x $y [list A [pin_net $bit1 D] B $id_read] X eco1_hrdata_d_1]
eco_connect $bit1 D $bit1_d
puts "eco1: TOP_ID bits 1:0 at [$nand getName]/$data_pin and [$bit1 getName]"
