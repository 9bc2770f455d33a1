set configurations [lassign $argv root work reference]
set corners {SS TT FF}
set modes {func shift}
set clocks {clk_core clk_reg}
set failures {}

# clock periods in ps of each configuration's modes
set shift_periods {clk_core 10000 clk_reg 10000}
set periods [dict create \
  jfe [dict create func {clk_core 1250 clk_reg 10000} shift $shift_periods] \
  jfe_eco [dict create func {clk_core 1250 clk_reg 10000} shift $shift_periods] \
  jfe_eco2 [dict create func {clk_core 1250 clk_reg 10000} shift $shift_periods] \
  jfe_1g [dict create func {clk_core 1000 clk_reg 10000} shift $shift_periods] \
  jfe_slots6 [dict create func {clk_core 1250 clk_reg 10000} shift $shift_periods] \
  jfe_slots6_meco [dict create func {clk_core 1250 clk_reg 10000} shift $shift_periods] \
  jfe_lp [dict create func {clk_core 1250 clk_reg 10000} shift $shift_periods]]

# the derivative's die, whose abstract keeps the edges and order of jfe's pins
set sizes {jfe_slots6 {229.481 145.364}}

proc contents {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# the top module's ports, bit by bit, with their direction
proc ports {path} {
  set text [contents $path]
  if {![regexp -indices {\mmodule\s+jfe\s*\(} $text header]} {
    return {}
  }
  set start [lindex $header 0]
  set end [string first "endmodule" $text $start]
  set found {}
  set pattern {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;}
  foreach {line direction high low name} [regexp -all -inline -line $pattern [string range $text $start $end]] {
    if {$high eq ""} {
      dict set found $name $direction
      continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set found "$name\[$bit\]" $direction
    }
  }
  return $found
}

# ports of the view against the reference, at most a few named
proc compare {view found expected} {
  set missing {}
  set turned {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[string tolower [dict get $found $name]] ne $direction} {
      lappend turned $name
    }
  }
  set extra [lmap name [dict keys $found] {expr {[dict exists $expected $name] ? [continue] : $name}}]
  foreach {list text} [list $missing "has no pin" $turned "has the wrong direction on" $extra "has a pin not in the design,"] {
    if {[llength $list]} {
      lappend ::failures "$view $text [join [lrange $list 0 4] {, }] ([llength $list] in all)"
    }
  }
}

# {pin shapes} of an abstract, each shape as its layer and rectangle
proc pin_shapes {text} {
  set shapes {}
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set pin $name
      set layer ""
      dict set shapes $pin {}
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
      dict set shapes $pin [lsort [dict get $shapes $pin]]
      set pin ""
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      continue
    } elseif {[regexp {^\s+RECT\s+(.*\S)\s*;$} $line -> box]} {
      dict lappend shapes $pin "$layer [join $box]"
    }
  }
  return $shapes
}

# the section of a pin in a timing view, and its timing groups
proc pin_groups {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return {}
  }
  set end [string first "\n    pin(" $text $start+1]
  if {$end < 0} {
    set end end
  }
  return [regexp -all -inline {timing\(\) \{.*?\n      \}} [string range $text $start $end]]
}

