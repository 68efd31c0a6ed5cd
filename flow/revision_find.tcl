# Objects of the revision ECO, found by query in the routed database. Sourced by the dry run and the ECO stage after
# read_db, with the bit lists of ECO_BITS (changed_bits, set_by_id, never_set).
source $::env(ECO_BITS)
set block [ord::get_db_block]

# READ DATA REGISTERS
# The register behind the read data pin, through the port buffers.
proc read_register {bit} {
  set port [$::block findBTerm "cfg_rdata\[$bit\]"]
  if {$port eq "NULL"} {
    error "no port cfg_rdata\[$bit\]"
  }
  set net [$port getNet]
  for {set hops 0} {$hops < 8} {incr hops} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "cfg_rdata\[$bit\] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      error "cfg_rdata\[$bit\] is driven through $master [$inst getName], not a buffer or delay cell"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no register within 8 buffers of cfg_rdata\[$bit\]"
}

proc data_net {register} {
  return [[$register findITerm D] getNet]
}

# FAN-IN
# Nets of the fan-in of a net, each with the fewest gates between it and the start and the inversions on that way,
# stopping at registers.
proc fan_in {start depth} {
  set found [dict create [$start getName] [list 0 0]]
  set front [list [list $start 0 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net level parity
      if {$level >= $depth} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} continue
      set inverting [regexp {^sg13g2_(inv|nand|nor|a\d+oi|o\d+ai|a\d+o\d*i|xnor)} $master]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        if {$input eq "NULL" || [dict exists $found [$input getName]]} continue
        set value [list [expr {$level + 1}] [expr {($parity + $inverting) % 2}]]
        dict set found [$input getName] $value
        lappend next [list $input {*}$value]
      }
    }
    set front $next
  }
  return $found
}

# The net of the other polarity: the input of the net's inverter, or the output of an inverter that it drives.
proc complement_of {net} {
  set driver [[$net getFirstOutput] getInst]
  if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
    return [[$driver findITerm A] getNet]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "[$net getName] has no inverter on either side"
}

# ID READ SELECT
# The net that is 1 in the cycle that loads the ID into the read data register: it forces every bit that only the ID
# sets, and no bit that no local read sets depends on it. Of such nets the one nearest the registers is taken, with
# the polarity given by the inversions between it and the registers. Its complement is the net on the other side of an
# inverter.
proc id_select {} {
  set candidates {}
  set first 1
  foreach bit $::set_by_id {
    set cone [fan_in [data_net [read_register $bit]] 4]
    if {$first} {
      set candidates $cone
      set first 0
      continue
    }
    foreach name [dict keys $candidates] {
      if {![dict exists $cone $name] || [lindex [dict get $cone $name] 1] != [lindex [dict get $candidates $name] 1]} {
        dict unset candidates $name
      } else {
        dict set candidates $name [list [expr {max([lindex [dict get $cone $name] 0], [lindex [dict get $candidates $name] 0])}] \
          [lindex [dict get $cone $name] 1]]
      }
    }
  }
  foreach bit $::never_set {
    foreach name [dict keys [fan_in [data_net [read_register $bit]] 8]] {
      dict unset candidates $name
    }
  }
  set ranked [lsort -integer -index 1 [lmap name [dict keys $candidates] {list $name [lindex [dict get $candidates $name] 0]}]]
  if {![llength $ranked]} {
    error "no net selects the ID read"
  }
  set name [lindex $ranked 0 0]
  set net [$::block findNet $name]
  set complement [complement_of $net]
  if {[lindex [dict get $candidates $name] 1]} {
    return [list $complement $net $ranked]
  }
  return [list $net $complement $ranked]
}

# SPARE GROUPS
# Each bit that falls to 0 takes an AND of its old data and the select's complement, each bit that rises to 1 an OR
# of its old data and the select, made by a spare inverter from the complement at the group, so that the select
# itself, which drives the ID's other bits, gets no new load. The group with these cells nearest the registers and
# the gates that drive them is taken.
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc needed_roles {} {
  set roles {}
  set rising 0
  foreach item $::changed_bits {
    lassign $item bit value
    if {$value} {
      lappend roles or
      set rising 1
    } else {
      lappend roles and
    }
  }
  if {$rising} {
    lappend roles inv1
  }
  return $roles
}

proc spare_groups {} {
  set groups {}
  foreach inst [$::block getInsts] {
    if {[regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> group role]} {
      dict lappend groups $group $role
    }
  }
  if {![dict size $groups]} {
    error "the layout holds no spare_* cells"
  }
  return $groups
}

proc choose_group {points} {
  set roles [needed_roles]
  set best {}
  dict for {group members} [spare_groups] {
    set total 0
    set complete 1
    foreach role $roles {
      if {$role ni $members} {
        set complete 0
        break
      }
      set inst [$::block findInst ${group}_$role]
      set centre [list [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}] \
                       [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]]
      foreach point $points {
        incr total [distance $centre $point]
      }
    }
    if {$complete && (![llength $best] || $total < [lindex $best 1])} {
      set best [list $group $total]
    }
  }
  if {![llength $best]} {
    error "no spare group holds [join $roles {, }]"
  }
  return [lindex $best 0]
}

# PLAN
# Every connection of the change: the spare cell and pin, and the net that it takes (an existing net by name, or a
# new one). A new data net leads from each gate to its register.
proc revision_plan {} {
  lassign [id_select] select complement ranked
  set points {}
  set bits {}
  foreach item $::changed_bits {
    lassign $item bit value
    set register [read_register $bit]
    set old [data_net $register]
    set driver [$old getFirstOutput]
    if {$driver eq "NULL"} {
      error "the data net [$old getName] of [$register getName] has no driver"
    }
    lappend points [pin_point [$register findITerm D]] [pin_point $driver]
    lappend bits [list $bit $value $register $old]
  }
  lappend points [pin_point [$complement getFirstOutput]]
  set group [choose_group $points]

  set connections {}
  foreach item $bits {
    lassign $item bit value register old
    set role [expr {$value ? "or" : "and"}]
    set cell [$::block findInst ${group}_$role]
    set second [expr {$value ? "eco_revision_select" : [$complement getName]}]
    lappend connections [list $cell A [$old getName]] [list $cell B $second] [list $cell X eco_revision_$bit] \
      [list $register D eco_revision_$bit]
  }
  if {"inv1" in [needed_roles]} {
    set inverter [$::block findInst ${group}_inv1]
    lappend connections [list $inverter A [$complement getName]] [list $inverter Y eco_revision_select]
  }
  return [dict create select $select complement $complement ranked $ranked bits $bits group $group \
    connections $connections]
}

# The plan applied: the taken spares and their tie nets lose dont_touch, their inputs leave the tie nets, and the
# registers' data pins move to the new nets. Returns every net whose pins change.
proc apply_plan {plan} {
  set touched {}
  foreach item [dict get $plan connections] {
    lassign $item inst pin name
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      lappend touched [$net getName]
      $iterm disconnect
    }
    set target [$::block findNet $name]
    if {$target eq "NULL"} {
      set target [odb::dbNet_create $::block $name]
    }
    $iterm connect $target
    lappend touched $name
  }
  return [lsort -unique $touched]
}
