# Nets whose global-route guides miss every access point of one of their
# pins. The final stage's touch-up sizes drivers on routed nets and keeps
# their old guides, so after it a few pins' access points lie outside their
# net's guides, and repair_design stops on such a net (RSZ-0074).
proc stale_nets {} {
  global block
  set stale {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    foreach pin [$net getITerms] {
      lassign [[$pin getInst] getLocation] x y
      set reached 0
      # access points count from the placed cell's lower-left corner, and a
      # guide must reach one on its own layer
      foreach access [$pin getPrefAccessPoints] {
        lassign [$access getPoint] dx dy
        set point [odb::new_Point [expr {$x + $dx}] [expr {$y + $dy}]]
        set layer [$access getLayer]
        foreach guide $guides {
          if {[$guide getLayer] eq $layer && [[$guide getBox] intersects $point]} { set reached 1; break }
        }
        if {$reached} break
      }
      if {!$reached && [llength [$pin getPrefAccessPoints]]} { lappend stale $net; break }
    }
  }
  return $stale
}
