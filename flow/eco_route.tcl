# Functional ECO on a signed-off database
# The patch of flow/eco_cones.py goes into the routed database as it is. Only its cells are
# placed, between the frozen ones, and only the nets whose pins changed are routed again. The
# clock tree, macros, pins and power grid stay as they are.

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. tools route_fix.tcl]

set base_dir $::env(ECO_BASE_DIR)
set patch_file $stage_dir/patch.txt
set ::clock_tree_built 1

# Open the signed-off database at its corners, timed on its own parasitics
read_db $base_dir/final.odb
define_corners {*}[dict keys [backend corners]]
dict for {corner process} [backend corners] {
  foreach lib [corner_libraries $process] {
    read_liberty -corner $corner $lib
  }
}
read_constraints
set_propagated_clock [all_clocks]
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set db [ord::get_db]

# Find instances and nets by the netlist's names, which drop the database's escapes
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL"} {
    if {![info exists ::index($kind)]} {
      set ::index($kind) [dict create]
      foreach item [$::block get${kind}s] {
        dict set ::index($kind) [plain [$item getName]] $item
      }
    }
    if {[dict exists $::index($kind) $name]} {
      set object [dict get $::index($kind) $name]
    }
  }
  if {$object eq "NULL"} {
    error "no [string tolower $kind] $name in the database"
  }
  return $object
}

# Read the patch
set patch {}
set stream [open $patch_file]
foreach line [split [read $stream] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend patch $line
  }
}
close $stream
set endpoints {}
foreach line $patch {
  if {[lindex $line 0] eq "endpoint"} {
    lappend endpoints [lindex $line 1]/[lindex $line 2]
  }
}

# Worst setup and hold slack over a list of pins, in ps
proc endpoint_slack {pins} {
  set setup ""
  set hold ""
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set value [get_property $pin slack_max]
    if {$setup eq "" || $value < $setup} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {$hold eq "" || $value < $hold} {
      set hold $value
    }
  }
  if {$setup eq ""} {
    return "none"
  }
  return [format "setup %.1f ps, hold %.1f ps" $setup $hold]
}

proc escaped_pins {names} {
  return [lmap name $names {
    set parts [split $name /]
    set pin [lindex $parts end]
    set inst [join [lrange $parts 0 end-1] /]
    string cat [[find_object Inst $inst] getName] / $pin
  }]
}

read_spef $base_dir/final.spef
set endpoint_pins [escaped_pins $endpoints]
set slack_before [endpoint_slack $endpoint_pins]
set whole_before [list [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts "before the patch: changed endpoints $slack_before, design setup [format %.1f [lindex $whole_before 0]] ps, hold [format %.1f [lindex $whole_before 1]] ps"

# Routes of the edited nets are updated at the end of the session
set_routing_layers -signal [join [backend route signal_layers] -] -clock [join [backend route clock_layers] -]
dict for {layer adjustment} [backend route adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Apply the patch: new nets and cells, connections, swept cells
set new_cells {}
set new_registers {}
set clock_taps {}
set touched [dict create]
foreach line $patch {
  set words [lassign $line verb]
  switch $verb {
    net {
      odb::dbNet_create $block [lindex $words 0]
    }
    cell - register {
      lassign $words name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name"
      }
      set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
      lappend new_cells $inst
      if {$verb eq "register"} {
        lappend new_registers $inst
      }
    }
    pin {
      lassign $words inst_name pin_name net_name
      set inst [find_object Inst $inst_name]
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin_name"
      }
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      set net [find_object Net $net_name]
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    clock {
      lappend clock_taps $words
    }
    remove {
      set inst [find_object Inst [lindex $words 0]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
    }
    endpoint {
    }
    default {
      error "unknown patch line: $line"
    }
  }
}
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "patch: [llength $new_cells] new cells ([llength $new_registers] registers), [dict size $touched] nets with other pins, $emptied emptied nets removed"

# A routed net that the patch gives several new loads feeds them through one new buffer beside its
# driver, so that its own paths see one more pin rather than the patch's wires (a select line of
# the top's memory-side port lost 199 ps to the patch's loads without it)
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set patch_nets [dict create]
foreach line $patch {
  if {[lindex $line 0] eq "net"} {
    dict set patch_nets [lindex $line 1] 1
  }
}
set isolation_master [$db findMaster BUFx4f_ASAP7_75t_R]
set isolated {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $patch_nets $name] || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $new_names [[$driver getInst] getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $new_names [[$iterm getInst] getName]]} {
      continue
    }
    set iterm
  }]
  if {[llength $loads] < 4} {
    continue
  }
  set index [llength $isolated]
  set buffer [odb::dbInst_create $block $isolation_master eco_isolation_$index]
  set branch [odb::dbNet_create $block eco_isolation_net_$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  dict set new_names [$buffer getName] 1
  dict set touched [$branch getName] 1
  lappend isolated $buffer
  puts "[$net getName]: [llength $loads] new loads behind [$buffer getName]"
}
puts "[llength $isolated] routed nets feed the patch through a buffer of their own"

