# One hand-off view a session: typical extraction, the abstract, a corner's timing model or a mode's SDC

set step $::env(VIEW_STEP)
set design $::env(DESIGN)
# the level's cell name in the views (the base keeps the design's own)
set cell [expr {[info exists ::env(VIEW_CELL)] && $::env(VIEW_CELL) ne "" ? $::env(VIEW_CELL) : $design}]
read_db $::env(VIEW_DB).odb

proc read_corner {} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  read_spef $::env(VIEW_SPEF)
}

switch $step {
  extract {
    extract_parasitics -ext_model_file $::env(VIEW_RULES)
    write_spef $::env(VIEW_OUT)
  }

  abstract {
    # The writer's default bloat merges the met5 straps into one obstruction over the whole
    # block, which would keep the chip's own routes off met5 between them. Its met5 shapes are
    # therefore taken from a second abstract without bloat, and every other layer stays as
    # the default writes it.
    set coarse $::env(VIEW_OUT).coarse
    set fine $::env(VIEW_OUT).fine
    write_abstract_lef $coarse
    write_abstract_lef -bloat_factor 1 $fine

    proc obstruction_rects {file layer} {
      set handle [open $file]
      set lines [split [read $handle] \n]
      close $handle
      set start [lsearch -exact $lines "  OBS"]
      set at [lsearch -exact [lrange $lines $start end] "    LAYER $layer ;"]
      if {$start < 0 || $at < 0} {
        error "$file has no $layer obstruction"
      }
      set first [expr {$start + $at + 1}]
      set last $first
      while {[string match "     RECT *" [lindex $lines $last]]} {
        incr last
      }
      return [list $lines $first $last]
    }
    lassign [obstruction_rects $coarse met5] lines first last
    lassign [obstruction_rects $fine met5] fine_lines fine_first fine_last
    set rects [lrange $fine_lines $fine_first [expr {$fine_last - 1}]]
    set lines [lreplace $lines $first [expr {$last - 1}] {*}$rects]
    puts "abstract: met5 obstruction of [expr {$last - $first}] rectangles replaced by [llength $rects]"
    if {$cell ne $design} {
      set renamed 0
      foreach keyword {MACRO END} {
        set at [lsearch -exact $lines "$keyword $design"]
        if {$at < 0} {
          error "abstract has no line '$keyword $design'"
        }
        lset lines $at "$keyword $cell"
        incr renamed
      }
      # FOREIGN names the layout's top cell, which the views' GDS carries under the level's name
      set at [lsearch -exact $lines "  FOREIGN $design 0 0 ;"]
      if {$at < 0} {
        error "abstract has no line 'FOREIGN $design 0 0'"
      }
      lset lines $at "  FOREIGN $cell 0 0 ;"
      incr renamed
      puts "abstract: macro $design written as $cell ($renamed lines)"
    }

    set handle [open $::env(VIEW_OUT) w]
    puts -nonewline $handle [join $lines \n]
    close $handle
    file delete $coarse $fine
  }

  model {
    # The model's SDC has no set_driving_cell, since the writer would count the clock port's
    # driver into every arc of the model.
    read_corner
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name ${cell}_$::env(VIEW_LIBRARY) -cell_name $cell $::env(VIEW_OUT)
  }

  sdc {
    read_corner
    write_sdc $::env(VIEW_OUT)
    if {$cell ne $design} {
      set handle [open $::env(VIEW_OUT)]
      set lines [split [read $handle] \n]
      close $handle
      set at [lsearch -exact $lines "current_design $design"]
      if {$at < 0} {
        error "constraints have no line 'current_design $design'"
      }
      lset lines $at "current_design $cell"
      set handle [open $::env(VIEW_OUT) w]
      puts -nonewline $handle [join $lines \n]
      close $handle
      puts "sdc: current design $design written as $cell"
    }
  }

  default {
    error "unknown view step $step"
  }
}
