source [file join [file dirname [info script]] common.tcl]

load_stage place_global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($chain_band * $dbu)}]

# scan flops of each domain, by place
set stitched 0
foreach {clock chain} $chain_groups {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set count [dict get $chain count]
  set first [dict get $chain first]
  set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
  puts "scan_stitch: $clock has [llength $flops] scan flops, $count chains of up to $per_chain"

  # chains side by side in x, each a serpentine of rows within its share.
  # the flops behind one clock gate follow each other, so that a scan path
  # crosses between gated branches only once a group and hold needs little padding
  set flops [lsort -integer -index 0 $flops]
  for {set index 0} {$index < $count} {incr index} {
    set share [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set groups [dict create]
    foreach flop $share {
      lassign $flop x y inst
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $flop
    }
    set keyed_groups {}
    dict for {net members} $groups {
      set sum_x 0.0
      set sum_y 0.0
      set keyed {}
      foreach flop $members {
        lassign $flop x y inst
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
      }
      set row [expr {int($sum_y / [llength $members]) / $band}]
      set along [expr {$row % 2 ? -$sum_x / [llength $members] : $sum_x / [llength $members]}]
      set inner [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $flop 2}]
      lappend keyed_groups [list $row $along $inner]
    }
    set order {}
    foreach group [lsort -integer -index 0 [lsort -real -index 1 $keyed_groups]] {
      lappend order {*}[lindex $group 2]
    }

    # a chain ends on a register that the reset clears, so that scan_out is
    # known after reset, and never on the first stage of a synchronizer
    set last [expr {[llength $order] - 1}]
    for {set end $last} {$end > 0} {incr end -1} {
      set name [[lindex $order $end] getName]
      if {[regexp $reset_register $name] && ![regexp $sync_first_stage $name]} {
        break
      }
    }
    if {$end != $last} {
      set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    }

    # scan_in, through every flop, to the port buffer of scan_out
    set port [expr {$first + $index}]
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set input [$driver findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $previous
    } else {
      set tie_net $out_net
      odb::dbInst_destroy $driver
      [$block findBTerm "scan_out\[$port\]"] connect $previous
    }
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    }
    puts "scan_stitch: chain $port on $clock, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr stitched [llength $order]
  }
}

# every scan flop is on exactly one chain
set scan_flops 0
set open {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL"} {
    continue
  }
  incr scan_flops
  if {[$scan_input getNet] eq "NULL"} {
    lappend open [$inst getName]
  }
}
puts "scan_stitch: $stitched of $scan_flops scan flops on chains"
if {[llength $open] > 0} {
  error "scan_stitch: [llength $open] scan flops on no chain, such as [lrange $open 0 4]"
}

save_stage scan_stitch