# the first value of each late table from a clock to an output
proc arc_values {text pin clock} {
  set values {}
  foreach group [pin_groups $text $pin] {
    if {[string first "related_pin : \"$clock\"" $group] < 0 || [string first sdf_cond $group] >= 0} continue
    if {[regexp {cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $group -> value]} {
      lappend values $value
    }
  }
  return $values
}

# the largest setup time of an input at the smallest slews, or nothing without a setup check
proc setup_time {text pin} {
  set values {}
  foreach group [pin_groups $text $pin] {
    if {![regexp {timing_type : setup_rising;} $group]} continue
    foreach {match value} [regexp -all -inline {_constraint\([^)]*\) \{\s*values\("([-0-9.]+)} $group] {
      lappend values $value
    }
  }
  return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
}

# The library's name and its comment give the configuration, mode and corner, and the comment each clock's
# period in that mode, since a Liberty cell holds no period.
proc check_library {view text name mode corner periods} {
  set failures {}
  if {![regexp {\nlibrary \(([^)]*)\)} $text -> library]} {
    lappend failures "$view has no library name"
  } elseif {$library ne $name} {
    lappend failures "$view is library $library, not $name"
  }
  if {![regexp {\n  comment : "(\w+) mode at (\w+), ([^"]*)";} $text -> own_mode own_corner times]} {
    return [lappend failures "$view names no mode and corner in its comment"]
  }
  if {$own_mode ne $mode || $own_corner ne $corner} {
    lappend failures "$view was written in $own_mode mode at $own_corner, not in $mode mode at $corner"
  }
  dict for {clock period} $periods {
    if {![regexp "(^|, )$clock (\[0-9.\]+) ps(,|\$)" $times -> before own after]} {
      lappend failures "$view names no clock period of $clock"
    } elseif {$own != $period} {
      lappend failures "$view was written with $clock at $own ps, not $period"
    }
  }
  return $failures
}

# pin -> {edge place} of the signal pins of an abstract of a die of width by height, a place being the middle of
# the pin along its edge; a pin on no edge or on several stands under the edge "none"
proc pin_edges {shapes width height expected} {
  set edges {}
  dict for {pin boxes} $shapes {
    if {![dict exists $expected $pin] || ![llength $boxes]} continue
    set xs {}
    set ys {}
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [tcl::mathfunc::max {*}$ys]
    set touched {}
    foreach {edge on} [list west [expr {$x1 <= 0.0005}] east [expr {$x2 >= $width - 0.0005}] \
      south [expr {$y1 <= 0.0005}] north [expr {$y2 >= $height - 0.0005}]] {
      if {$on} {
        lappend touched $edge
      }
    }
    if {[llength $touched] != 1} {
      dict set edges $pin [list none 0]
    } elseif {$touched in {west east}} {
      dict set edges $pin [list $touched [expr {($y1 + $y2) / 2}]]
    } else {
      dict set edges $pin [list $touched [expr {($x1 + $x2) / 2}]]
    }
  }
  return $edges
}

# {net capacitance} of a SPEF, with the names of its name map
proc net_loads {text} {
  set start [string first "\n*NAME_MAP" $text]
  set end [string first "\n*D_NET " $text]
  set names {}
  if {$start >= 0 && $end > $start} {
    foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $text $start $end]] {
      dict set names "*$index" $name
    }
  }
  set loads {}
  foreach {line net load} [regexp -all -inline -line {^\*D_NET (\S+) (\S+)} $text] {
    if {[dict exists $names $net]} {
      set net [dict get $names $net]
    }
    dict set loads $net $load
  }
  return $loads
}

# port bits that an SDC pattern names; a bus name alone names all its bits
proc match_ports {expected patterns} {
  set found {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set bits [lsearch -all -inline -glob [dict keys $expected] $glob]
    if {![llength $bits]} {
      set bits [lsearch -all -inline -glob [dict keys $expected] "$glob\\\[*\\\]"]
    }
    if {![llength $bits]} {
      lappend ::sdc_faults "matches no port with $pattern"
    }
    lappend found {*}$bits
  }
  return $found
}

