# Clock gate clones
# A gate with a few hundred registers gets a subtree of its own below it,
# so its clock pin sits a few hundred picoseconds before its registers and
# the enable path loses that much. Each gate is split by location into
# clones with at most `limit` registers, each placed at the middle of its
# group, so that the subtree below a clone is short and latency balancing
# moves the clone's clock pin close to the registers' arrival. Gates that
# match a pattern in `keep` are left whole.
proc clone_gates {limit master_name {keep {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no clock gate cell $master_name"
  }

  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set kept 0
    foreach pattern $keep {
      if {[string match $pattern [$inst getName]]} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend gates $inst
    }
  }

  set clones 0
  foreach gate $gates {
    $gate swapMaster $master
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
    set groups [split_loads $loads $limit]

    set index 0
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      if {$index == 0} {
        set clone $gate
      } else {
        set name [$gate getName]_clone_$index
        set clone [odb::dbInst_create $block $master $name]
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$output getName]_clone_$index]
        [$clone findITerm GCLK] connect $net
        foreach load $group {
          set iterm [lindex $load 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock gates: [llength $gates], clones added: $clones"
}
