# Edits of a metal-only change script
#
# The metal-only stage runs a change script twice. The first pass,
# eco_check_change, only checks: every edit finds its objects and the state
# it expects, against the base as the earlier edits of the change would
# leave it, and nothing in the database changes. The stage stops there if one
# edit fails, so a change written for another layout edits nothing. The
# second pass makes the edits. eco_expect_net states the net that a pin of
# the base is on, so that a change can check that a name it uses still means
# the object it was written for.
#
# Every net that an edit touches is kept in touched_nets.

set touched_nets {}
set eco_checking 0
set eco_plan_nets {}
set eco_plan_pins [dict create]
set eco_checked_edits 0

proc eco_error {text} {
  error "eco_metal: $text"
}

proc eco_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_error "no instance $name"
  }
  return $inst
}

proc eco_pin {inst_name pin_name} {
  set iterm [[eco_instance $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    eco_error "no pin $inst_name/$pin_name"
  }
  return $iterm
}

proc eco_spare_pin {inst_name pin_name} {
  set spare 0
  foreach pattern $::eco_metal_spares {
    if {[string match $pattern $inst_name]} {
      set spare 1
    }
  }
  if {!$spare} {
    eco_error "$inst_name is not a spare cell, so its pins stay as they are"
  }
  return [eco_pin $inst_name $pin_name]
}

# Name of the net on a pin, or "" for none, as the edits so far leave it
proc eco_pin_net {inst_name pin_name iterm} {
  set key $inst_name/$pin_name
  if {$::eco_checking && [dict exists $::eco_plan_pins $key]} {
    return [dict get $::eco_plan_pins $key]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# A signal net that exists, or that an earlier edit of the check creates
# The check pass returns the name, the edit pass the net.
proc eco_net {name} {
  if {$::eco_checking && $name in $::eco_plan_nets} {
    return $name
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    eco_error "no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    eco_error "$name is a supply or special net"
  }
  if {$::eco_checking} {
    return $name
  }
  return $net
}

proc eco_touch {net} {
  if {[$net getName] ni $::touched_nets} {
    lappend ::touched_nets [$net getName]
  }
}

# Record one checked edit; true in the check pass, so that the edit returns
proc eco_planned {{key ""} {net_name ""}} {
  if {!$::eco_checking} {
    return 0
  }
  if {$key ne ""} {
    dict set ::eco_plan_pins $key $net_name
  }
  incr ::eco_checked_edits
  return 1
}

# Move a pin to a net, or off its net if the net is empty
# The spares and their tie nets are dont_touch, which odb enforces on every
# connect and disconnect, so the mark is lifted for the edit and put back.
proc eco_rewire {iterm net} {
  set marked {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "" && $object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
  }
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# State the net that a pin is on, before the change or after its earlier edits
proc eco_expect_net {inst_name pin_name net_name} {
  set on [eco_pin_net $inst_name $pin_name [eco_pin $inst_name $pin_name]]
  if {$on ne $net_name} {
    if {$on eq ""} {
      set on "no net"
    }
    eco_error "$inst_name/$pin_name is on $on, not on $net_name: this is not the layout that the change was written for"
  }
}

# Create an empty net
proc eco_create_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL" || ($::eco_checking && $name in $::eco_plan_nets)} {
    eco_error "net $name exists"
  }
  if {$::eco_checking} {
    lappend ::eco_plan_nets $name
    eco_planned
    return
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  eco_touch $net
  progress "created net $name"
}

# Take a spare's input off its group's tie net
proc eco_untie {inst_name pin_name} {
  set iterm [eco_spare_pin $inst_name $pin_name]
  set net_name [eco_pin_net $inst_name $pin_name $iterm]
  if {$net_name eq "" || ![string match $::eco_metal_tie_nets $net_name]} {
    eco_error "$inst_name/$pin_name is not on a tie net"
  }
  if {[eco_planned $inst_name/$pin_name ""]} {
    return
  }
  set net [$iterm getNet]
  eco_rewire $iterm ""
  eco_touch $net
  progress "untied $inst_name/$pin_name from $net_name"
}

# Connect a free pin of a spare to a net
proc eco_connect {inst_name pin_name net_name} {
  set iterm [eco_spare_pin $inst_name $pin_name]
  set on [eco_pin_net $inst_name $pin_name $iterm]
  if {$on ne ""} {
    eco_error "$inst_name/$pin_name is on $on; untie it first"
  }
  set net [eco_net $net_name]
  if {[eco_planned $inst_name/$pin_name $net_name]} {
    return
  }
  eco_rewire $iterm $net
  eco_touch $net
  progress "connected $inst_name/$pin_name to $net_name"
}

# Move an input pin of any cell from its net to another
proc eco_move_sink {inst_name pin_name net_name} {
  set iterm [eco_pin $inst_name $pin_name]
  if {![$iterm isInputSignal]} {
    eco_error "$inst_name/$pin_name is not an input pin"
  }
  set old_name [eco_pin_net $inst_name $pin_name $iterm]
  if {$old_name eq ""} {
    eco_error "$inst_name/$pin_name is on no net"
  }
  set net [eco_net $net_name]
  if {[eco_planned $inst_name/$pin_name $net_name]} {
    return
  }
  set old_net [$iterm getNet]
  eco_touch $old_net
  eco_rewire $iterm $net
  eco_touch $net
  progress "moved $inst_name/$pin_name from $old_name to $net_name"
}

# Reroute a net that no edit touched
# Use it for a net whose pin the router reports without an access point (DRT-1231).
proc eco_reroute {net_name} {
  set net [eco_net $net_name]
  if {[eco_planned]} {
    return
  }
  eco_touch $net
  progress "rerouting $net_name"
}

# Reroute the net on a pin that the router reports without an access point
proc eco_reroute_pin {inst_name pin_name} {
  set on [eco_pin_net $inst_name $pin_name [eco_pin $inst_name $pin_name]]
  if {$on eq ""} {
    eco_error "no net on $inst_name/$pin_name"
  }
  eco_reroute $on
}

# Put an inverter pair of spares in front of an input pin
# The pin must be on net now. The spares are <spares>_inv_1 and _inv_2, each
# with its A input on its group's tie net, and the new nets are
# <prefix>_inverted and <prefix>_restored.
proc eco_inverter_pair {spares inst_name pin_name net_name prefix} {
  eco_expect_net $inst_name $pin_name $net_name
  eco_create_net ${prefix}_inverted
  eco_create_net ${prefix}_restored
  eco_untie ${spares}_inv_1 A
  eco_connect ${spares}_inv_1 A $net_name
  eco_connect ${spares}_inv_1 Y ${prefix}_inverted
  eco_untie ${spares}_inv_2 A
  eco_connect ${spares}_inv_2 A ${prefix}_inverted
  eco_connect ${spares}_inv_2 Y ${prefix}_restored
  eco_move_sink $inst_name $pin_name ${prefix}_restored
}

# Check a change script without editing: the first pass
# Returns the number of edits; an edit that fails stops it with eco_error.
proc eco_check_change {changes} {
  set ::eco_checking 1
  set ::eco_plan_nets {}
  set ::eco_plan_pins [dict create]
  set ::eco_checked_edits 0
  set failed [catch {uplevel #0 [list source $changes]} message options]
  set ::eco_checking 0
  if {$failed} {
    return -options $options $message
  }
  if {$::eco_checked_edits == 0} {
    eco_error "$changes makes no edit"
  }
  return $::eco_checked_edits
}
