# Scan chain stitch

set db [ord::get_db]
set block [ord::get_db_block]
set core_chains 16
set fabric_chain 16
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Give an output pin a net, making one if it has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Add a placed buffer between two nets
proc add_buffer {name from to x y} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $to
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Remove the ties and buffers that drove only a freed port
proc remove_dead_drivers {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver $iterm
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set input [$inst findITerm A]
    set upstream [expr {$input eq "NULL" || $input eq "" ? "" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$upstream eq "" || $upstream eq "NULL"} {
      return
    }
    set net $upstream
  }
}

# Free a scan output port from its tie and give it a net of its own
proc free_output {name} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  remove_dead_drivers $old
  set net [$::block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $::block $name]
  } else {
    set net [odb::dbNet_create $::block ${name}_chain]
  }
  $bterm connect $net
  return $net
}

# Sort the scan flops by clock
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  set xy [inst_xy $inst]
  set entry [list $inst {*}$xy]
  if {$port eq "clk"} {
    lappend core_flops $entry
  } elseif {$port eq "hclk"} {
    lappend fabric_flops $entry
  } else {
    error "flow: [$inst getName] is clocked from neither clk nor hclk"
  }
}
puts "flow: [llength $core_flops] core and [llength $fabric_flops] fabric scan flops"

# Keep a synchronizer's first stage off the end of a chain
proc first_stage {inst} {
  regexp {sync_stage[^0-9]*0([^0-9]|$)} [$inst getName]
}
proc settle_end {chain} {
  set last [expr {[llength $chain] - 1}]
  set index $last
  while {$index > 0 && [first_stage [lindex $chain $index 0]]} {
    incr index -1
  }
  if {$index != $last} {
    set moved [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $moved
  }
  return $chain
}

# Stitch one chain from its scan input to its scan output
proc stitch {chain bit} {
  set chain [settle_end $chain]
  set in_port [$::block findBTerm scan_in\[$bit\]]
  set in_net [$in_port getNet]
  set first [lindex $chain 0]
  set previous [odb::dbNet_create $::block scan_chain${bit}_in]
  add_buffer scan_in${bit}_buffer $in_net $previous [lindex $first 1] [lindex $first 2]
  foreach entry $chain {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] [$inst getName]_scan]
  }
  set out_net [free_output scan_out\[$bit\]]
  set last [lindex $chain end]
  add_buffer scan_out${bit}_buffer $previous $out_net [lindex $last 1] [lindex $last 2]
  puts "flow: chain $bit has [llength $chain] flops, ends on [[lindex $last 0] getName]"
}

# Stitch the core chains in bands from south to north, each from west to east
set core_flops [lsort -real -index 2 $core_flops]
set count [llength $core_flops]
for {set bit 0} {$bit < $core_chains} {incr bit} {
  set first [expr {$bit * $count / $core_chains}]
  set last [expr {($bit + 1) * $count / $core_chains - 1}]
  stitch [lsort -real -index 1 [lrange $core_flops $first $last]] $bit
}

# Stitch the fabric chain from west to east
stitch [lsort -real -index 1 $fabric_flops] $fabric_chain

# Build the scan enable tree by splitting its loads in quarters along their longer spread
set leaf_size 24
set tree_count 0
proc enable_tree {loads} {
  if {[llength $loads] <= $::leaf_size} {
    set group $loads
  } else {
    set horizontal [expr {[tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]] - [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 1}]] >
                          [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 2}]] - [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 2}]]}]
    set loads [lsort -real -index [expr {$horizontal ? 1 : 2}] $loads]
    set group {}
    set size [llength $loads]
    for {set part 0} {$part < 4} {incr part} {
      set slice [lrange $loads [expr {$part * $size / 4}] [expr {($part + 1) * $size / 4 - 1}]]
      if {[llength $slice]} {
        lappend group [enable_tree $slice]
      }
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
  set net [odb::dbNet_create $::block scan_enable_tree$::tree_count]
  foreach load $group {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $net
  }
  set buffer [add_buffer scan_enable_buffer$::tree_count $::scan_enable $net $x $y]
  incr ::tree_count
  list [$buffer findITerm A] $x $y
}
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_loads {}
foreach iterm [$scan_enable getITerms] {
  set xy [inst_xy [$iterm getInst]]
  lappend enable_loads [list $iterm {*}$xy]
  $iterm disconnect
}
enable_tree $enable_loads
puts "flow: scan enable tree of $tree_count buffers over [llength $enable_loads] loads"
