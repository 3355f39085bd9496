# Keeping the released wires of nets with a non-default rule through an
# incremental detailed route on a routed database (the ECO's and the
# metal-only change's).
#
# The clock nets carry the tree's non-default rule (double spacing). Read
# back from a routed database, their pin-access vias stand nearer the rails
# and each other than that rule allows, and the router rips them up and
# routes them again. On the partition's release the metal stage's first
# pass found 47 spacing markers, every one between a clock net and VDD, VSS
# or a signal; at the top of release 1.2's first build the ECO's route moved
# the trunk nets clknet_trunk_3, 4 and 12, which had run on M6, onto 113 um
# of M2 and M4, and the trunk shares of lanes 2 to 5 rose by 13 ps to
# 300.8 to 303.7 ps. The rule is lifted from every net that keeps its wire
# for the route and put back after it, so that the router keeps those
# wires; sign-off's routing check holds every net to the LEF's spacing.
# The router then writes the wires back in the same shapes but without the
# rule's mark on each path, so a copy of each wire, attached to no net and
# so unseen by the router, is put back where the routed wire has the same
# shapes and vias.

# a wire's shapes and vias in order, as the decoder gives them
proc str_wire_shapes { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                   $odb::dbWireDecoder_VWIRE] } {
      lappend shapes [list path [[$decoder getLayer] getName]]
    } elseif { $op == $odb::dbWireDecoder_POINT } {
      lappend shapes [list point [$decoder getPoint]]
    } elseif { $op == $odb::dbWireDecoder_POINT_EXT } {
      lappend shapes [list point_ext [$decoder getPoint_ext]]
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
      lappend shapes [list via [[$decoder getTechVia] getName]]
    } elseif { $op == $odb::dbWireDecoder_VIA } {
      lappend shapes [list via [[$decoder getVia] getName]]
    } elseif { $op == $odb::dbWireDecoder_RECT } {
      # the decoder gives a rectangle's corners only by reference
      lappend shapes rect
    }
  }
  return $shapes
}

# lifts the rule from every net with a wire whose name is not a key of
# skip, and returns the lifted nets with their rules and wire copies
proc str_lift_rules { block skip } {
  set lifted {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule eq "NULL" || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]] } {
      continue
    }
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    lappend lifted [list $net $rule $copy]
    $net setNonDefaultRule NULL
  }
  return $lifted
}

# puts the rules back and the copies where the shapes are unchanged;
# returns the number of nets that keep their wires and the names of those
# that the router moved
proc str_restore_rules { lifted } {
  set kept 0
  set moved {}
  foreach item $lifted {
    lassign $item net rule copy
    $net setNonDefaultRule $rule
    if { [$net getWire] ne "NULL" && [str_wire_shapes [$net getWire]] eq [str_wire_shapes $copy] } {
      odb::dbWire_destroy [$net getWire]
      $copy attach $net
      incr kept
    } else {
      odb::dbWire_destroy $copy
      lappend moved [$net getName]
    }
  }
  return [list $kept $moved]
}