# Put each new cell at the middle of what it connects to, a few times over for chains of new cells
proc pin_centre {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    return ""
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set core [$block getCoreArea]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    if {[lsearch -exact $isolated $inst] >= 0} {
      continue
    }
    # Nets of many pins, such as select lines, are counted only where the cell has no other
    set points [dict create small {} large {}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set size [expr {[llength [$net getITerms]] > 12 ? "large" : "small"}]
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set place [pin_centre $other]
          if {$place ne ""} {
            dict lappend points $size $place
          }
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        dict lappend points $size [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set chosen [dict get $points small]
    if {$chosen eq ""} {
      set chosen [dict get $points large]
    }
    set xs [lmap point $chosen {lindex $point 0}]
    set ys [lmap point $chosen {lindex $point 1}]
    if {$xs ne ""} {
      # The median point, not the mean: a cone whose select lines come from far away stays with
      # the most of its pins rather than half-way across a bank
      set x [expr {max([$core xMin], min([$core xMax] - 1000, [median $xs]))}]
      set y [expr {max([$core yMin], min([$core yMax] - 1000, [median $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "[$inst getName] connects to nothing placed"
  }
}

# A cell whose pins lie on both sides of a bank or a macro would land on it, where no row is.
# Such a cell goes to the placed standard cell among those it connects to whose wires to all of
# the cell's pins would be shortest.
set margin [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set blocks {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
set is_new_cell [dict create]
foreach inst $new_cells {
  dict set is_new_cell [$inst getName] 1
}
set shifted 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set covered 0
  foreach box $blocks {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    continue
  }
  set peers {}
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      lappend points [$peer getLocation]
      if {![$peer isBlock] && ![dict exists $is_new_cell [$peer getName]]} {
        lappend peers $peer
      }
    }
  }
  set best ""
  foreach peer $peers {
    lassign [$peer getLocation] px py
    set far 0
    foreach point $points {
      set far [expr {$far + abs($px - [lindex $point 0]) + abs($py - [lindex $point 1])}]
    }
    if {$best eq "" || $far < [lindex $best 0]} {
      set best [list $far $px $py]
    }
  }
  if {$best ne ""} {
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr shifted
  }
}
puts "$shifted new cells moved off a bank or a macro to their nearest connected cell before legalization"

# Make room for the new cells: fill cells are taken out in square bins, ring by ring around each
# new cell, until the fill area taken out near it is three times its own area. New cells of one
# cone share a middle point, so a fixed window around each would leave too little room for all.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round(5.0 * $dbu)}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $inst
}
set fillers_out 0
set emptied [dict create]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set cx [expr {$x / $bin}]
  set cy [expr {$y / $bin}]
  set need [expr {3.0 * [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  set room 0.0
  if {[dict exists $emptied "$cx,$cy"]} {
    set room [expr {$need / 3.0}]
  }
  for {set ring 0} {$ring <= 40 && $room < $need} {incr ring} {
    for {set ix [expr {$cx - $ring}]} {$ix <= $cx + $ring && $room < $need} {incr ix} {
      for {set iy [expr {$cy - $ring}]} {$iy <= $cy + $ring && $room < $need} {incr iy} {
        if {max(abs($ix - $cx), abs($iy - $cy)) != $ring} {
          continue
        }
        set key "$ix,$iy"
        if {![dict exists $bins $key]} {
          continue
        }
        foreach filler [dict get $bins $key] {
          set master [$filler getMaster]
          set room [expr {$room + double([$master getWidth]) * [$master getHeight]}]
          odb::dbInst_destroy $filler
          incr fillers_out
        }
        dict unset bins $key
        dict set emptied $key 1
      }
    }
  }
}
puts "$fillers_out fill cells taken out in [dict size $emptied] bins of 5 um around the new cells"

# Legalize the new cells alone: every other cell stays locked until the patch's repair is done
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set locked {}
set places [dict create]
set present [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    dict set present [$inst getName] 1
  }
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    dict set places [$inst getName] [$inst getLocation]
  }
}

# The bins' gaps between locked cells are a few sites wide, too narrow for some of a cone's cells
# (eco-slice-1: 27 cells legalized over 12 rows away). The new cells are legalized first with every
# other cell locked. Where one lands more than 3 um from its place, the plain logic cells in its bin
# and the bins around it may shift to make room (no flop, clock gate or clock tree cell, nothing on a
# clock net), and the far cells are legalized again from their places. Shifted cells count as moved
# cells, and their nets are routed again.
set targets [dict create]
foreach inst $new_cells {
  dict set targets [$inst getName] [$inst getLocation]
}
detailed_placement
set reach [expr {3 * $dbu}]
set far_cells {}
set far_bins [dict create]
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] tx ty
  lassign [$inst getLocation] lx ly
  if {abs($lx - $tx) + abs($ly - $ty) > $reach} {
    lappend far_cells $inst
    set bx [expr {$tx / $bin}]
    set by [expr {$ty / $bin}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        dict set far_bins "[expr {$bx + $dx}],[expr {$by + $dy}]" 1
      }
    }
  }
}
puts "[llength $far_cells] new cells legalized more than 3 um from their places with every other cell locked"
set shiftable {}
if {[llength $far_cells] > 0} {
  foreach inst $locked {
    lassign [$inst getLocation] x y
    if {![dict exists $far_bins "[expr {$x / $bin}],[expr {$y / $bin}]"]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} {
      continue
    }
    set plain 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isClocked] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
        set plain 0
        break
      }
    }
    if {$plain} {
      $inst setPlacementStatus PLACED
      lappend shiftable $inst
    }
  }
  foreach inst $new_cells {
    if {$inst ni $far_cells} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $far_cells {
    $inst setLocation {*}[dict get $targets [$inst getName]]
  }
  puts "[llength $shiftable] plain logic cells in their bins and the bins around may shift for them"
  detailed_placement
  foreach inst $shiftable {
    $inst setPlacementStatus LOCKED
  }
  foreach inst $new_cells {
    $inst setPlacementStatus PLACED
  }
}
puts "new cells legalized"
set stream [open [report_file eco_placement.rpt] w]
puts $stream "# new cell, master, target x y, legal x y, distance (um)"
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] tx ty
  lassign [$inst getLocation] lx ly
  puts $stream [format "%s %s %.3f %.3f %.3f %.3f %.1f" [$inst getName] [[$inst getMaster] getName] [expr {$tx / double($dbu)}] \
    [expr {$ty / double($dbu)}] [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] [expr {(abs($lx - $tx) + abs($ly - $ty)) / double($dbu)}]]
}
close $stream

