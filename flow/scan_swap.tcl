# SCAN FLOP SWAP
# Every plain flop becomes its mux-D twin of the same drive and flavour. The
# twin has two more pins, so swapMaster refuses it: the flop is rebuilt under
# its own name instead. SE goes to the scan enable now, SI stays open until
# the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]

set twin_of [dict create]
foreach {plain scan} $scan_flop_map {
  foreach vt $cell_flavours {
    set from [$db findMaster ${plain}_ASAP7_75t_$vt]
    set to [$db findMaster ${scan}_ASAP7_75t_$vt]
    if {$from ne "NULL" && $to ne "NULL"} {
      dict set twin_of [$from getName] $to
    }
  }
}

set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
  error "scan enable port $scan_enable drives no net"
}

set swapped 0
set kept_off {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twin_of $name]} {
    set flop [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [dict get $twin_of $name] $flop]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
    continue
  }

  # Only the synchronizer stages may stay plain; any other register would
  # fall off the chains without a word.
  if {[string match "SDF*" $name] || [string match "ICG*" $name]} {
    continue
  }
  if {[regexp {^(DFF|DHL|DLL|SDF|SDFL)} $name]} {
    set allowed 0
    foreach pattern $scan_kept_off {
      if {[string match $pattern [$inst getName]]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      error "register [$inst getName] ($name) has no scan twin"
    }
    lappend kept_off [$inst getName]
  }
}
puts "scan swap: $swapped flops to mux-D, [llength $kept_off] kept off the chains"
