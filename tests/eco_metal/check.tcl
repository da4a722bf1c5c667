# Check pass of the metal-only stage's edits
#
# Run: openroad -exit -no_init tests/eco_metal/check.tcl
#
# Builds a small block of kit cells: two scan registers on a chain, and one
# spare group of two inverters on its tie net. Each case writes a change
# script, runs the check pass on it (eco_check_change) and, where the check
# passes, the edits. A change that names a missing object, or a net that is
# not on the pin the change expects, must stop in the check pass with the
# block's connections as they were, even where its first edits would have
# found their objects. A change that fits must pass the check and then make
# its edits. The script ends with FAIL on the first case that does otherwise,
# and with PASS after the last.

set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
read_lef $kit/asap7sc7p5t_28_R_1x_220121a.lef

set edits [file join [file dirname [info script]] .. .. flow stages eco_metal_edits.tcl]
if {[info exists ::env(EDITS)]} {
  set edits $::env(EDITS)
}
proc progress {text} {
  puts "eco_metal: $text"
}
set eco_metal_spares {spare_*}
set eco_metal_tie_nets spare_*_tie_low
source $edits

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip eco_check]
proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts "eco_check: FAIL no master $name in the kit's LEF"
    exit 1
  }
  return $master
}
proc net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}
proc attach {inst pin net} {
  [[[ord::get_db_block] findInst $inst] findITerm $pin] connect [[ord::get_db_block] findNet $net]
}

# The block: reg_a/QN drives chain_a into reg_b/SI; spare group g01
foreach {inst cell} {reg_a SDFHx1_ASAP7_75t_R reg_b SDFHx1_ASAP7_75t_R
  spare_g01_inv_1 INVx1_ASAP7_75t_R spare_g01_inv_2 INVx1_ASAP7_75t_R
  spare_g01_tie TIELOx1_ASAP7_75t_R} {
  odb::dbInst_create $block [master $cell] $inst
}
foreach name {chain_a other spare_g01_tie_low} {
  net $name
}
attach reg_a QN chain_a
attach reg_b SI chain_a
attach reg_b D other
attach spare_g01_tie L spare_g01_tie_low
attach spare_g01_inv_1 A spare_g01_tie_low
attach spare_g01_inv_2 A spare_g01_tie_low

# Connections of the block, pin by pin, and its nets
proc connections {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend record "[$inst getName]/[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]"
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    lappend record "net [$net getName]"
  }
  return [lsort $record]
}

# A scan input behind an inverter pair, as t24's hold change puts it
set pair_change {
  proc delay_scan_input {group register net} {
    eco_inverter_pair spare_$group $register SI $net ${group}_hold
  }
}
set hold_change [file join [file dirname [info script]] .. .. eco hussar_aar hold_scan_inputs.tcl]
set file [open $hold_change]
set hold_text [read $file]
close $file

set work [file join [file dirname [info script]] .. .. build ci eco_metal]
file mkdir $work
set case_number 0

# Run one case: its change script's text, and the message that must stop it,
# or "" for a change that must pass and make its edits
proc run_case {name text expected} {
  global work case_number touched_nets
  incr case_number
  set path $work/case_$case_number.tcl
  set file [open $path w]
  puts $file $text
  close $file
  set before [connections]
  set touched_nets {}
  set failed [catch {eco_check_change $path} message]
  set after_check [connections]
  if {$after_check ne $before} {
    puts "eco_check: FAIL $name: the check pass changed the block"
    exit 1
  }
  if {$expected ne ""} {
    if {!$failed} {
      puts "eco_check: FAIL $name: the check pass accepted the change"
      exit 1
    }
    if {[string first $expected $message] < 0} {
      puts "eco_check: FAIL $name: the check pass stopped with '$message', not '$expected'"
      exit 1
    }
    puts "eco_check: $name: stopped before any edit: $message"
    return
  }
  if {$failed} {
    puts "eco_check: FAIL $name: the check pass stopped a change that fits: $message"
    exit 1
  }
  source $path
  puts "eco_check: $name: checked $message edits, then made them"
}

# Cases that must stop before any edit
run_case "missing register" "$pair_change\ndelay_scan_input g01 reg_c chain_a" "no instance reg_c"
run_case "missing net" "$pair_change\ndelay_scan_input g01 reg_b chain_x" "reg_b/SI is on chain_a, not on chain_x"
run_case "net of another pin" "$pair_change\ndelay_scan_input g01 reg_b other" "not the layout that the change was written for"
run_case "missing spare group" "$pair_change\ndelay_scan_input g02 reg_b chain_a" "no instance spare_g02_inv_1"
run_case "failure after fitting edits" \
  "$pair_change\ndelay_scan_input g01 reg_b chain_a\neco_create_net late\neco_move_sink reg_a SI late" \
  "reg_a/SI is on no net"
run_case "spare used twice" "$pair_change\ndelay_scan_input g01 reg_b chain_a\neco_untie spare_g01_inv_1 A" \
  "spare_g01_inv_1/A is not on a tie net"
run_case "net made twice" "$pair_change\ndelay_scan_input g01 reg_b chain_a\neco_create_net g01_hold_inverted" \
  "net g01_hold_inverted exists"
run_case "no edit" "# nothing" "makes no edit"
run_case "t24's change on another layout" $hold_text {no instance u_hub.u_stream.place_2\[111\]_reg}

# A change that fits, then its result
run_case "fitting change" "$pair_change\ndelay_scan_input g01 reg_b chain_a" ""
set expected {
  reg_b/SI=g01_hold_restored spare_g01_inv_1/A=chain_a spare_g01_inv_1/Y=g01_hold_inverted
  spare_g01_inv_2/A=g01_hold_inverted spare_g01_inv_2/Y=g01_hold_restored reg_a/QN=chain_a
}
set result [connections]
foreach entry $expected {
  if {$entry ni $result} {
    puts "eco_check: FAIL fitting change: no $entry after the edits"
    exit 1
  }
}

# The same change again no longer fits the edited block
run_case "change made twice" "$pair_change\ndelay_scan_input g01 reg_b chain_a" "reg_b/SI is on g01_hold_restored"
puts "eco_check: PASS $case_number cases"
