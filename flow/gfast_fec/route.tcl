# gfast_fec detailed routing settings

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 64

# Clock trunks
# Trunks, the clock nets that drive buffers or gates, may leave Metal4 and
# Metal5 only in the via stack over a pin. The router has no layer limit for
# single nets, and with every layer open it often joins a Metal1 pin to the
# trunk by a jog on Metal2 or Metal3. So unrouted trunks are routed first and
# on their own, with planar routing on the trunk layers only, which leaves a
# via stack as the only way down to a pin. The other nets' guides are set
# aside meanwhile, because the router would route those nets too and rejects
# their guides below its lowest layer.
# The trunk pass stops early. In a routed block it cannot move another net's
# Metal2 or Metal3 wire away from a pin, so it leaves such conflicts to the
# pass over all nets that follows.
set trunk_route_end_iteration 4

proc trunk_nets {} {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match *gcp* $master])} {
        lappend trunks $net
        break
      }
    }
  }
  return $trunks
}

proc route_trunks {drc_report} {
  set unrouted [dict create]
  foreach net [trunk_nets] {
    if {[$net getWire] eq "NULL"} {
      dict set unrouted [$net getId] $net
    }
  }
  if {![dict size $unrouted]} {
    return 0
  }

  set aside {}
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $unrouted [$net getId]]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides]} {
      lappend aside $net $guides
      $net clearGuides
    }
  }

  # Pin access is computed for all layers, as the pass over all nets will
  # compute it. Access points found with the trunk layers alone differ, and
  # that pass would find their Metal1 via pads too close and route the trunks
  # again with every layer open.
  set_routing_layers -signal Metal1-Metal5
  pin_access
  log_access_points "trunk pin access"
  set_routing_layers -signal $::clock_trunk_layers
  detailed_route -no_pin_access -output_drc $drc_report -droute_end_iter $::trunk_route_end_iteration -verbose 1
  log_access_points "trunk route"
  set_routing_layers -signal Metal1-Metal5

  # The database puts each new guide first, so they go back in reverse.
  foreach {net guides} $aside {
    foreach entry [lreverse $guides] {
      lassign $entry layer via box congested term jumper
      set guide [odb::dbGuide_create $net $layer $via $box $congested]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
  }
  return [dict size $unrouted]
}
