# Constraint set check

namespace eval ::constraints {
  variable exceptions {}
  variable generated {}
  variable case_ports {}
  variable failures 0
}

proc ::constraints::result {name passed detail} {
  variable failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr failures
  }
}

proc ::constraints::names {objects} {
  return [lmap object $objects { get_full_name $object }]
}

# Split a list of SDC objects by kind, resolving bare names as the timer does
proc ::constraints::by_kind {objects} {
  set kinds [dict create clocks {} pins {}]
  foreach object [join $objects] {
    if {[regexp {_p_Clock$} $object]} {
      dict lappend kinds clocks [get_name $object]
    } elseif {[regexp {_p_(Pin|Port|Instance)$} $object]} {
      dict lappend kinds pins [get_full_name $object]
    } elseif {[llength [get_clocks -quiet $object]]} {
      dict lappend kinds clocks {*}[lmap clock [get_clocks $object] { get_name $clock }]
    } else {
      set found [concat [get_ports -quiet $object] [get_pins -quiet $object] [get_cells -quiet $object]]
      if {![llength $found]} {
        error "exception object $object matches nothing"
      }
      dict lappend kinds pins {*}[names $found]
    }
  }
  return $kinds
}

# Record each exception with its senses and end points, for the relation and overlap checks
proc ::constraints::record {command arguments where} {
  variable exceptions
  set spec [dict create command $command where $where from {} to {} through {} groups {} arguments $arguments]
  set flags {}
  set index 0
  while {$index < [llength $arguments]} {
    set word [lindex $arguments $index]
    switch -glob -- $word {
      -from - -rise_from - -fall_from {
        dict set spec from [by_kind [lindex $arguments [incr index]]]
      }
      -to - -rise_to - -fall_to {
        dict set spec to [by_kind [lindex $arguments [incr index]]]
      }
      -through - -rise_through - -fall_through {
        dict lappend spec through [names [join [lindex $arguments [incr index]]]]
      }
      -group {
        dict lappend spec groups [lmap clock [join [lindex $arguments [incr index]]] { get_name $clock }]
      }
      -name - -comment {
        incr index
      }
      -* {
        lappend flags $word
      }
    }
    incr index
  }
  switch $command {
    set_max_delay {
      set senses {setup}
    }
    set_min_delay {
      set senses {hold}
    }
    set_multicycle_path {
      set senses [expr {"-hold" in $flags ? {hold} : {setup}}]
    }
    default {
      set senses [expr {"-setup" in $flags ? {setup} : "-hold" in $flags ? {hold} : {setup hold}}]
    }
  }
  dict set spec senses $senses
  lappend exceptions $spec
}

# Where an SDC command stands, as the file and the last line of its statement
proc ::constraints::caller {} {
  if {[info exists ::sta::include_line]} {
    return "[file tail [info script]]:$::sta::include_line"
  }
  return [file tail [info script]]
}

# Hold back exceptions while the SDC is read, so that clock pairs and overlaps are found on the plain graph
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups} {
  rename ::$command ::constraints::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    ::constraints::record COMMAND $args [::constraints::caller]
  }]
}

# Note generated clocks and case analysis as they are read
rename ::create_generated_clock ::constraints::original_create_generated_clock
proc ::create_generated_clock {args} {
  set source [lindex $args [expr {[lsearch -exact $args -source] + 1}]]
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  lappend ::constraints::generated $name [::constraints::names [join $source]]
  set command [linsert $args 0 ::constraints::original_create_generated_clock]
  uplevel 1 $command
}
rename ::set_case_analysis ::constraints::original_set_case_analysis
proc ::set_case_analysis {args} {
  foreach object [join [lindex $args end]] {
    if {[llength [get_ports -quiet [get_full_name $object]]]} {
      lappend ::constraints::case_ports [get_full_name $object]
    }
  }
  set command [linsert $args 0 ::constraints::original_set_case_analysis]
  uplevel 1 $command
}

# Load the design and the mode's constraints
puts "Constraint set $::env(SDC) on $::env(NETLIST) ($::env(DESIGN), mode $::env(MODE))"
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
puts "read [llength [all_clocks]] clocks and [llength $::constraints::exceptions] exceptions"

# Trace each clock to the clock at the root of its generated chain
proc ::constraints::root {clock} {
  variable generated
  for {set depth 0} {$depth < 8 && [dict exists $generated $clock]} {incr depth} {
    set source [dict get $generated $clock]
    set master ""
    foreach other [all_clocks] {
      if {[lsearch -exact [names [get_property $other sources]] [lindex $source 0]] >= 0} {
        set master [get_name $other]
      }
    }
    if {$master eq "" || $master eq $clock} {
      return $clock
    }
    set clock $master
  }
  return $clock
}