# An SDC is run in an interpreter that has no Tcl commands at all, only SDC commands that note what they set.
# A variable, a sourced file or any other command therefore stops the statement and is reported.
proc check_sdc {view path expected periods} {
  set ::sdc_faults {}
  set ::sdc_clocks {}
  set ::sdc_periods {}
  set ::sdc_delays {}
  set ::sdc_cases {}
  set text [contents $path]
  if {![string match "# generated by *" $text]} {
    lappend ::sdc_faults "is not marked as generated"
  }

  set child [interp create]
  foreach command [$child eval {info commands}] {
    $child hide $command
  }
  foreach command {get_clocks get_lib_cells get_pins get_cells get_nets all_clocks all_registers set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_timing_derate set_driving_cell set_load
    set_input_transition set_max_delay set_min_delay set_false_path set_multicycle_path set_max_transition
    set_max_capacitance set_max_fanout set_disable_timing set_clock_groups} {
    interp alias $child $command {} list
  }
  interp alias $child get_ports {} apply {{expected args} {
    match_ports $expected [concat {*}[lsearch -all -inline -not -glob $args -*]]
  }} $expected
  interp alias $child all_inputs {} apply {{expected} {
    dict keys [dict filter $expected value input]
  }} $expected
  interp alias $child all_outputs {} apply {{expected} {
    dict keys [dict filter $expected value output]
  }} $expected
  interp alias $child create_clock {} apply {{args} {
    set name [lindex $args [lsearch -exact $args -name]+1]
    set period [lindex $args [lsearch -exact $args -period]+1]
    if {![string is double -strict $period]} {
      lappend ::sdc_faults "gives $name a period that is not a number"
    }
    dict set ::sdc_clocks $name [lindex $args end]
    dict set ::sdc_periods $name $period
  }}
  interp alias $child set_case_analysis {} apply {{value ports} {
    lappend ::sdc_cases {*}$ports
  }}
  foreach {command kind} {set_input_delay input set_output_delay output} {
    interp alias $child $command {} apply {{kind args} {
      if {"-reference_pin" in $args} {
        lappend ::sdc_faults "has a delay against a reference pin"
      }
      set clock [lindex $args [lsearch -exact $args -clock]+1]
      if {![dict exists $::sdc_clocks $clock]} {
        lappend ::sdc_faults "has a delay on clock '$clock', which it does not create"
      }
      set sides [lsearch -all -inline -regexp $args {^-(max|min)$}]
      if {![llength $sides]} {
        set sides {-max -min}
      }
      set value [lindex $args end-1]
      if {![string is double -strict $value]} {
        lappend ::sdc_faults "has a delay that is not a number ($value)"
      }
      foreach port [lindex $args end] {
        foreach side $sides {
          dict set ::sdc_delays $kind$side $port 1
        }
      }
    }} $kind
  }

  set statement ""
  foreach line [split $text "\n"] {
    append statement $line "\n"
    if {![info complete $statement]} continue
    set trimmed [string trim $statement]
    set statement ""
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} continue
    if {[catch {$child eval $trimmed} message]} {
      set command [lindex [split $trimmed] 0]
      if {$command eq "source"} {
        lappend ::sdc_faults "sources a file"
      } elseif {[string match "can't read*" $message]} {
        lappend ::sdc_faults "has a variable"
      } elseif {[string match "invalid command name*" $message]} {
        lappend ::sdc_faults "runs [lindex $message 3], which is not an SDC command"
      } else {
        lappend ::sdc_faults "stops at '$command': $message"
      }
    }
  }
  interp delete $child

  # both clocks on their ports with the mode's periods, and every other port with both delays or held by case
  # analysis
  foreach clock $::clocks {
    if {![dict exists $::sdc_clocks $clock] || [dict get $::sdc_clocks $clock] ne $clock} {
      lappend ::sdc_faults "has no clock $clock on its port"
    } elseif {[string is double -strict [dict get $::sdc_periods $clock]] &&
              [dict get $::sdc_periods $clock] != [dict get $periods $clock]} {
      lappend ::sdc_faults "gives $clock a period of [dict get $::sdc_periods $clock], not [dict get $periods $clock]"
    }
  }
  dict for {port direction} $expected {
    if {$port in $::clocks || $port in $::sdc_cases} continue
    foreach side {-max -min} {
      if {![dict exists $::sdc_delays $direction$side $port]} {
        lappend unconstrained($direction$side) $port
      }
    }
  }
  foreach key [lsort [array names unconstrained]] {
    regexp {^(\w+)(-\w+)$} $key -> direction side
    set list $unconstrained($key)
    lappend ::sdc_faults "has no $direction delay $side on [join [lrange $list 0 4] {, }] ([llength $list] in all)"
  }
  foreach fault [lsort -unique $::sdc_faults] {
    lappend ::failures "$view $fault"
  }
  puts [format "%s: clocks %s, %d port delays" $view [dict keys $::sdc_clocks] \
    [tcl::mathop::+ 0 {*}[lmap {key ports} $::sdc_delays {dict size $ports}]]]
}

# reference ports from the synthesized netlist
set expected {}
if {[file readable $reference]} {
  set expected [ports $reference]
}
if {![dict size $expected]} {
  puts "handoff: no ports of module jfe in $reference"
  puts "HANDOFF FAIL"
  exit 1
}
puts "$reference: [dict size $expected] ports"
if {![llength $configurations]} {
  puts "handoff: no configuration named"
  puts "HANDOFF FAIL"
  exit 1
}
foreach configuration $configurations {
  if {![dict exists $periods $configuration]} {
    puts "handoff: no clock periods known for $configuration"
    puts "HANDOFF FAIL"
    exit 1
  }
}

