# Scan flop replacement
source [file join [file dirname [info script]] common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Sort the flops
set replace {}
set asynchronous {}
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive library]} {
    lappend replace [list $inst "SDFH${drive}_$library"]
  } elseif {[regexp {^DFFASRHQN} $master]} {
    lappend asynchronous [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend unknown "[$inst getName] ($master)"
  }
}

# DFFHQx4 and negative-edge flops have no scan twin with the same function
if {[llength $unknown]} {
  error "scan: flops without a scan twin: [lrange $unknown 0 19]"
}

# Rebuild each flop as its scan twin under the same name
foreach entry $replace {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan: $twin_name is not in the libraries"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
}

# Exceptions on the old flops' pins are dropped with them, so read the constraints again
read_sdc $::env(MXE_SDC_FILE)

puts "scan: replaced [llength $replace] flops by scan flops"
puts "scan: kept [llength $asynchronous] asynchronous flops of the reset synchronizers"
foreach name $asynchronous {
  puts "scan:   $name"
}
