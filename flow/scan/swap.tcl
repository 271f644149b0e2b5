# Scan flops in place of the plain ones, before placement. Each DFFHQN gets
# the SDFH of its size and threshold; both have only QN, so the function is
# unchanged with SE low. SE joins scan_en now, SI waits for the stitching.
# The two masters differ in pins, so each flop is rebuilt under its own name.

set db [ord::get_db]
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
set left {}
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> size vt]} {
    set scan [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan eq "NULL"} { error "no scan twin for $master_name" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { dict set nets $pin $net }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] $scan $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DH|DL|SDF)} $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
puts "scan: $swapped flops swapped"
if {[llength $left]} {
  error "scan: [llength $left] sequential cells have no scan twin: [lrange $left 0 9]"
}

# Clock gates that synthesis added have their test pin tied low. Each joins
# scan_en, so that shift clocks every flop behind it.
set joined 0
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq "NULL"} { error "scan: clock gate [$inst getName] has no test pin net" }
  if {$net eq $scan_enable} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
  }
  if {$driver eq "" || ![string match TIELO* [$driver getName]]} {
    error "scan: clock gate [$inst getName] has its test pin on [$net getName], neither scan_en nor a tie"
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr joined
}

# ties left without a load go
foreach inst [[block] getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}
puts "scan: $joined clock gates joined to scan_en"
