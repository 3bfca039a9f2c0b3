set block [ord::get_db_block]

# MASTERS
# Spare gates and ties must be cells that repair could also choose. The
# scan flop is exempt from the SDF* pattern alone, because scan flops are
# put in by the flow and never chosen by repair.
proc spare_master {name {exempt {}}} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no library cell $name for the spare cells"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern ni $exempt && [string match $pattern $name]} {
      error "spare cell $name is don't-use ($pattern)"
    }
  }
  return $master
}

set gates {}
foreach name $::env(SPARE_GATES) {
  lappend gates [spare_master $name]
}
set flops {}
foreach name $::env(SPARE_FLOPS) {
  lappend flops [spare_master $name {SDF*}]
}
lassign $::env(SPARE_TIES) tie_high_name tie_low_name
set tie_high [spare_master $tie_high_name]
set tie_low  [spare_master $tie_low_name]

set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
if {$clock_net eq "NULL"} {
  error "clock port $::env(SPARE_CLOCK) has no net"
}

set cluster_cells [concat [list $tie_high $tie_low] $gates $flops]
set cluster_width 0.0
foreach master $cluster_cells {
  set cluster_width [expr {$cluster_width + [um [$master getWidth]]}]
}

# ROWS AND MACROS
set row_height 0.0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $row]
  set row_height [um [$box dy]]
}
set site_width [um [[[lindex $rows 0 4] getSite] getWidth]]

set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo_x $::env(MACRO_ROWS_HALO_X)
  set halo_y $::env(MACRO_ROWS_HALO_Y)
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set halo_x [expr {max([um [$halo xMin]], [um [$halo xMax]])}]
    set halo_y [expr {max([um [$halo yMin]], [um [$halo yMax]])}]
  }
  lappend keepouts [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
                         [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
}

proc in_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Nearest point to x y on a row piece that holds a third of a cluster,
# which is how wide a cluster is laid out.
set span [expr {$cluster_width / 3.0 + 4 * $site_width}]
proc nearest_row_point {x y} {
  set best {}
  foreach row $::rows {
    lassign $row x0 y0 x1 y1
    set half [expr {$::span / 2.0}]
    if {$x1 - $x0 < $::span} {
      continue
    }
    set px [expr {min(max($x, $x0 + $half), $x1 - $half)}]
    set py [expr {($y0 + $y1) / 2.0}]
    if {[in_keepout $px $py]} {
      continue
    }
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

proc row_piece {x y} {
  foreach row $::rows {
    lassign $row x0 y0 x1 y1 object
    if {$y > $y0 && $y < $y1 && $x - $::span / 2.0 >= $x0 && $x + $::span / 2.0 <= $x1} {
      return $row
    }
  }
  return {}
}

# CLUSTER SITES
# A grid at about the spare pitch over the core. A site that falls on a
# macro or its halo moves to the nearest row within half a pitch, or is
# dropped. Sites then cover the rows to 1.5 um inside the reach, which the
# detailed placement may spend when it legalizes the clusters.
set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set columns [expr {int(ceil($core_width / $::env(SPARE_PITCH) - 0.05))}]
set lines   [expr {int(ceil($core_height / $::env(SPARE_PITCH) - 0.05))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $lines}]
set cover   [expr {$::env(SPARE_REACH) - 1.5}]
puts [format "SPARE grid %d x %d at %.2f x %.2f um, sites cover the rows to %.1f um" \
  $columns $lines $pitch_x $pitch_y $cover]

set sites {}
set moved 0
set dropped 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_bottom + ($line + 0.5) * $pitch_y}]
    lassign [nearest_row_point $x $y] distance px py
    if {$distance > min($pitch_x, $pitch_y) / 2.0} {
      incr dropped
      continue
    }
    set taken 0
    foreach site $sites {
      if {hypot([lindex $site 0] - $px, [lindex $site 1] - $py) < min($pitch_x, $pitch_y) / 2.0} {
        set taken 1
      }
    }
    if {$taken} {
      incr dropped
      continue
    }
    if {$distance > $row_height} {
      incr moved
    }
    lappend sites [list $px $py]
  }
}
puts "SPARE grid sites [llength $sites], $moved moved off macros and halos, $dropped dropped"

# Sample points every 1.08 um along every fourth row.
set samples {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  if {int(round(($y0 - $core_bottom) / $row_height)) % 4 != 0} {
    continue
  }
  for {set x [expr {$x0 + 0.54}]} {$x < $x1} {set x [expr {$x + 1.08}]} {
    lappend samples [list $x [expr {($y0 + $y1) / 2.0}]]
  }
}

proc uncovered {samples sites cover} {
  set left {}
  foreach sample $samples {
    lassign $sample x y
    set near 0
    foreach site $sites {
      if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $cover} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend left $sample
    }
  }
  return $left
}

