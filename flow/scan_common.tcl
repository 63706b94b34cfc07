# Net on the core side of the pad that serves a top-level port.
proc pad_core_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 920 "No port $port." }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    foreach pin {p2c c2p} {
      set core_pin [$inst findITerm $pin]
      if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} {
        return [$core_pin getNet]
      }
    }
  }
  utl::error FLW 921 "No pad with a core-side net on port $port."
}

# Output pin of the cell that drives a net, or NULL.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Shift-clock group of a register: its clock is traced back through buffers
# and inverters to a clock gate named ...group_N...u_icg. Returns -1 for a
# register that no such gate serves.
proc scan_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return -1 }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match sg13g2_lgcp* $master]} {
      if {[regexp {group_([0-3])\.u_icg$} [$gate getName] -> group]} { return $group }
      return -1
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return -1 }
    set net [[$gate findITerm A] getNet]
  }
  return -1
}

# Registers that are never scanned: the shift-slot counter of the clock and
# reset unit runs the group clocks while shifting.
proc scan_excluded {inst} {
  string match *clock_reset.*slot* [$inst getName]
}

# Net on a register's Q, made if nothing reads Q yet.
proc register_output {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# The net behind any buffers, or pairs of inverters, that drive a net.
proc buffered_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$cell findITerm A] getNet]
      continue
    }
    if {![string match sg13g2_inv_* $master]} break
    set first [net_driver [[$cell findITerm A] getNet]]
    if {$first eq "NULL" || ![string match sg13g2_inv_* [[[$first getInst] getMaster] getName]]} break
    set net [[[$first getInst] findITerm A] getNet]
  }
  return $net
}
