# Hold buffers by path class

# Pins at the end of a buffer tree, through further buffers
proc mxe_buffer_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
        continue
      }
      lappend sinks $iterm
    }
    if {[llength [$net getBTerms]]} {
      lappend sinks port
    }
  }
  return $sinks
}

# Pin that drives a buffer tree, through further buffers
proc mxe_buffer_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [mxe_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Class of each hold buffer by the pins its tree feeds: an SRAM input, a scan input, or
# functional logic. Scan hops are also split by whether both flops hang on one tree leaf.
proc mxe_hold_classes {} {
  set counts [dict create "scan shift, one leaf" 0 "scan shift, two leaves" 0 "SRAM inputs" 0 functional 0 mixed 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set sinks [mxe_buffer_sinks [[$inst findITerm Y] getNet]]
    set kinds {}
    foreach sink $sinks {
      if {$sink eq "port"} {
        set kind functional
      } elseif {[[[$sink getInst] getMaster] isBlock]} {
        set kind sram
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        set kind scan
      } else {
        set kind functional
      }
      if {$kind ni $kinds} {
        lappend kinds $kind
      }
    }
    if {[llength $kinds] != 1} {
      set class mixed
    } elseif {$kinds eq "sram"} {
      set class "SRAM inputs"
    } elseif {$kinds eq "functional"} {
      set class functional
    } else {
      set source [mxe_buffer_source [[$inst findITerm A] getNet]]
      set class "scan shift, two leaves"
      if {$source ne "" && [$source getInst] ne "NULL" && [llength $sinks] == 1 &&
          [mxe_is_flop [[[$source getInst] getMaster] getName]] &&
          [lindex [mxe_flop_leaf [$source getInst]] 0] eq [lindex [mxe_flop_leaf [[lindex $sinks 0] getInst]] 0]} {
        set class "scan shift, one leaf"
      }
    }
    dict incr counts $class
  }
  return $counts
}

proc mxe_report_hold_classes {path title} {
  set counts [mxe_hold_classes]
  set total 0
  set file [open $path a]
  puts $file $title
  dict for {class count} $counts {
    puts $file [format "  %-28s %6d" $class $count]
    incr total $count
  }
  puts $file [format "  %-28s %6d" total $total]
  puts $file ""
  close $file
  return $counts
}
