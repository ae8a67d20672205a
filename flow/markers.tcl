# Router checker markers

# Read the nets that the router checker names in its report
# Every marker must name its rule, its sources and its box, so an unread line stops the stage.
proc marker_nets {report} {
  set handle [open $report r]
  set nets [dict create]
  set rules [dict create]
  set markers 0
  set groups {}
  set state type
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    switch -regexp -matchvar match -- $line {
      {^violation type: (.+)$} {
        if {$state ne "type"} {
          error "marker_nets: $report has a marker without sources or box before \"$line\""
        }
        set rule [lindex $match 1]
        dict incr rules $rule
        incr markers
        set state sources
      }
      {^srcs:(.*)$} {
        if {$state ne "sources"} {
          error "marker_nets: $report has sources out of place: \"$line\""
        }
        set marker_nets {}
        foreach source [regexp -all -inline {\S+} [lindex $match 1]] {
          if {[regexp {^net:(.+)$} $source -> name]} {
            dict set nets $name 1
            lappend marker_nets $name
          } elseif {![regexp {^(iterm|bterm|inst|obs|blockage|instance|PIN|bpin):} $source]} {
            error "marker_nets: $report names an unknown source \"$source\""
          }
        }
        lappend groups [list $rule $marker_nets]
        set state box
      }
      {^bbox = \(.+\) - \(.+\) on Layer \S+$} {
        if {$state ne "box"} {
          error "marker_nets: $report has a box out of place: \"$line\""
        }
        set state type
      }
      default {
        error "marker_nets: $report has an unread line \"$line\""
      }
    }
  }
  close $handle
  if {$state ne "type"} {
    error "marker_nets: $report ends inside a marker"
  }
  return [list $markers $rules [dict keys $nets] $groups]
}
