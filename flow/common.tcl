# Layout hook procedures

# Hooks run inside procedures of the flow, so the data lives in ::mxe_*
proc mxe_load_floorplan {} {
  if {![info exists ::env(MXE_FLOORPLAN)] || ![file readable $::env(MXE_FLOORPLAN)]} {
    error "flow: no floorplan data, run flow/floorplan.py and set MXE_FLOORPLAN"
  }
  uplevel #0 [list source $::env(MXE_FLOORPLAN)]
}

proc mxe_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Keep-out routing blockages on M1 to M4, and the corridor's on its layer from the keep-out
# to the north edge, which the monitor's signals take
proc mxe_keepout_obstructions {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  lassign $::mxe_keepout x1 y1 x2 y2
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [mxe_dbu $x1] [mxe_dbu $y1] [mxe_dbu $x2] [mxe_dbu $y2]
  }
  if {![info exists ::mxe_corridor]} {
    error "flow: the floorplan data has no corridor"
  }
  lassign $::mxe_corridor layer x1 y1 x2 y2
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [mxe_dbu $x1] [mxe_dbu $y1] [mxe_dbu $x2] [mxe_dbu $y2]
}

proc mxe_write_def {name} {
  set path [file join $::env(RESULTS_DIR) $name]
  write_def $path
  puts "flow: wrote $path"
}

# Slot key of a macro, from its master and the window, bank or buffer in its name
proc mxe_macro_slot {inst} {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {[regexp {g_win[^0-9]*([0-9]+).*g_bank[^0-9]*([0-9]+)} $name -> window bank]} {
        return "ref,$window,$bank"
      }
    }
    fakeram_256x128 {
      if {[regexp {u_coef_sram[^0-9]*([0-9]+)} $name -> index]} {
        return "coef,$index"
      }
    }
  }
  return ""
}

proc mxe_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc mxe_is_flop {master_name} {
  return [regexp {^(SDF|DFF)} $master_name]
}

proc mxe_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc mxe_clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [mxe_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}
