# Free spares and the nets around the B stepping's registers, from the routed base

read_db $::env(BSTEP_BASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(BSTEP_QUERY) w]

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc pin_place {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc tie_driver {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" &&
    [[[$driver getInst] getMaster] getName] eq $::env(SPARE_TIE_CELL)}]
}

proc unloaded {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

# Free spares
# A spare is free while every signal input sits on a tie net and its output drives nothing. The
# flops are left out, because the scan chains run through them.
set free 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $::env(SPARE_CELLS) || [regexp {__s?df} $master]} {
    continue
  }
  set tie ""
  set output_free 1
  set inputs_tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {![tie_driver [$iterm getNet]]} {
        set inputs_tied 0
      } else {
        set tie [[$iterm getNet] getName]
      }
    } elseif {[$iterm isOutputSignal] && ![unloaded [$iterm getNet]]} {
      set output_free 0
    }
  }
  if {$inputs_tied && $output_free && $tie ne "" && [$inst getPlacementStatus] ne "UNPLACED"} {
    set box [$inst getBBox]
    set tie_pin [[[[$block findNet $tie] getFirstOutput] getMTerm] getName]
    puts $out [format "spare %s %s %.3f %.3f %s %s" [$inst getName] $master \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $tie $tie_pin]
    incr free
  }
}
puts "free spares: $free"

# Registers of the change
# Each register pin is written with its net, and every net is written once with all its pins.
set register_pattern {^u_rsqrt\.(pivot_scaled|pivot_table|valid_scaled)(\[[0-9]+\])?\$|^u_regs\.irq_status\[[0-9]+\]\$}
set nets {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![regexp $register_pattern $name]} {
    continue
  }
  regsub {\$.*$} $name {} register
  foreach pin {D Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      puts $out "register $register $pin [[$iterm getNet] getName] [$inst getName] [pin_place $iterm]"
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}

# Buffer trees behind the registers' outputs
set repeater {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$}
set pending [dict values $nets]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp $repeater $master]} {
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {[$other isOutputSignal] && $next ne "NULL" && ![dict exists $nets [$next getName]]} {
          dict set nets [$next getName] $next
          lappend pending $next
        }
      }
    }
  }
}

dict for {name net} $nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kind [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
    puts $out "pin $name $kind [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [pin_place $iterm]"
  }
}
close $out
puts "nets written: [dict size $nets]"
