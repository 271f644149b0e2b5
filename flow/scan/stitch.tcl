# One scan chain, stitched by location after global placement: scan_in, then
# every scan flop in a serpentine over vertical strips, then scan_out. SDFH
# has only QN, so each stage inverts what it shifts. The tile has one clock
# domain; the chain is kept from ending on a synchronizer's first stage
# (SCAN_AVOID_END).

set flops {}
foreach inst [[block] getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} { lappend flops $inst }
}
if {![llength $flops]} { error "scan: no scan flops to stitch" }

# strip width from the flop density, so that strips and steps balance
set core [[block] getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
set strip [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
set strips [expr {max(1, int(ceil($width / $strip)))}]
set strip [expr {$width / $strips}]

set keyed {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  set column [expr {min($strips - 1, int(([um $x] - [um [$core xMin]]) / $strip))}]
  set key [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $column $key [$flop getName] $flop]
}
set chain {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
  lappend chain [lindex $entry 3]
}

# move a synchronizer's first stage away from the chain's end
set last [expr {[llength $chain] - 1}]
for {set i $last} {$i > 0} {incr i -1} {
  set avoided 0
  foreach pattern $::env(SCAN_AVOID_END) {
    if {[string match $pattern [[lindex $chain $i] getName]]} { set avoided 1 }
  }
  if {!$avoided} break
}
if {$i != $last} {
  set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
}

proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_[$flop getName]"]
    $pin connect $net
  }
  return $net
}

# scan_in to the first flop, each QN to the next SI
set previous [[[block] findBTerm scan_in] getNet]
foreach flop $chain {
  [$flop findITerm SI] connect $previous
  set previous [output_net $flop]
}

# scan_out from the last flop; the RTL's tie cell, if any, goes
set port [[block] findBTerm scan_out]
set old [$port getNet]
$port disconnect
$port connect $previous
if {$old ne "NULL"} {
  foreach pin [$old getITerms] {
    set inst [$pin getInst]
    if {[string match "TIE*" [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
}

# chain record for the checks
set record [open $::stage_dir/reports/scan_chain.txt w]
puts $record "# chain 0: scan_in -> [llength $chain] flops -> scan_out, in shift order"
foreach flop $chain { puts $record [$flop getName] }
close $record
puts [format "scan: one chain of %d flops over %d strips of %.2f um" [llength $chain] $strips $strip]
