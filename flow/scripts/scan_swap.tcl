# =============================================================================
# scan_swap.tcl : replace every plain flop by a scan flop
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  utl::error FLW 7101 "scan_swap: the block has no connected scan_en port"
}
set scan_en_net [$scan_en_port getNet]

# =============================================================================
# Clock domain of a flop
# =============================================================================

# Clock port behind buffers, inverters and clock gates
proc scan_clock_source {iterm} {
  set visited {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq "" || [lsearch -exact $visited $net] >= 0} {
      return ""
    }
    lappend visited $net

    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
}

# =============================================================================
# Swap
# =============================================================================

# swapMaster refuses the change because SDFH has two pins more than DFFHQN
# (ODB-0045), so each flop is rebuilt under its own name with its own place
# and connections.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }

  set domain [scan_clock_source [$inst findITerm CLK]]
  if {$domain eq ""} {
    utl::error FLW 7102 "scan_swap: no clock port found for [$inst getName]"
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 7103 "scan_swap: no scan flop for $master"
  }

  set name      [$inst getName]
  set location  [$inst getLocation]
  set orient    [$inst getOrient]
  set status    [$inst getPlacementStatus]
  set nets      [dict create]
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      dict set nets [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en_net

  # The stitcher after global placement reads the domain from here.
  odb::dbStringProperty_create $flop scan_domain $domain
  dict incr swapped $domain
}

# =============================================================================
# Check and report
# =============================================================================

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "ICG*" [$master getName]]} {
    continue
  }
  if {[$master isSequential] && ![string match "SDFH*" [$master getName]]} {
    utl::error FLW 7104 "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}

dict for {domain count} $swapped {
  utl::report [format "scan_swap: %-10s %6d flops swapped" $domain $count]
}
