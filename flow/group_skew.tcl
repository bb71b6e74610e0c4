# useful skew by clock group and macro, on the routed layout (release 1.3)
#
# The ECO stage may clock a clock group (the registers of a clock gate or of an
# ungated group) or an SRAM later than the tree balanced it, in whole stages of
# sg13g2_buf_2 in front of its clock pin, named dbf_group_skew_*. A later clock
# gives the paths into the group that time and takes it from the paths out of
# it. The data paths are those of the routed layout with sign-off's extraction,
# so a stage moves the slack of every path into or out of its group by the
# stage's own delay, where a plan made at placement had misjudged the order of
# the paths by up to 0.5 ns.
#
# Edges: for every pair of nodes (groups and SRAMs), the worst setup slack at
# the slow corner of the paths from one to the other, and for every node the
# worst slack of its paths to endpoints outside them (output ports). Only paths
# below the worst slack plus twice the largest delay are read: no node moves by
# more than that, so a path above it cannot fall below the plan.
#
# Plan: the largest slack t such that every edge between two nodes keeps at
# least t, and no edge to an output port falls below t where it was above,
# with every node delayed by 0 to its most stages. Paths inside one node do not
# change. For a given t the least stage counts follow from a longest-path pass
# over the edges (difference constraints); t is found by bisection.
#
# A group that holds a register on a port path moves only while that register
# stays within 0.25 ns after the registers' mean arrival, and no group moves
# its latest register beyond DBF_GROUP_SKEW_SPREAD after the earliest. An SRAM moves by at
# most DBF_MACRO_SKEW_STAGES, which its lead over its neighbour registers
# bounds (specification, Clock tree).

namespace eval dbf_skew {}

# the SRAMs as nodes: {root pin, clock pins}. The stages go in front of the
# last buffer of the SRAM's clock chain, so that the routed net into the SRAM's
# clock pin, whose antenna ratio the ECO stage reads, stays as it is.
proc dbf_skew::macro_nodes {} {
  set nodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock [$inst findITerm A_CLK]
    if {$clock eq "NULL"} {
      continue
    }
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 962 "useful skew: the clock pin of [$inst getName] has no buffer in front of it"
    }
    dict set nodes [$inst getName] [list [[$driver getInst] findITerm A] [list [timer_pin $clock]]]
  }
  return $nodes
}

# edges {from to slack}: to is a node, or "" for an endpoint outside them
proc dbf_skew::edges {nodes threshold} {
  set owner {}
  dict for {name node} $nodes {
    foreach pin [lindex $node 1] {
      dict set owner [get_full_name [get_cells -of_objects $pin]] $name
    }
  }
  set edges {}
  dict for {name node} $nodes {
    set paths [find_timing_paths -from [lindex $node 1] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $threshold -corner slow]
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      set to ""
      if {![$endpoint is_top_level_port]} {
        set end [get_full_name [get_cells -of_objects $endpoint]]
        if {[dict exists $owner $end]} {
          set to [dict get $owner $end]
        }
      }
      set slack [get_property $path slack]
      if {![dict exists $edges $name $to] || $slack < [dict get $edges $name $to]} {
        dict set edges $name $to $slack
      }
    }
  }
  set list {}
  dict for {from tos} $edges {
    dict for {to slack} $tos {
      lappend list [list $from $to $slack]
    }
  }
  return $list
}

# least stage counts that give every edge between two nodes at least t and
# leave no edge to a port below t that was above it, with node n delayed by 0
# to [dict get $most n] stages; "" if there are none
proc dbf_skew::stages_for {edges t step most} {
  set stages {}
  dict for {node limit} $most {
    dict set stages $node 0
  }
  set bounds {}
  foreach edge $edges {
    lassign $edge from to slack
    if {$to ne ""} {
      continue
    }
    set bound [expr {$slack < $t ? 0 : int(floor(($slack - $t) / $step + 1e-9))}]
    if {![dict exists $bounds $from] || $bound < [dict get $bounds $from]} {
      dict set bounds $from $bound
    }
  }
  set changed 1
  for {set round 0} {$changed && $round <= [dict size $most] + 1} {incr round} {
    set changed 0
    foreach edge $edges {
      lassign $edge from to slack
      if {$to eq "" || $to eq $from} {
        continue
      }
      set need [expr {[dict get $stages $from] + int(ceil(($t - $slack) / $step - 1e-9))}]
      if {$need > [dict get $stages $to]} {
        if {$need > [dict get $most $to]} {
          return ""
        }
        dict set stages $to $need
        set changed 1
      }
    }
  }
  if {$changed} {
    return ""
  }
  dict for {node bound} $bounds {
    if {[dict get $stages $node] > $bound} {
      return ""
    }
  }
  return $stages
}

# the plan: {t stages}
proc dbf_skew::plan {edges step most} {
  set worst 99
  set largest 0
  foreach edge $edges {
    set worst [expr {min($worst, [lindex $edge 2])}]
  }
  dict for {node limit} $most {
    set largest [expr {max($largest, $limit)}]
  }
  set low $worst
  set high [expr {$worst + $largest * $step}]
  set best [stages_for $edges $low $step $most]
  if {$best eq ""} {
    utl::error FLW 960 "useful skew: no plan keeps the worst slack of [format %.3f $worst] ns"
  }
  while {$high - $low > 0.002} {
    set middle [expr {($low + $high) / 2}]
    set stages [stages_for $edges $middle $step $most]
    if {$stages eq ""} {
      set high $middle
    } else {
      set low $middle
      set best $stages
    }
  }
  return [list $low $best]
}