# Whether an exception names a clock on one side, or leaves that side open
proc ::constraints::covers {side clock} {
  if {![llength $side]} {
    return 1
  }
  return [expr {[lsearch -exact [dict get $side clocks] $clock] >= 0}]
}

# A stated relation between two clocks for one sense: a clock group, or a clock-level exception with no through points
proc ::constraints::stated {launch capture sense} {
  variable exceptions
  foreach spec $exceptions {
    if {[dict get $spec command] eq "set_clock_groups"} {
      set groups [dict get $spec groups]
      set launch_group [lsearch [lmap group $groups { expr {$launch in $group} }] 1]
      set capture_group [lsearch [lmap group $groups { expr {$capture in $group} }] 1]
      if {[llength $groups] == 1 ? ($launch_group != $capture_group) : ($launch_group >= 0 && $capture_group >= 0
          && $launch_group != $capture_group)} {
        return "set_clock_groups at [dict get $spec where]"
      }
      continue
    }
    if {$sense ni [dict get $spec senses] || [llength [dict get $spec through]]} {
      continue
    }
    set from [dict get $spec from]
    set to [dict get $spec to]
    if {![llength $from] && ![llength $to]} {
      continue
    }
    if {([llength $from] && [llength [dict get $from pins]]) || ([llength $to] && [llength [dict get $to pins]])} {
      continue
    }
    if {[covers $from $launch] && [covers $to $capture]} {
      return "[dict get $spec command] at [dict get $spec where]"
    }
  }
  return ""
}

# Check every pair of clocks that has paths between them
set clocks [lmap clock [all_clocks] { get_name $clock }]
set pairs 0
set unstated {}
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} {
      continue
    }
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      continue
    }
    incr pairs
    set path [lindex $paths 0]
    set example "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    if {[::constraints::root $launch] eq [::constraints::root $capture]} {
      puts "  $launch -> $capture: synchronous, both from [::constraints::root $launch]"
      continue
    }
    foreach sense {setup hold} {
      set how [::constraints::stated $launch $capture $sense]
      if {$how eq ""} {
        lappend unstated "$launch -> $capture $sense"
        puts "  $launch -> $capture $sense: asynchronous, no stated relation, for example $example"
      } else {
        puts "  $launch -> $capture $sense: $how"
      }
    }
  }
}
::constraints::result "clock relations" [expr {![llength $unstated]}] \
  "[llength $clocks] clocks, $pairs ordered pairs with paths, [llength $unstated] without a stated relation[expr {[llength $unstated] ? ": [join $unstated {, }]" : ""}]"

# Narrow two exceptions' end points to what both cover. Returns the pins to search from, the clocks to keep, and
# whether the sides can meet at all.
proc ::constraints::meet {first second} {
  if {![llength $first]} {
    set first [dict create clocks {} pins {} open 1]
  }
  if {![llength $second]} {
    set second [dict create clocks {} pins {} open 1]
  }
  set pins {}
  set clocks {}
  set meets 1
  foreach kind {pins clocks} {
    set one [dict get $first $kind]
    set other [dict get $second $kind]
    if {[dict exists $first open]} {
      set $kind $other
    } elseif {[dict exists $second open]} {
      set $kind $one
    } elseif {[llength $one] && [llength $other]} {
      set $kind [lmap item $one { expr {$item in $other ? $item : [continue]} }]
      if {![llength [set $kind]]} {
        set meets 0
      }
    } else {
      set $kind [concat $one $other]
    }
  }
  return [list $meets $pins $clocks]
}

