# SCAN CHAINS
# Chains are stitched by location once the cells are placed. Each clock in
# scan_chains gets that many chains of equal length. The flops of a chain lie
# in one column of the core: up its left half and down its right half, so it
# begins and ends near the port edge.
set block [ord::get_db_block]

# Free scan ports are those that no logic uses yet. Engine chains that pass
# through a level are already wired and are left alone.
set free_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} continue
  lappend free_ports $index
}
set free_ports [lsort -integer $free_ports]

proc flop_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set stitched 0
foreach {clock count} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [concat [flop_location $inst] [list $inst]]
    }
  }
  if {[llength $free_ports] < $count} { error "scan: $count chains on $clock but only [llength $free_ports] free ports" }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set column [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $column] / 2}]
    set up [lsort -integer -index 1 [lrange $column 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $column $half end]]
    set order [lmap entry [concat $up $down] { lindex $entry 2 }]

    # A chain that ends on a synchronizer's first stage would send the scan
    # output through an asynchronous capture, so such a flop moves up one place.
    set sync_first_stage {*_sync.stage1*}
    if {[string match $sync_first_stage [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    set index [lindex $free_ports 0]
    set free_ports [lrange $free_ports 1 end]

    # chain input
    set input [$block findBTerm "scan_in\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $input connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # chain output, which the RTL ties low until now
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied [$output getNet]
    if {$tied ne "NULL"} {
      $output disconnect
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
    }
    $output connect $net
    puts "scan chain $index: [llength $order] flops on $clock"
    incr stitched [llength $order]
  }
}
puts "scan stitch: $stitched flops"