set loads {}
set abstracts {}
foreach configuration $configurations {
  set folder $root/$configuration

  # every view present and not empty
  set names {jfe.gds jfe.v jfe.lef}
  foreach corner $corners {
    lappend names jfe_$corner.spef
    foreach mode $modes {
      lappend names jfe_${mode}_$corner.lib jfe_${mode}_$corner.sdc
    }
  }
  set present {}
  foreach name $names {
    if {![file readable $folder/$name]} {
      lappend failures "$configuration/$name: no file"
    } elseif {[file size $folder/$name] == 0} {
      lappend failures "$configuration/$name is empty"
    } else {
      lappend present $name
    }
  }

  # netlist
  if {"jfe.v" in $present} {
    set found [ports $folder/jfe.v]
    compare $configuration/jfe.v $found $expected
    puts "$configuration/jfe.v: [dict size $found] ports"
  }

  # abstract: signal pins, supply pins and obstructions
  if {"jfe.lef" in $present} {
    set text [contents $folder/jfe.lef]
    set pins {}
    set uses {}
    foreach {match name direction use} [regexp -all -inline {\n  PIN (\S+)\n    DIRECTION (\w+) ;\n    USE (\w+) ;} $text] {
      if {$use in {POWER GROUND}} {
        dict lappend uses $use $name
      } else {
        dict set pins $name $direction
      }
    }
    compare $configuration/jfe.lef $pins $expected
    foreach {use label} {POWER power GROUND ground} {
      if {![dict exists $uses $use]} {
        lappend failures "$configuration/jfe.lef has no $label pin"
      }
    }
    if {![regexp {\n  OBS\n} $text]} {
      lappend failures "$configuration/jfe.lef has no obstructions"
    }
    regexp {\n  SIZE ([^;]*\S) ;} $text -> size
    dict set abstracts $configuration [list [expr {[info exists size] ? $size : ""}] [pin_shapes $text]]
    unset -nocomplain size
    puts [format "%s/jfe.lef: %d signal pins, supply pins %s" $configuration [dict size $pins] [concat {*}[dict values $uses]]]
  }

  # timing views of each mode: ports, clocks, the mode and periods that the library names, a slower input check
  # than the same view without derates, and the late clk_core to flush_tdata[0] arc at the smallest slew and load
  foreach mode $modes {
    set arcs {}
    foreach corner $corners {
      set view jfe_${mode}_$corner.lib
      if {$view ni $present} continue
      set text [contents $folder/$view]
      if {![regexp {cell \("jfe"\)} $text]} {
        lappend failures "$configuration/$view has no cell jfe"
      }
      set pins {}
      foreach {match name direction} [regexp -all -inline {\mpin\("([^"]+)"\) \{\s*direction : (\w+);} $text] {
        dict set pins $name $direction
      }
      compare $configuration/$view $pins $expected
      foreach clock $clocks {
        if {![regexp [format {pin\("%s"\) \{\s*direction : input;\s*clock : true;} $clock] $text]} {
          lappend failures "$configuration/$view: $clock is not a clock"
        }
      }
      lappend failures {*}[check_library $configuration/$view $text ${configuration}_${mode}_$corner $mode $corner \
        [dict get $periods $configuration $mode]]

      set setup [setup_time $text upd_valid]
      set underated $work/$configuration/underated_${mode}_$corner.lib
      if {$setup eq ""} {
        lappend failures "$configuration/$view has no setup check on upd_valid"
      } elseif {![file readable $underated]} {
        lappend failures "$configuration/$view: no view without derates in $underated"
      } elseif {[set plain [setup_time [contents $underated] upd_valid]] eq ""} {
        lappend failures "$underated has no setup check on upd_valid"
      } elseif {$setup <= $plain} {
        lappend failures "$configuration/$view is no slower than the same view without derates (upd_valid setup $setup ps against $plain ps)"
      } else {
        puts [format "%s/%s: upd_valid setup %.1f ps, %.1f ps without derates" $configuration $view $setup $plain]
      }

      # groups with an sdf_cond hold the early times, so the late arc is the group without one
      set late [arc_values $text flush_tdata\[0\] clk_core]
      if {![llength $late]} {
        lappend failures "$configuration/$view has no late arc from clk_core to flush_tdata\[0\]"
      } else {
        dict set arcs $corner [tcl::mathfunc::max {*}$late]
        puts [format "%s/%s: %d pins, clk_core to flush_tdata\[0\] %.1f ps" $configuration $view [dict size $pins] \
          [dict get $arcs $corner]]
      }
    }
    foreach {slow fast} {SS TT TT FF} {
      if {[dict exists $arcs $slow] && [dict exists $arcs $fast] && [dict get $arcs $slow] <= [dict get $arcs $fast]} {
        lappend failures "$configuration/$mode: clk_core to flush_tdata\[0\] is not slower at $slow ([dict get $arcs $slow] ps) than at $fast ([dict get $arcs $fast] ps)"
      }
    }
  }

  # parasitics: the design's name and its nets
  foreach corner $corners {
    set view jfe_$corner.spef
    if {$view ni $present} continue
    set text [contents $folder/$view]
    if {![regexp {\*DESIGN "([^"]*)"} $text -> design] || $design ne "jfe"} {
      lappend failures "$configuration/$view names design '[expr {[info exists design] ? $design : {}}]', not jfe"
    }
    set nets [net_loads $text]
    if {![dict size $nets]} {
      lappend failures "$configuration/$view holds no nets"
    } else {
      dict set loads $configuration $corner $nets
    }
    puts "$configuration/$view: [dict size $nets] nets"
    unset -nocomplain design
  }

  # stand-alone constraints of each mode and corner
  foreach corner $corners {
    foreach mode $modes {
      set view jfe_${mode}_$corner.sdc
      if {$view ni $present} continue
      check_sdc $configuration/$view $folder/$view $expected [dict get $periods $configuration $mode]
    }
  }
}

# The ECO's rules raise wire capacitance by 10% on M1 to M4 and 6% on M5 to M7, so on the nets that both layouts
# share the median load of each database extracted with them must lie between those factors. Nets under 1 fF are
# left out for their rounding, and the margin of one point allows for the nets that the ECOs rerouted.
foreach scaled [lmap name {jfe_eco jfe_eco2 jfe_lp} {expr {$name in $configurations ? $name : [continue]}}] {
  foreach corner $corners {
    if {![dict exists $loads jfe $corner] || ![dict exists $loads $scaled $corner]} {
      lappend failures "$scaled/jfe_$corner.spef: no load compared with jfe/jfe_$corner.spef"
      continue
    }
    set frozen [dict get $loads jfe $corner]
    set ratios {}
    dict for {net load} [dict get $loads $scaled $corner] {
      if {[dict exists $frozen $net] && [dict get $frozen $net] >= 0.001} {
        lappend ratios [expr {$load / [dict get $frozen $net]}]
      }
    }
    if {![llength $ratios]} {
      lappend failures "$scaled/jfe_$corner.spef shares no net with jfe/jfe_$corner.spef"
      continue
    }
    set median [lindex [lsort -real $ratios] [expr {[llength $ratios] / 2}]]
    puts [format "%s/jfe_%s.spef: median load %.4f times the frozen one's over %d shared nets" $scaled $corner $median [llength $ratios]]
    if {$median < 1.05} {
      lappend failures [format "%s/jfe_%s.spef is not above jfe/jfe_%s.spef by the ECO's factors (median %.4f)" $scaled $corner $corner $median]
    } elseif {$median > 1.11} {
      lappend failures [format "%s/jfe_%s.spef is above jfe/jfe_%s.spef by more than the ECO's factors (median %.4f)" $scaled $corner $corner $median]
    }
  }
}

# The grade drops into the place of jfe, and the functional ECO into that of jfe_eco, so each abstract has its
# reference's size and every pin, supply pins included, in the reference's shapes.
proc compare_abstract {abstracts expected name reference} {
  set failures {}
  if {![dict exists $abstracts $reference] || ![dict exists $abstracts $name]} {
    return [list "$name/jfe.lef: no abstract compared with $reference/jfe.lef"]
  }
  lassign [dict get $abstracts $reference] size shapes
  lassign [dict get $abstracts $name] own_size own_shapes
  if {$own_size ne $size} {
    lappend failures "$name/jfe.lef has size $own_size, not $reference/jfe.lef's $size"
  }
  set moved {}
  dict for {pin boxes} $shapes {
    if {[dict exists $own_shapes $pin] && [dict get $own_shapes $pin] ne $boxes} {
      lappend moved $pin
    }
  }
  # a missing signal pin is already reported against the synthesized netlist's ports
  set missing [lmap pin [dict keys $shapes] {
    expr {[dict exists $own_shapes $pin] || [dict exists $expected $pin] ? [continue] : $pin}
  }]
  foreach {pins text} [list $moved "has pin %s elsewhere than $reference/jfe.lef" $missing "has no supply pin %s of $reference/jfe.lef"] {
    if {[llength $pins]} {
      lappend failures "$name/jfe.lef [format $text [join [lrange $pins 0 4] {, }]] ([llength $pins] in all)"
    }
  }
  puts "$name/jfe.lef: size $own_size, [dict size $own_shapes] pins, [llength $moved] placed elsewhere than in $reference/jfe.lef"
  return $failures
}

foreach {name reference} {jfe_1g jfe jfe_eco2 jfe_eco jfe_slots6_meco jfe_slots6 jfe_lp jfe_eco2} {
  if {$name in $configurations} {
    lappend failures {*}[compare_abstract $abstracts $expected $name $reference]
  }
}

# The derivative has a die of its own, and keeps every pin of jfe on jfe's edge and in jfe's order along it, from
# west to east on the north and south edges and from south to north on the west and east edges. Its pins are
# placed on the edges of that die, whatever size its abstract gives.
dict for {name die} $sizes {
  if {$name ni $configurations} continue
  if {![dict exists $abstracts jfe] || ![dict exists $abstracts $name]} {
    lappend failures "$name/jfe.lef: no abstract compared with jfe/jfe.lef"
    continue
  }
  lassign [dict get $abstracts jfe] size shapes
  lassign [dict get $abstracts $name] own_size own_shapes
  lassign $die width height
  if {![regexp {^([0-9.]+) BY ([0-9.]+)$} $own_size -> own_width own_height] ||
      abs($own_width - $width) > 0.0005 || abs($own_height - $height) > 0.0005} {
    lappend failures "$name/jfe.lef has size $own_size, not $width BY $height"
  }
  if {![regexp {^([0-9.]+) BY ([0-9.]+)$} $size -> reference_width reference_height]} {
    lappend failures "jfe/jfe.lef has no size to place its pins by"
    continue
  }
  set reference_edges [pin_edges $shapes $reference_width $reference_height $expected]
  set own_edges [pin_edges $own_shapes $width $height $expected]
  set order {}
  set reference_order {}
  dict for {pin place} $own_edges {
    lassign $place edge along
    if {$edge eq "none"} {
      lappend failures "$name/jfe.lef has pin $pin on no single edge"
    } elseif {![dict exists $reference_edges $pin]} {
      continue
    } elseif {[set reference_edge [lindex [dict get $reference_edges $pin] 0]] ne $edge} {
      lappend failures "$name/jfe.lef has pin $pin on the $edge edge, jfe/jfe.lef on the $reference_edge"
    } else {
      dict lappend order $edge [list $along $pin]
      dict lappend reference_order $edge [list [lindex [dict get $reference_edges $pin] 1] $pin]
    }
  }
  foreach edge {west east south north} {
    set pins [lmap item [lsort -real -index 0 [expr {[dict exists $order $edge] ? [dict get $order $edge] : {}}]] {lindex $item 1}]
    set reference_pins [lmap item [lsort -real -index 0 \
      [expr {[dict exists $reference_order $edge] ? [dict get $reference_order $edge] : {}}]] {lindex $item 1}]
    foreach pin $pins reference_pin $reference_pins {
      if {$pin ne $reference_pin} {
        lappend failures "$name/jfe.lef $edge edge: place [lsearch -exact $pins $pin] holds $pin, jfe/jfe.lef has $reference_pin there"
        break
      }
    }
    puts "$name/jfe.lef: [llength $pins] pins on the $edge edge[expr {$pins eq $reference_pins ? " in jfe's order" : ""}]"
  }
}

# every RVT master of the leakage recovery's netlist has its layout in the GDS
foreach name {jfe_lp} {
  if {$name ni $configurations || ![file readable $root/$name/jfe.gds] || ![file readable $root/$name/jfe.v]} continue
  set masters [lsort -unique [regexp -all -inline {\m[A-Za-z0-9]+_ASAP7_75t_R\M} [contents $root/$name/jfe.v]]]
  set channel [open $root/$name/jfe.gds rb]
  set layouts [lsort -unique [regexp -all -inline {[A-Za-z0-9]+_ASAP7_75t_R} [read $channel]]]
  close $channel
  set missing [lmap master $masters {expr {$master in $layouts ? [continue] : $master}}]
  if {![llength $masters]} {
    lappend failures "$name/jfe.v uses no RVT master"
  } elseif {[llength $missing]} {
    lappend failures "$name/jfe.gds has no layout of [join [lrange $missing 0 2] {, }] ([llength $missing] of [llength $masters] RVT masters)"
  }
  puts "$name/jfe.gds: [llength $masters] RVT masters in the netlist, [llength $layouts] RVT layouts"
}

foreach text $failures {
  puts "handoff: $text"
}
if {[llength $failures]} {
  puts "HANDOFF FAIL"
  exit 1
}
puts "HANDOFF PASS"
