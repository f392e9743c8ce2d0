# OpenROAD's scan_replace fails on ASAP7, so flops are swapped to their scan twins by odb.
# Flops whose instance names match a pattern in keep stay as they are and off the chains.
proc otoro_scan_swap {scan_enable {keep {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_port [$block findBTerm $scan_enable]
  if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan swap: no port $scan_enable"
  }
  set enable_net [$enable_port getNet]

  # KEPT FLOPS
  # Every pattern must match at least one flop, so that a renamed instance can't slip onto a chain
  # or stop the swap without a word. DFFASRHQN (asynchronous set and reset) has no scan twin, so
  # one that is not kept stops the flow here, before any flop is changed.
  set kept {}
  set unmatched $keep
  set no_twin {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match DFF* $name]} continue
    foreach pattern $keep {
      if {[string match $pattern [$inst getName]]} {
        dict set kept [$inst getName] $name
        set unmatched [lsearch -all -inline -not -exact $unmatched $pattern]
      }
    }
    if {![dict exists $kept [$inst getName]] && ![regexp {^DFF[HL]QN?x\d+_ASAP7_75t_(R|L|SL)$} $name]} {
      lappend no_twin "[$inst getName] ($name)"
    }
  }
  if {[llength $unmatched]} {
    error "scan swap: no flop matches the kept pattern(s) $unmatched"
  }
  if {[llength $no_twin]} {
    error "scan swap: [llength $no_twin] flops have no scan twin and are not kept, first [lindex $no_twin 0]"
  }

  # SWAP
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match DFF* $name] || [dict exists $kept [$inst getName]]} continue

    regexp {^DFF([HL])Q(N?)x(\d+)_ASAP7_75t_(R|L|SL)$} $name -> edge inverting size vt
    set scan_name SDF${edge}x${size}_ASAP7_75t_$vt
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "scan swap: $scan_name is not loaded"
    }

    # connections, then the same instance name on the new master
    set nets {}
    foreach pin {D CLK QN Q} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets $pin [$iterm getNet]
      }
    }
    if {![dict exists $nets D] || ![dict exists $nets CLK]} {
      error "scan swap: [$inst getName] has no D or CLK net"
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $inst_name]

    # SI takes the flop's own D net until the chains are stitched, so that shift mode captures
    # as functional mode does and no net is added.
    [$scan findITerm D] connect [dict get $nets D]
    [$scan findITerm SI] connect [dict get $nets D]
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm CLK] connect [dict get $nets CLK]

    # SDFH and SDFL have QN only. A Q flop (DFFHQx4, DFFLQx4) gets an inverter on its output.
    if {$inverting eq "N"} {
      if {[dict exists $nets QN]} {
        [$scan findITerm QN] connect [dict get $nets QN]
      }
    } elseif {[dict exists $nets Q]} {
      set qn_net [odb::dbNet_create $block ${inst_name}_qn]
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${inst_name}_q_inv]
      if {$qn_net eq "NULL" || $inverter eq "NULL"} {
        error "scan swap: ${inst_name}_qn or ${inst_name}_q_inv is taken"
      }
      [$scan findITerm QN] connect $qn_net
      [$inverter findITerm A] connect $qn_net
      [$inverter findITerm Y] connect [dict get $nets Q]
      incr inverted
    }
    incr swapped
  }

  # CHECK AND REPORT
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![dict exists $kept [$inst getName]]} {
      error "scan swap: [$inst getName] is still [[$inst getMaster] getName]"
    }
  }
  dict for {inst_name master_name} $kept {
    puts "scan swap: kept $inst_name ($master_name), off the chains"
  }
  puts "scan swap: $swapped flops swapped to scan flops, $inverted with an output inverter,\
    [dict size $kept] kept"
  return $swapped
}
