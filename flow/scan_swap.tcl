source [file join [file dirname [info script]] common.tcl]

load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every plain flop takes its scan twin of the same drive; QN stays QN, so chains invert
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_R$} $name -> size]} {
    # the twin has more pins, so it takes the flop's place, name and region
    set inst_name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_R] ${inst_name}.scan]
    foreach pin {D CLK QN} {
      [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$twin findITerm SE] connect $scan_enable
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    $twin rename $inst_name
    if {$region ne "NULL"} {
      $region addInst $twin
    }
    incr swapped
  } elseif {[regexp {^(DFF|ASYNC)} $name]} {
    dict lappend kept $name [$inst getName]
  }
}
puts "scan_swap: $swapped flops swapped"
dict for {master insts} $kept {
  puts "scan_swap: [llength $insts] $master left without scan: [lrange $insts 0 5]"
}

# gates that synthesis inferred have their test enable tied off; they must open in shift too
set reconnected 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL"} {
    if {[$net getName] eq [$scan_enable getName] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if {![string match TIE* $driver]} {
      continue
    }
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr reconnected
}
puts "scan_swap: $reconnected clock gates joined to scan_en"

report_design_area
save_stage scan_swap