# Each added site is the uncovered sample that covers the most others.
set added 0
set left [uncovered $samples $sites $cover]
while {$left ne {}} {
  set best {}
  set best_count -1
  foreach candidate $left {
    lassign $candidate cx cy
    set count 0
    foreach sample $left {
      if {hypot([lindex $sample 0] - $cx, [lindex $sample 1] - $cy) <= $cover} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set best $candidate
    }
  }
  lassign [nearest_row_point {*}$best] distance px py
  lappend sites [list $px $py]
  incr added
  set left [uncovered $left [list [list $px $py]] $cover]
}
puts "SPARE [llength $sites] cluster sites, $added added where the grid left rows uncovered"

# CLUSTERS
proc cell_name {master} {
  return [string tolower [regsub {_ASAP7_\w+$} [$master getName] {}]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

set high_inputs $::env(SPARE_HIGH_GATES)
set loaded [dict create]
foreach pair $::env(SPARE_BUFFER_LOADS) {
  lassign [split $pair :] buffer load
  dict set loaded $buffer $load
}
set cluster_file [open [stage_file spare_clusters.txt] w]
puts $cluster_file "# written by flow/spare_cells.tcl: cluster, site x and y in um, then the cells of each cluster"
puts $cluster_file "cells [join [lmap master $cluster_cells {$master getName}]]"

# Each cluster is laid out in three rows about its site, on row pieces
# that hold its span. Detailed placement legalizes it later.
set cluster 0
set created 0
foreach site [lsort -real -index 0 [lsort -real -index 1 $sites]] {
  lassign $site x y
  set prefix [format "spare_%02d" $cluster]
  puts $cluster_file [format "cluster %s %.3f %.3f" $prefix $x $y]

  set pieces {}
  foreach step {0 1 -1 2 -2 3 -3} {
    set piece [row_piece $x [expr {$y + $step * $row_height}]]
    if {$piece ne {}} {
      lappend pieces $piece
    }
    if {[llength $pieces] == 3} {
      break
    }
  }
  if {$pieces eq {}} {
    error "no row holds cluster $prefix at $x $y"
  }

  # Nets first, since a dont_touch net takes no new pin. The scan order
  # after the tree removes every buffer without a load, so each spare buffer
  # drives the input of the spare paired with it.
  set high_net [new_net ${prefix}_high]
  set low_net  [new_net ${prefix}_low]
  set held_nets [list $high_net $low_net]
  set buffer_nets [dict create]
  set load_nets [dict create]
  dict for {buffer load} $loaded {
    set net [new_net ${prefix}_[string tolower [regsub {_ASAP7_\w+$} $buffer {}]]_out]
    dict set buffer_nets $buffer $net
    dict set load_nets $load $net
    lappend held_nets $net
  }

  set insts {}
  foreach master $cluster_cells {
    set master_name [$master getName]
    set name ${prefix}_[cell_name $master]
    set index 0
    while {[$block findInst $name] ne "NULL"} {
      set name ${prefix}_[cell_name $master]_[incr index]
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend insts $inst
    incr created
    if {$master eq $tie_high} {
      [$inst findITerm H] connect $high_net
    } elseif {$master eq $tie_low} {
      [$inst findITerm L] connect $low_net
    } elseif {[$master isSequential]} {
      # The flop stays free of dont_touch, or the tree builder stops on it.
      [$inst findITerm D] connect $low_net
      [$inst findITerm CLK] connect $clock_net
    } else {
      set net [expr {$master_name in $high_inputs ? $high_net : $low_net}]
      if {[dict exists $load_nets $master_name]} {
        set net [dict get $load_nets $master_name]
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        } elseif {[$iterm isOutputSignal] && [dict exists $buffer_nets $master_name]} {
          $iterm connect [dict get $buffer_nets $master_name]
        }
      }
    }
  }

  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  foreach inst $insts {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }

  # Lines of about equal width, one to a row piece, centred on the site.
  set line_width [expr {$cluster_width / [llength $pieces]}]
  set rank 0
  set used 0.0
  set widths {}
  set slots {}
  foreach inst $insts {
    set width [um [[$inst getMaster] getWidth]]
    if {$used > 0 && $used + $width / 2.0 > $line_width && $rank < [llength $pieces] - 1} {
      lappend widths $used
      incr rank
      set used 0.0
    }
    lappend slots [list $inst $rank $used]
    set used [expr {$used + $width}]
  }
  lappend widths $used
  foreach slot $slots {
    lassign $slot inst rank along
    lassign [lindex $pieces $rank] x0 y0 x1 y1 row
    set start [expr {$x - [lindex $widths $rank] / 2.0 + $along}]
    set start [expr {$x0 + round(($start - $x0) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation [dbu $start] [dbu $y0]
    $inst setPlacementStatus PLACED
  }
  incr cluster
}
close $cluster_file

global_connect
check_supplies

set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr placed_cells
  }
}
puts [format "SPARE %d clusters of %d cells, %d spare cells, %.2f %% of %d placed cells" \
  $cluster [llength $cluster_cells] $created [expr {100.0 * $created / $placed_cells}] $placed_cells]
