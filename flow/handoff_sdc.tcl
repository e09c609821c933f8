# Hand-off SDC of one mode and corner, with the port budgets' reference pins resolved
package require json

proc fail {message} {
  puts "handoff_sdc: FAIL, $message"
  exit 1
}

proc contents {file} {
  if {![file exists $file]} {
    fail "$file is missing"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

set options {-mode -corner -sdc -signoff -run -layout -netlist -out}
if {[llength $argv] != 2 * [llength $options]} {
  fail "usage: tclsh flow/handoff_sdc.tcl [join [lmap option $options {string cat $option " VALUE"}]]"
}
foreach {option value} $argv {
  if {$option ni $options} {
    fail "unknown option $option"
  }
  set [string range $option 1 end] $value
}
set corner [string toupper $corner]

# Commit, marked dirty when tracked files differ from it
if {[catch {exec git rev-parse --short HEAD} commit]} {
  fail "no git commit: $commit"
}
if {[catch {exec git status --porcelain --untracked-files=no} changes]} {
  fail "git status failed: $changes"
}
if {$changes ne ""} {
  append commit -dirty
}

# Sign-off run of this layout
# Reference pins chosen on another layout would point at a register far from
# this tree's mean, so the run must have judged this very DEF.
set record [json::json2dict [contents $signoff/report.json]]
if {![dict exists $record inputs $layout]} {
  fail "the sign-off record $signoff/report.json names no $layout"
}
set layout_sum [lindex [exec sha256sum $layout] 0]
if {[dict get $record inputs $layout] ne $layout_sum} {
  fail "the sign-off run in $signoff judged another $layout (sha256 [string range [dict get $record inputs $layout] 0 7],\
    this one is [string range $layout_sum 0 7])"
}

# Reference pins that sign-off applied, one for each clock
set effective_sdc $signoff/timing/$mode/$corner/effective.sdc
set effective [string map [list "\\\n" " "] [contents $effective_sdc]]
set references {}
foreach line [split $effective \n] {
  if {![regexp {^\s*set_(input|output)_delay\s} $line]} continue
  if {![regexp {\s-clock\s+\[get_clocks\s+\{([^\}]+)\}\]} $line -> clock]} continue
  if {[regexp {\s-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} $line -> pin]} {
    dict set references $clock $pin 1
  } elseif {[regexp {\s-reference_pin\s} $line]} {
    fail "$effective_sdc has a reference pin in a form not read here: $line"
  }
}

# Clocks whose budgets the committed SDC counts from the mean arrival
set source_lines [split [string trimright [contents $sdc] \n] \n]
set measured {}
foreach line $source_lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    dict set measured $variable $clock
  } elseif {[string match *at_mean_arrival* $line]} {
    fail "$sdc calls at_mean_arrival in a form not read here: $line"
  }
}
if {[dict size $measured] == 0} {
  fail "$sdc has no at_mean_arrival"
}

# Each reference pin must be a register clock pin of the hand-off netlist. A
# flat instance name that holds a slash is escaped there, and in the SDC too.
set netlist_text [contents $netlist]
set pins {}
dict for {variable clock} $measured {
  if {![dict exists $references $clock]} {
    fail "$effective_sdc holds no reference pin for clock $clock"
  }
  set found [dict keys [dict get $references $clock]]
  if {[llength $found] != 1} {
    fail "$effective_sdc holds [llength $found] reference pins for clock $clock: [join $found {, }]"
  }
  set pin [lindex $found 0]
  set instance [file dirname $pin]
  set terminal [file tail $pin]
  if {[string first "\\$instance " $netlist_text] >= 0} {
    set name "[string map {/ \\/} $instance]/$terminal"
  } elseif {[string first "/" $instance] < 0 && [string first " $instance (" $netlist_text] >= 0} {
    set name $pin
  } else {
    fail "sign-off's reference pin $pin for clock $clock names an instance that $netlist lacks"
  }
  dict set pins $clock [list $pin $name]
}
unset netlist_text

# Hand-off text
set lines {}
set expanded 0
set propagated 0
set variation 0
set index 0
foreach line $source_lines {
  incr index
  if {$index == 1} {
    if {![regexp {^# (.*) mode(, [^(]*)? (\(.*\))$} $line -> title grade units]} {
      fail "$sdc does not begin with its title line (# ... mode (units), or # ... mode, GRADE (units))"
    }
    lappend lines "# $title mode$grade at $corner $units"
    lappend lines "# Written by flow/handoff_sdc.tcl in make handoff, from $sdc at commit $commit."
    lappend lines "# Port budgets count from the register clock pins that sign-off run $run took at $corner."
    lappend lines ""
    lappend lines "set_units -time ps -capacitance fF"
    continue
  }
  if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
    set skip_blank 1
    continue
  } elseif {[regexp {^\s*source\s} $line]} {
    fail "$sdc reads another file, which the hand-off SDC would lack: $line"
  }
  if {[info exists skip_blank]} {
    unset skip_blank
    if {$line eq ""} continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    lassign [dict get $pins $clock] pin name
    if {![info exists referenced]} {
      lappend lines "# Registers nearest the mean clock arrival, as sign-off found them"
      set referenced 1
    }
    lappend lines "set ${clock}_reference \[get_pins {$name}\]"
    continue
  }
  dict for {variable clock} $measured {
    set count [regsub -all "\\{\\*\\}\\\$$variable\\M" $line "-clock $clock -reference_pin \$${clock}_reference" line]
    incr expanded $count
  }
  lappend lines $line

  # Sign-off times every mode with on-chip variation, which the derates need
  if {[regexp {^# On-chip variation$} $line]} {
    lappend lines "set_operating_conditions -analysis_type on_chip_variation"
    incr variation
  }

  # Clocks are propagated right after the clock paragraph
  if {!$propagated && [regexp {^\s*(create_clock|set_clock_uncertainty)\s} $line]
      && ![regexp {^\s*(create_clock|set_clock_uncertainty)\s} [lindex $source_lines $index]]} {
    lappend lines "# The routed block is timed with its own clock tree, whose latencies the netlist and SPEF give"
    lappend lines "set_propagated_clock \[all_clocks\]"
    set propagated 1
  }
}
if {$variation != 1} {
  fail "$sdc has no single paragraph headed # On-chip variation"
}
if {!$propagated} {
  fail "$sdc has no create_clock paragraph"
}
if {$expanded == 0} {
  fail "$sdc uses no port variable of at_mean_arrival"
}
set text "[join $lines \n]\n"
dict for {variable clock} $measured {
  if {[regexp -line "^.*\\\$$variable\\M.*\$" $text line]} {
    fail "$sdc uses \$$variable other than as {*}\$$variable: $line"
  }
}

# Nothing that a timer alone can't read
foreach {pattern reason} {
  {(^|\n)\s*source\s}            "a source line"
  {at_mean_arrival|mean_clock_arrival|clock_arrival} "a procedure of the sign-off environment"
  {\{\*\}}                       "argument expansion"
  {::}                           "a Tcl namespace"
  {(ord|sta|odb|rsz|so)::}       "a tool's own Tcl"
  {/(opt|work|var|tmp|home|root|usr)/} "a path of this machine"
  {\$env|::env}                  "an environment variable"
} {
  if {[regexp -line $pattern $text match]} {
    fail "the hand-off SDC would still hold $reason ($match)"
  }
}

set channel [open $out w]
puts -nonewline $channel $text
close $channel
set summary [join [lmap {clock pair} $pins {string cat $clock " " [lindex $pair 0]}] ", "]
puts "handoff_sdc: $mode $corner, $expanded port delays from $summary, in $out"
