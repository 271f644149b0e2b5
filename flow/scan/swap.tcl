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