# Search for a path that two exceptions would both claim
proc ::constraints::shared_path {first second} {
  lassign [meet [dict get $first from] [dict get $second from]] from_meets from_pins from_clocks
  lassign [meet [dict get $first to] [dict get $second to]] to_meets to_pins to_clocks
  if {!$from_meets || !$to_meets} {
    return ""
  }
  set arguments [list -path_delay max -unconstrained -group_path_count 20 -endpoint_path_count 5]
  if {[llength $from_pins]} {
    lappend arguments -from [concat [get_ports -quiet $from_pins] [get_pins -quiet $from_pins] [get_cells -quiet $from_pins]]
  } elseif {[llength $from_clocks]} {
    lappend arguments -from [get_clocks $from_clocks]
  }
  foreach through [concat [dict get $first through] [dict get $second through]] {
    lappend arguments -through [concat [get_ports -quiet $through] [get_pins -quiet $through] [get_nets -quiet $through]]
  }
  if {[llength $to_pins]} {
    lappend arguments -to [concat [get_ports -quiet $to_pins] [get_pins -quiet $to_pins] [get_cells -quiet $to_pins]]
  } elseif {[llength $to_clocks]} {
    lappend arguments -to [get_clocks $to_clocks]
  }
  foreach path [find_timing_paths {*}$arguments] {
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {[llength $from_pins] && [llength $from_clocks] && ($start_clock eq "" || [get_name $start_clock] ni $from_clocks)} {
      continue
    }
    if {[llength $to_pins] && [llength $to_clocks] && ($end_clock eq "" || [get_name $end_clock] ni $to_clocks)} {
      continue
    }
    return "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  return ""
}

# Check that no two exceptions claim one path in the same sense
set overlaps {}
set path_exceptions [lmap spec $::constraints::exceptions {
  expr {[dict get $spec command] eq "set_clock_groups" ? [continue] : $spec}
}]
for {set first 0} {$first < [llength $path_exceptions]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $path_exceptions]} {incr second} {
    set one [lindex $path_exceptions $first]
    set other [lindex $path_exceptions $second]
    set senses [lmap sense [dict get $one senses] { expr {$sense in [dict get $other senses] ? $sense : [continue]} }]
    if {![llength $senses]} {
      continue
    }
    set shared [::constraints::shared_path $one $other]
    if {$shared ne ""} {
      lappend overlaps "[dict get $one command] at [dict get $one where] and [dict get $other command] at [dict get $other where]"
      puts "  overlap in [join $senses { and }]: [dict get $one command] at [dict get $one where],\
        [dict get $other command] at [dict get $other where], both on $shared"
    }
  }
}
::constraints::result "exception overlap" [expr {![llength $overlaps]}] \
  "[llength $path_exceptions] path exceptions, [llength $overlaps] pairs claim a common path"

# Apply the exceptions in the order read
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups} {
  rename ::$command {}
  rename ::constraints::original_$command ::$command
}
foreach spec $::constraints::exceptions {
  set command [linsert [dict get $spec arguments] 0 [dict get $spec command]]
  uplevel #0 $command
}

# Ports that need no delay: clock sources and ports under case analysis
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[llength [get_ports -quiet [get_full_name $source]]]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
set clock_ports [lsort -unique $clock_ports]
set case_ports [lsort -unique $::constraints::case_ports]
puts "ports excepted from delays: clocks [expr {[llength $clock_ports] ? [join $clock_ports { }] : "none"}];\
  case analysis [expr {[llength $case_ports] ? [join $case_ports { }] : "none"}]"

# Run the timer's own checks
sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
set warnings [dict create]
set heading ""
foreach line [split $text "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.*?)\.?$} $line -> count what]} {
    set heading $what
    dict set warnings $heading {}
  } elseif {$heading ne "" && [regexp {^\s+(\S.*)$} $line -> item]} {
    dict lappend warnings $heading [string trim $item]
  } else {
    ::constraints::result "check_setup output" 0 "unparsed line: $line"
  }
}

# Judge each kind of warning, keeping only what the exceptions above allow
set kinds {
  inputs "missing set_input_delay" "input ports missing set_input_delay"
  outputs "missing set_output_delay" "output ports missing set_output_delay"
  clocks "with multiple clocks" "register pins with more than one clock"
  endpoints "unconstrained endpoint" "unconstrained endpoints"
  unclocked "unclocked" "unclocked register pins"
  loops "loop" "combinational loops"
  generated "generated clock" "generated clocks without a source clock"
}
foreach {label phrase what} $kinds {
  set items {}
  set excepted {}
  dict for {heading found} $warnings {
    if {[string first $phrase $heading] < 0} {
      continue
    }
    foreach item $found {
      if {$label in {inputs outputs endpoints} && ($item in $clock_ports || $item in $case_ports)} {
        lappend excepted $item
      } elseif {$label eq "clocks" && [llength [get_property [get_pins $item] clocks]] <= 1} {
        # check_setup ignores case analysis, so a pin behind a test clock mux is counted here. Keep it only when
        # more than one clock still reaches it once the mux select is constant.
        lappend excepted $item
      } else {
        lappend items $item
      }
    }
    dict unset warnings $heading
  }
  set detail "[llength $items] $what"
  if {[llength $items]} {
    append detail ": [join [lrange $items 0 9] {, }][expr {[llength $items] > 10 ? " and [expr {[llength $items] - 10}] more" : ""}]"
  }
  if {[llength $excepted] && $label eq "clocks"} {
    append detail "; [llength $excepted] more that check_setup counts are reached by one clock once case analysis is applied"
  } elseif {[llength $excepted]} {
    append detail "; [llength $excepted] excepted as clock or case-analysis ports ([join $excepted {, }])"
  }
  ::constraints::result "check_setup $label" [expr {![llength $items]}] $detail
}
dict for {heading found} $warnings {
  ::constraints::result "check_setup other" 0 "[llength $found] $heading"
}

puts "constraints_check: $::constraints::failures failed"
exit [expr {$::constraints::failures ? 1 : 0}]
