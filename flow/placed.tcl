# Checks and reports after detailed placement
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set failures {}

# Scan enable reaches every scan flop and clock gate through a tree of buffers and inverters, among
# them the CKINVDC inverters that timing repair also uses.
# Without a tree one net drives all SE pins; the slew repair keeps each net of a tree far below this.
set scan_fanout 128
set nets [list [[$block findBTerm scan_en] getNet]]
set reached 0
set widest 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr reached
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set expected 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL"} {
    incr expected
  }
}
puts "flow: scan_en reaches $reached of $expected SE pins, at most $widest loads a net"
if {$reached != $expected} {
  lappend failures "scan_en reaches $reached of $expected SE pins through buffers"
}
if {$widest > $scan_fanout} {
  lappend failures "scan_en has a net with $widest loads, over $scan_fanout"
}

# Grid joined to every cell
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

# Timing at the slow corner
set report [file join $::env(REPORTS_DIR) 3_5_mxe_timing.rpt]
tee -file $report -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -digits 1}
tee -file $report -append -quiet {report_checks -path_delay max -corner slow -group_path_count 20 -format end}
tee -file $report -append -quiet {report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance}}
puts "flow: detailed placement, [exec head -1 $report]"

mxe_write_def 3_place.def

if {[llength $failures]} {
  foreach failure $failures {
    puts "flow check: $failure"
  }
  error "flow: [llength $failures] checks failed after detailed placement"
}
