# Scan chains stitched by location

set clock_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  if {[$inst findITerm SCD] eq "NULL"} {
    error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan input"
  }
  lassign [center $inst] x y
  set source [clock_source $inst]
  switch -- $source {
    clk {lappend clock_flops [list $inst $x $y]}
    pclk {lappend apb_flops [list $inst $x $y]}
    default {error "flop [$inst getName] is clocked from '$source', not clk or pclk"}
  }
}

# Order the flops in stripes across the die, west to east and back, so that each
# chain link stays short.
proc serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set stripe [expr {int($y / $::env(SCAN_STRIPE))}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

# Flops that share a clock leaf follow each other, leaf by leaf in the same stripe
# order, so that few links cross between leaves where the tree's skew would need hold
# buffers in shift.
proc serpentine_by_leaf {flops} {
  set leaves [dict create]
  foreach flop $flops {
    set net [[[lindex $flop 0] findITerm CLK] getNet]
    dict lappend leaves [$net getName] $flop
  }
  set centres {}
  dict for {leaf members} $leaves {
    set xs 0.0
    set ys 0.0
    foreach flop $members {
      set xs [expr {$xs + [lindex $flop 1]}]
      set ys [expr {$ys + [lindex $flop 2]}]
    }
    set count [llength $members]
    lappend centres [list $leaf [expr {$xs / $count}] [expr {$ys / $count}]]
  }
  set ordered {}
  foreach leaf [serpentine $centres] {
    set ordered [concat $ordered [serpentine [dict get $leaves $leaf]]]
  }
  return $ordered
}

proc stitch {index members} {
  global block
  set sync_first $::env(SYNC_FIRST_PATTERN)

  # A chain must not end on a synchronizer's first stage, so the nearest other flop
  # moves to the end.
  for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
    if {![regexp $sync_first [plain_name [lindex $members $last]]]} {
      break
    }
  }
  if {$last < 0} {
    error "scan chain $index holds only synchronizer first stages"
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set link 0
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_${index}_link_$link]
      $output connect $previous
    }
    incr link
  }

  # The RTL ties scan_out low; the port moves to the last flop's output.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [$tie_net getBTermCount] == 0 && [llength [$tie_net getITerms]] <= 1} {
    set driver [$tie_net getFirstOutput]
    odb::dbNet_destroy $tie_net
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      set used 0
      foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          incr used
        }
      }
      if {$used == 0} {
        odb::dbInst_destroy $tie
      }
    }
  }
  return $members
}

set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set ordered [serpentine_by_leaf $clock_flops]
set length [expr {int(ceil([llength $ordered] / double($core_chains)))}]
set report [open $flow_dir/scan_chains.txt w]
for {set index 0} {$index < $core_chains} {incr index} {
  set members [lrange $ordered [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
  set members [stitch $index $members]
  puts $report "chain $index clk [llength $members] [lmap inst $members {$inst getName}]"
}
set members [stitch $::env(SCAN_PCLK_CHAIN) [serpentine_by_leaf $apb_flops]]
puts $report "chain $::env(SCAN_PCLK_CHAIN) pclk [llength $members] [lmap inst $members {$inst getName}]"
close $report

puts "scan: [llength $clock_flops] flops on clk in $core_chains chains, [llength $apb_flops] on pclk in one"