# Hang each new register on the nearest clock leaf of its own clock, and splice it into the
# nearest scan chain that has room, right behind its nearest flop there
proc clock_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return [list gate [plain [$inst getName]]]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# The clock port behind a clock net, through buffers and clock gates alike
proc clock_port {net} {
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ($next eq "" || [$iterm isClocked])} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc distance {a b} {
  lassign [$a getLocation] x1 y1
  lassign [$b getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set fill_gone [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm CLK] ne "NULL" && [lsearch -exact $new_registers $inst] < 0} {
    lappend flops $inst
  }
}
foreach tap $clock_taps {
  lassign $tap name pin kind source
  set inst [find_object Inst $name]
  set ranked [lsort -integer -index 0 [lmap flop $flops {list [distance $inst $flop] $flop}]]
  set leaf ""
  foreach entry $ranked {
    set net [[[lindex $entry 1] findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![info exists root_of([$net getName])]} {
      set root_of([$net getName]) [clock_root $net]
    }
    if {$root_of([$net getName]) eq [list $kind $source]} {
      set leaf $net
      set sink [lindex $entry 1]
      set far [lindex $entry 0]
      break
    }
  }
  if {$leaf eq ""} {
    error "no leaf of $kind $source near $name"
  }
  [$inst findITerm $pin] connect $leaf
  dict set touched [$leaf getName] 1
  set domain([$inst getName]) [clock_port $leaf]
  puts "$name/$pin on clock leaf [$leaf getName], [format %.1f [expr {$far / 1000.0}]] um from its nearest sink"
  # A flop far from its leaf's sinks would stretch the leaf and break the clock slew limit
  # (eco-slice-1: 113 ps at a gated leaf's new sink 2 of 17,946 pins): it goes beside that sink
  if {$far > [expr {10 * [$block getDbUnitsPerMicron]}]} {
    lassign [$sink getLocation] sx sy
    $inst setLocation $sx $sy
    set moved_to_leaf 1
    set reach [expr {5 * [$block getDbUnitsPerMicron]}]
    foreach filler [$block getInsts] {
      if {[[$filler getMaster] getType] ne "CORE_SPACER"} {
        continue
      }
      lassign [$filler getLocation] fx fy
      if {abs($fx - $sx) <= $reach && abs($fy - $sy) <= $reach} {
        dict set fill_gone $filler 1
        odb::dbInst_destroy $filler
      }
    }
  }
}
if {[info exists moved_to_leaf]} {
  set locked [lmap inst $locked {
    if {[dict exists $fill_gone $inst]} {
      continue
    }
    set inst
  }]
  detailed_placement
  puts "new flops moved beside their clock leaves' sinks and legalized again"
}

set chains {}
foreach line [split [exec python3 $flow_dir/eco_chains.py list --chains $base_dir/scan_chains.json] "\n"] {
  lassign $line bit clock port_in port_out
  lappend chains [list $bit $clock [lrange $line 4 end]]
}
set max_length [setting scan max_length]
set splices {}
foreach inst $new_registers {
  set best ""
  foreach chain $chains {
    lassign $chain bit clock members
    if {[llength $members] >= $max_length || $clock ne $domain([$inst getName])} {
      continue
    }
    # Never behind the last flop, whose output is the chain's port
    foreach member [lrange $members 0 end-1] {
      set flop [$block findInst $member]
      set far [distance $inst $flop]
      if {$best eq "" || $far < [lindex $best 0]} {
        set best [list $far $bit $member]
      }
    }
  }
  if {$best eq ""} {
    error "no scan chain of $domain([$inst getName]) has room for [$inst getName]"
  }
  lassign $best far bit member
  set before [$block findInst $member]
  set index [lsearch -exact $chains [lsearch -inline -index 0 $chains $bit]]
  set members [lindex $chains $index 2]
  set position [lsearch -exact $members $member]
  set after [$block findInst [lindex $members [expr {$position + 1}]]]
  # The hop may hold delay cells for hold. The new flop takes the hop's start, right behind the flop
  # that it stands beside, and drives the hop's first cell, so that both of its scan wires are short
  # (eco-slice-1 took the hop's end, whose wires ran back to the far end of the hop: 10 pins over the
  # slew limit)
  # A cell of the hop whose output also feeds other logic stays on the hop's start: the new flop
  # then follows that cell. A repair buffer on the previous flop's output can drive both the hop
  # and that flop's functional loads, and moving its input cut them off (the ECO top of
  # make-signoff-4 failed equivalence behind bank 3's write-beat arrival count).
  set source [[$before findITerm QN] getNet]
  set first [$after findITerm SI]
  set trace [$first getNet]
  set splice_pin $first
  set splice_net $trace
  set own 1
  for {set step 0} {$step < 16 && $trace ne $source} {incr step} {
    set loads [lmap iterm [$trace getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set iterm
    }]
    if {[llength $loads] != 1} {
      set own 0
    }
    set driver [$trace getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set iterm
    }]
    if {[llength $inputs] != 1} {
      break
    }
    set first [lindex $inputs 0]
    set trace [$first getNet]
    if {$own} {
      set splice_pin $first
      set splice_net $trace
    }
  }
  if {$trace ne $source} {
    error "$member does not feed [$after getName] in chain $bit"
  }
  [$inst findITerm SI] connect $splice_net
  $splice_pin disconnect
  $splice_pin connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$before findITerm SE] getNet]
  set link $splice_net
  foreach net [list $link [[$inst findITerm QN] getNet] [[$before findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  lset chains $index 2 [linsert $members [expr {$position + 1}] [$inst getName]]
  lappend splices "$member [$inst getName]"
  puts "[$inst getName] in scan chain $bit behind $member, [format %.1f [expr {$far / 1000.0}]] um away, now [expr {[llength $members] + 1}] flops"
}
set stream [open $stage_dir/scan_splices.txt w]
puts $stream [join $splices "\n"]
close $stream
exec python3 $flow_dir/eco_chains.py splice --chains $base_dir/scan_chains.json --splices $stage_dir/scan_splices.txt \
  --out $stage_dir/scan_chains.json
connect_supplies

# Repair the patch on placement estimates. Every other cell is held as it is, so the repair can
# size, buffer and rebuild only the patch's own cells.
set register_pins {}
foreach inst $new_registers {
  lappend register_pins [$inst getName]/D
}
estimate_parasitics -placement
puts "after placement: changed endpoints [endpoint_slack [concat $endpoint_pins $register_pins]]"
proc logic_cell {inst} {
  return [expr {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}}]
}

set held {}
foreach inst $locked {
  if {[logic_cell $inst]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
# The repair may buffer only the nets that reach a new cell: a net of the base alone keeps its wire.
# Without this the hold repair's margin took existing scan hops with a few ps of hold slack, and their
# new buffers, legalized into the bins emptied beside the patch, left 10 pins over the slew limit.
set sealed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set reaches 0
  foreach iterm [$net getITerms] {
    if {[dict exists $is_new [[$iterm getInst] getName]]} {
      set reaches 1
      break
    }
  }
  if {!$reaches} {
    $net setDoNotTouch 1
    lappend sealed $net
  }
}
puts "[llength $sealed] nets that reach no new cell are held through the repair"
unset_case_analysis [get_ports [setting scan enable_port]]
repair_design -slew_margin [backend repair slew_margin_pct]
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin [backend repair setup_margin_ps]
repair_timing -hold -hold_margin [backend repair hold_margin_ps]
detailed_placement
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Cells added by the patch and its repair, and other cells moved; the added cells' nets are routed
proc count_changes {} {
  set ::moved 0
  set ::added 0
  foreach inst [$::block getInsts] {
    if {[dict exists $::places [$inst getName]]} {
      if {[$inst getLocation] ne [dict get $::places [$inst getName]]} {
        incr ::moved
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set ::touched [[$iterm getNet] getName] 1
          }
        }
      }
    } elseif {![dict exists $::present [$inst getName]] && [logic_cell $inst]} {
      incr ::added
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          dict set ::touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
}
count_changes
estimate_parasitics -placement
puts "after repair: changed endpoints [endpoint_slack [concat $endpoint_pins $register_pins]], $added cells added, $moved other cells moved"
connect_supplies

# Route the nets with other pins again: their old wires go, global routes are updated
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]
estimate_parasitics -global_routing
puts "after global route: changed endpoints [endpoint_slack [concat $endpoint_pins $register_pins]]"

detailed_route -output_drc [report_file eco_route_drc.rpt] -bottom_routing_layer [lindex [backend route signal_layers] 0] \
  -top_routing_layer [lindex [backend route signal_layers] 1] -verbose 1

# Mend what the router left, then route the nets that keep a marker again, up to three times
proc marker_count {report} {
  detailed_route -check_only -output_drc $report
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

set left [marker_count [report_file eco_drc_0.rpt]]
for {set round 1} {$left > 0 && $round <= 3} {incr round} {
  mend_in_place
  set report [report_file eco_drc_$round.rpt]
  set left [marker_count $report]
  puts "round $round: $left markers left after mending in place"
  if {$left == 0} {
    break
  }
  set stream [open $report]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
  close $stream
  foreach tag $names {
    set net [$block findNet [string range $tag 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc [report_file eco_route_drc_$round.rpt] \
    -bottom_routing_layer [lindex [backend route signal_layers] 0] -top_routing_layer [lindex [backend route signal_layers] 1] -verbose 1
  set left [marker_count $report]
  puts "round $round: $left markers left after routing again"
}
puts "routing markers left: $left"

# Slew on the routed wires: a patch net that crosses a bank can read over the limit on extracted
# wires where the placement's estimate met it (make-signoff-5: eco2_cell175/A1 at 340.3 ps at SS
# in the shift mode, behind a BUFx2 repair buffer 185 um away across bank 2). As in the base's ECO
# stage (flow/14_fix.tcl), slew and load are judged on extracted wires with the scan enable's case
# lifted, and only the patch's own cells and the nets that reach them are repaired.
extract_for_timing $platform/rcx_patterns.rules
unset_case_analysis [get_ports [setting scan enable_port]]
set limits [report_file eco_limits.rpt]
sta::redirect_file_begin $limits
report_check_types -max_slew -max_capacitance -violators -digits 1
sta::redirect_file_end
set stream [open $limits]
set over [regexp -all -line {VIOLATED} [read $stream]]
close $stream
puts "pins over the slew or load limit on extracted wires: $over"
if {$over > 0} {
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  repair_on_wires $platform/rcx_patterns.rules [backend repair slew_margin_pct]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  count_changes
  set left [marker_count [report_file eco_drc_slew.rpt]]
  if {$left > 0} {
    mend_in_place
    set left [marker_count [report_file eco_drc_slew.rpt]]
  }
  sta::redirect_file_begin $limits
  report_check_types -max_slew -max_capacitance -violators -digits 1
  sta::redirect_file_end
  set stream [open $limits]
  set over [regexp -all -line {VIOLATED} [read $stream]]
  close $stream
  puts "after the slew repair on wires: $over pins over, $added cells added, $moved other cells moved, $left markers"
}
read_constraints
set_propagated_clock [all_clocks]

# Setup on the routed wires: the placement's estimate underrates the patch's wires where they
# cross a bank. Only the patch's own cells are sized or buffered, every other cell is held, and
# the repairs are routed by the same command.
extract_for_timing $platform/rcx_patterns.rules
puts "on extracted wires: changed endpoints [endpoint_slack [concat $endpoint_pins $register_pins]]"
if {[sta::worst_slack_cmd max] * 1e12 < [backend repair setup_margin_ps]} {
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  repair_setup_on_wires $platform/rcx_patterns.rules [backend repair setup_margin_ps]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  count_changes
  set left [marker_count [report_file eco_drc_wires.rpt]]
  if {$left > 0} {
    mend_in_place
    set left [marker_count [report_file eco_drc_wires.rpt]]
  }
  puts "after the repair on wires: changed endpoints [endpoint_slack [concat $endpoint_pins $register_pins]], $added cells added, $moved other cells moved, $left markers"
}

foreach net $sealed {
  $net setDoNotTouch 0
}

# Fill the gaps around the new cells
set fillers [backend finish fillers]
filler_placement -prefix ECO_FILLER_ $fillers
connect_supplies
check_placement -verbose
detailed_route -check_only -output_drc [report_file final_drc.rpt]

# As in the finishing stage, a new decap cell that meets a marker gives way to plain fill cells
set stream [open [report_file final_drc.rpt]]
set markers [regexp -all -inline {bbox = \( ([-0-9.]+), ([-0-9.]+) \) - \( ([-0-9.]+), ([-0-9.]+) \)} [read $stream]]
close $stream
set dbu [$block getDbUnitsPerMicron]
set decaps [lmap inst [$block getInsts] {
  if {![string match ECO_FILLER_* [$inst getName]] || ![string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  set inst
}]
set removed 0
foreach {all x1 y1 x2 y2} $markers {
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set x2 [expr {round($x2 * $dbu)}]
  set y2 [expr {round($y2 * $dbu)}]
  set kept {}
  foreach inst $decaps {
    set box [$inst getBBox]
    if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
      odb::dbInst_destroy $inst
      incr removed
    } else {
      lappend kept $inst
    }
  }
  set decaps $kept
}
puts "[llength $decaps] new decap cells, $removed replaced by fill cells at [expr {[llength $markers] / 5}] markers"
if {$removed > 0} {
  filler_placement -prefix ECO_FILLER_ [lsearch -all -inline -not $fillers DECAP*]
  connect_supplies
  check_placement -verbose
  detailed_route -check_only -output_drc [report_file final_drc.rpt]
}
puts "[check_wiring] wiring faults"

# Write the database and DEF before extraction, which drops the router's patches
write_db $stage_dir/final.odb.partial
write_def $stage_dir/final.def.partial
write_verilog $stage_dir/final.v.partial

# Time every corner on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/final.spef.partial
read_spef $stage_dir/final.spef.partial
set after [endpoint_slack [concat $endpoint_pins $register_pins]]
set timing [report_file final_timing.rpt]
sta::redirect_file_begin $timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
sta::redirect_file_end
set changed_paths [report_file eco_paths.rpt]
sta::redirect_file_begin $changed_paths
report_checks -to [get_pins [concat $endpoint_pins $register_pins]] -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -to [get_pins [concat $endpoint_pins $register_pins]] -path_delay min -group_path_count 5 -digits 1
sta::redirect_file_end

file delete [report_file final_clock_tree.rpt]
foreach corner [dict keys [backend corners]] {
  report_tree $corner [report_file final_clock_tree.rpt]
}
puts "changed endpoints: before $slack_before, after $after"
puts [format "routed: setup %.1f ps, TNS %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts "eco: $added cells added, $moved other cells moved"

foreach name {final.odb final.def final.v final.spef} {
  file rename -force $stage_dir/$name.partial $stage_dir/$name
}
