set views $::env(VIEWS_DIR)
set corners $::env(VIEW_CORNERS)
set_thread_count $::env(THREADS)

# CORNERS
# The register that a port budget counts from must lie near the mean clock
# arrival at every corner at once, so all corners share one session.
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_DB)
foreach corner $corners {
  read_spef -corner $corner $views/$::env(DESIGN)_$corner.spef
}

# The arrival helper of sign-off, with the clock tree built, as at sign-off
source $::env(SDC_HELPER)
set ::clock_tree_built 1

# TEXT OF A VALUE
# A pin in a value is written as its name, with the brackets of the
# flattened hierarchy escaped, so that no timer reads them as a pattern
proc value_text {value} {
  set words {}
  foreach word $value {
    if {[regexp {_p_Pin$} $word]} {
      set name [string map {\[ \\\[ \] \\\]} [sta::get_full_name $word]]
      lappend words "\[get_pins {$name}\]"
    } else {
      lappend words $word
    }
  }
  return [join $words]
}

# MEAN ARRIVAL NOTE
# The figures behind one at_mean_arrival, as a comment above the budgets
proc arrival_note {clock value} {
  global corners
  lassign [::clock_arrival::measure $clock] name pins means
  set at [lsearch -exact $value -reference_pin]
  if {$at < 0} {
    error "$clock has no reference pin: its tree is not propagated"
  }
  set pin [lindex $value [expr {$at + 1}]]
  set rising [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name]
  set mean {}
  set off {}
  foreach corner $corners {
    lappend mean [format %.3f [sta::time_sta_ui [dict get $means $corner]]]
    lappend off [format %.3f [sta::time_sta_ui [expr {[dict get $rising $corner] - [dict get $means $corner]}]]]
  }
  set note "# $name reaches its [dict size $pins] registers [join $mean " / "] ns after its port on average\n"
  append note "# ([join $corners " / "]). The budgets below count from the clock pin of the register\n"
  append note "# nearest that mean, which is [join $off " / "] ns from it."
  return $note
}

# WRITE ONE COMMAND
# Each command runs in this session as at sign-off, so that a later mean
# arrival sees the case analysis, derates and loads above it. A variable that
# holds a mean arrival is written out as its words, and the helper's own
# source and the test of a built tree are dropped.
proc write_command {command} {
  global substitutions
  set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
  if {$name eq "source" && [lindex $command end] eq $::env(SDC_HELPER)} {
    return ""
  }
  if {$name eq "if"} {
    set words [lrange $command 1 end]
    while {[llength $words]} {
      if {[lindex $words 0] eq "else"} {
        return [write_text [lindex $words 1] 1]
      }
      set words [lassign $words condition]
      if {[lindex $words 0] eq "then"} {
        set words [lrange $words 1 end]
      }
      set words [lassign $words body]
      if {[uplevel #0 [list expr $condition]]} {
        return [write_text $body 1]
      }
      if {[lindex $words 0] eq "elseif"} {
        set words [lrange $words 1 end]
      }
    }
    return ""
  }
  if {[regexp {^\s*set\s+(\S+)\s+(.+)$} $command -> variable expression]} {
    set value [uplevel #0 $command]
    dict set substitutions $variable [value_text $value]
    if {[regexp {^\[\s*at_mean_arrival\s+(\S+)\s*\]} $expression -> clock]} {
      return [arrival_note $clock $value]
    }
    return "# $variable is [value_text $value]"
  }
  uplevel #0 $command
  set text $command
  dict for {variable words} $substitutions {
    set text [string map [list "{*}\$$variable" $words "\$\{$variable\}" $words "\$$variable" $words] $text]
  }
  if {[regexp {(^|[^\\])\$\{?[A-Za-z_:]} [regsub -all {\{[^{}]*\}} $text {}]]} {
    error "cannot write a variable of: $command"
  }
  return $text
}

# Comments and blank lines are kept, and each command is joined over its
# continued lines first. The body of an if loses one level of indent.
proc write_text {text {dedent 0}} {
  set lines {}
  set pending ""
  foreach line [split [string trim $text \n] \n] {
    if {$dedent} {
      set line [regsub {^  } $line {}]
    }
    if {$pending eq "" && [regexp {^\s*(#|$)} $line]} {
      lappend lines $line
      continue
    }
    append pending $line
    if {![info complete $pending]} {
      append pending \n
      continue
    }
    set written [write_command $pending]
    if {$written ne ""} {
      lappend lines $written
    }
    set pending ""
  }
  if {$pending ne ""} {
    error "unfinished command: $pending"
  }
  return [join $lines \n]
}

# HAND-OFF SDC
set substitutions {}
set text [write_text [read [open $::env(VIEW_SDC)]]]
set text [regsub {^\n+} $text {}]
set handle [open $::env(VIEW_OUT) w]
puts $handle $text
close $handle