# the stages that each group may take while its registers on port paths stay
# within 0.25 ns after the registers' mean arrival at the slow corner: the ECO
# stage hangs such a register from an earlier net from 0.3 ns on, which would
# take its skew back, and port budgets count from the mean. Scan ports count
# too, as the ECO stage's port step reads them.
proc dbf_skew::port_room {groups step most} {
  set mean [register_mean_arrival slow]
  set port {}
  foreach pin [port_register_clock_pins] {
    dict set port [get_full_name $pin] 1
  }
  set room {}
  dict for {name group} $groups {
    set latest ""
    foreach pin [lindex $group 1] {
      if {[dict exists $port [get_full_name $pin]]} {
        set time [clock_arrival $pin slow]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    if {$latest eq ""} {
      dict set room $name $most
    } else {
      dict set room $name [expr {max(0, min($most, int(floor(($mean + 0.25 - $latest) / $step))))}]
    }
  }
  return $room
}

# the stages that each group may take while its latest register stays within
# spread of the earliest register at the slow corner, so that the skew across
# registers stays within the specification's limit
proc dbf_skew::spread_room {groups step most spread} {
  set earliest ""
  set latest {}
  dict for {name group} $groups {
    foreach pin [lindex $group 1] {
      # antenna diodes on the clock nets are not registers
      if {[get_property $pin lib_pin_name] ne "CLK"} {
        continue
      }
      set time [clock_arrival $pin slow]
      if {$time eq ""} {
        continue
      }
      if {$earliest eq "" || $time < $earliest} {
        set earliest $time
      }
      if {![dict exists $latest $name] || $time > [dict get $latest $name]} {
        dict set latest $name $time
      }
    }
  }
  set room {}
  dict for {name limit} $most {
    if {[dict exists $latest $name]} {
      set limit [expr {max(0, min($limit, int(floor(($earliest + $spread - [dict get $latest $name]) / $step))))}]
    }
    dict set room $name $limit
  }
  return $room
}

# stages of sg13g2_buf_2 in front of a clock pin, beside its cell; returns the
# nets that changed
proc dbf_skew::delay_pin {term stages name} {
  set block [ord::get_db_block]
  set touched [list [[$term getNet] getName]]
  lassign [[$term getInst] getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set input [$term getNet]
    set net [odb::dbNet_create $block ${name}_$stage]
    $net setSigType CLOCK
    $term disconnect
    $term connect $net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_${stage}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    lappend touched [$net getName]
  }
  return $touched
}

# plan and insert: at most group_most stages for a clock group and macro_most
# for an SRAM, of about step ns each at the slow corner, with no register
# clocked more than spread after the earliest; returns the nets that changed
proc dbf_group_skew {step group_most macro_most spread} {
  set groups [clock_groups]
  set macros [dbf_skew::macro_nodes]
  set nodes [dict merge $groups $macros]
  set port_most [dbf_skew::port_room $groups $step $group_most]
  set held 0
  dict for {name room} $port_most {
    if {$room < $group_most} {
      incr held
    }
  }
  set most [dbf_skew::spread_room $groups $step $port_most $spread]
  set spread_held 0
  dict for {name room} $most {
    if {$room < [dict get $port_most $name]} {
      incr spread_held
    }
  }
  dict for {name macro} $macros {
    dict set most $name $macro_most
  }
  set pins {}
  dict for {name node} $nodes {
    lappend pins {*}[lindex $node 1]
  }
  set worst ""
  foreach path [find_timing_paths -from $pins -path_delay max -group_path_count 1 -corner slow] {
    set worst [get_property $path slack]
  }
  if {$worst eq ""} {
    utl::error FLW 961 "useful skew: no setup path from a register or SRAM at the slow corner"
  }
  set threshold [expr {$worst + 2 * max($group_most, $macro_most) * $step}]
  set edges [dbf_skew::edges $nodes $threshold]
  lassign [dbf_skew::plan $edges $step $most] t stages
  utl::report [format "useful skew: %d edges below %.3f ns, worst %.3f ns, plan %.3f ns; %d groups (%d held back by port registers, %d more by the spread), %d SRAMs" \
    [llength $edges] $threshold $worst $t [dict size $groups] $held $spread_held [dict size $macros]]
  foreach edge [lrange [lsort -real -index 2 $edges] 0 11] {
    lassign $edge from to slack
    utl::report [format "  edge %-44s -> %-44s %.3f ns" $from [expr {$to eq "" ? "(ports)" : $to}] $slack]
  }
  set touched {}
  set moved 0
  set inserted 0
  dict for {name count} $stages {
    if {$count > 0} {
      lappend touched {*}[dbf_skew::delay_pin [lindex [dict get $nodes $name] 0] $count dbf_group_skew_[incr moved]]
      incr inserted $count
      utl::report [format "  %-50s %d stages" $name $count]
    }
  }
  utl::report "useful skew: $inserted stages in front of $moved groups and SRAMs"
  return $touched
}
