# ----------------------------------------------------------------------------
# cell_list.tcl : approved cell list from the kit's Liberty files
# ----------------------------------------------------------------------------

# Usage: tclsh scripts/cell_list.tcl SOURCE_DIR OUTPUT_DIR
#
# A logic cell is below x1 when the drive suffix after its last "x" has no
# integer part (xp33, xp5, xp67 ...). x1, x1p5, x2p67 and larger stay, and
# so do taps, fillers and decaps, which these files don't hold anyway. The
# counts go to OUTPUT_DIR/removed_counts.txt, the names to removed_cells.txt
# and the counts by category and corner to removed_summary.txt.

package require Tcl 8.6

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh cell_list.tcl SOURCE_DIR OUTPUT_DIR"
  exit 2
}
lassign $argv source_dir output_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The platform's NLDM files, by family and date stamp
set families {
  AO      211120.lib.gz
  INVBUF  220122.lib.gz
  OA      211120.lib.gz
  SEQ     220123.lib
  SIMPLE  211120.lib.gz
}
set flavours {LVT RVT SLVT}
set corners  {SS TT FF}
set vt_suffix {LVT L RVT R SLVT SL}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc fail {message} {
  puts stderr "cell_list: $message"
  exit 1
}

proc read_library {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  fconfigure $channel -translation binary
  if {[catch {read $channel} text]} {
    close $channel
    fail "$path: $text"
  }
  close $channel
  return [encoding convertfrom iso8859-1 $text]
}

# Brace balance of one line, with comments and quoted strings left out
proc brace_balance {line in_comment_name} {
  upvar 1 $in_comment_name in_comment
  set code ""
  while {$line ne ""} {
    if {$in_comment} {
      set end [string first "*/" $line]
      if {$end < 0} {
        set line ""
      } else {
        set line [string range $line [expr {$end + 2}] end]
        set in_comment 0
      }
    } else {
      set start [string first "/*" $line]
      if {$start < 0} {
        append code $line
        set line ""
      } else {
        append code [string range $line 0 [expr {$start - 1}]]
        set line [string range $line [expr {$start + 2}] end]
        set in_comment 1
      }
    }
  }
  regsub -all {"[^"]*"} $code {} code
  expr {[regexp -all "\\\{" $code] - [regexp -all "\\\}" $code]}
}

proc below_x1 {cell} {
  if {![regexp {^(.*)_ASAP7_75t_[A-Z]+$} $cell -> base]} {
    fail "cell $cell has no ASAP7 name"
  }
  if {![regexp {x([0-9]*)(p[0-9]+)?[A-Za-z]*$} $base -> whole fraction]} {
    fail "cell $cell has no drive suffix"
  }
  expr {$whole eq "" || $whole == 0}
}

proc physical {cell} {
  regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} $cell
}

# Kind of a sequential cell (clock_gate, latch, flop, other), or "" for logic
proc sequential_kind {body} {
  if {[regexp {clock_gating_integrated_cell\s*:} $body]} {
    return clock_gate
  }
  if {[regexp -line {^\s*(latch|latch_bank)\s*\(} $body]} {
    return latch
  }
  if {[regexp -line {^\s*(ff|ff_bank)\s*\(} $body]} {
    return flop
  }
  if {[regexp -line {^\s*statetable\s*\(} $body]} {
    return other
  }
  return ""
}

# Kept text, cell count and removed cells of one library
proc filter_library {source flavour suffix} {
  set text [read_library $source]
  if {![regexp -line {^\s*library\s*\(} $text]} {
    fail "$source: no library group"
  }

  set kept_lines {}
  set removed {}
  set depth 0
  set in_comment 0
  set cell ""
  set cell_lines {}
  set cell_count 0

  foreach line [split $text "\n"] {
    if {$cell eq "" && $depth == 1 && !$in_comment
        && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> found]} {
      set cell $found
      set cell_lines {}
    }
    if {$in_comment || [string first "\{" $line] >= 0 || [string first "\}" $line] >= 0
        || [string first "/*" $line] >= 0} {
      incr depth [brace_balance $line in_comment]
      if {$depth < 0} {
        fail "$source: unbalanced braces"
      }
    }

    if {$cell eq ""} {
      lappend kept_lines $line
      continue
    }
    lappend cell_lines $line
    if {$depth > 1} {
      continue
    }

    # Cell group closed
    incr cell_count
    if {![string match "*_ASAP7_75t_$suffix" $cell]} {
      fail "$source: cell $cell is not of flavour $flavour"
    }
    set drop ""
    set kind ""
    if {$flavour eq "SLVT"} {
      set kind [sequential_kind [join $cell_lines "\n"]]
    }
    if {[physical $cell]} {
      set drop ""
    } elseif {$kind ne ""} {
      set drop slvt_sequential
    } elseif {[below_x1 $cell]} {
      set drop below_x1
    }
    if {$drop eq ""} {
      lappend kept_lines {*}$cell_lines
    } else {
      lappend removed [list $cell $drop $kind]
    }
    set cell ""
  }

  if {$depth != 0 || $in_comment} {
    fail "$source: file ends inside a group or comment"
  }
  if {$cell_count == 0} {
    fail "$source: no cells"
  }
  list [join $kept_lines "\n"] $cell_count $removed
}

# ----------------------------------------------------------------------------
# Filter
# ----------------------------------------------------------------------------

if {![file isdirectory $source_dir]} {
  fail "no library folder $source_dir"
}
file mkdir $output_dir

set report {}
set removed_names {}
set totals [dict create]
set by_corner [dict create]

foreach {family stamp} $families {
  foreach flavour $flavours {
    foreach corner $corners {
      set name "asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${stamp}"
      set source [file join $source_dir $name]
      if {![file isfile $source]} {
        fail "missing library $source"
      }
      lassign [filter_library $source $flavour [dict get $vt_suffix $flavour]] text cell_count removed

      set target [file join $output_dir [regsub {\.gz$} $name {}]]
      set channel [open $target wb]
      puts -nonewline $channel [encoding convertto iso8859-1 $text]
      close $channel

      set small 0
      set clocked 0
      foreach row $removed {
        lassign $row cell class kind
        lappend removed_names [list $name $cell $class]
        if {$class eq "below_x1"} {
          incr small
          dict incr by_corner "below_x1 $flavour $corner"
        } else {
          incr clocked
          dict incr by_corner "$kind $flavour $corner"
        }
      }
      set kept [expr {$cell_count - $small - $clocked}]
      lappend report [list [regsub {\.lib(\.gz)?$} $name {}] $cell_count $kept $small $clocked]
      dict incr totals "below_x1 $flavour" $small
      dict incr totals "slvt_sequential $flavour" $clocked
    }
  }
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

set lines {}
lappend lines [format "%-44s %6s %6s %9s %16s" library cells kept below_x1 slvt_sequential]
foreach row $report {
  lappend lines [format "%-44s %6d %6d %9d %16d" {*}$row]
}
lappend lines ""
lappend lines [format "%-16s %-6s %8s" class vt removed]
foreach class {below_x1 slvt_sequential} {
  foreach flavour $flavours {
    lappend lines [format "%-16s %-6s %8d" $class $flavour [dict get $totals "$class $flavour"]]
  }
}

set channel [open [file join $output_dir removed_counts.txt] w]
puts $channel [join $lines "\n"]
close $channel

# ----------------------------------------------------------------------------
# Summary by category and corner
# ----------------------------------------------------------------------------

# The summary has a file of its own and leaves removed_counts.txt as it was,
# because the cell-list stamp hashes that file and any change to it starts
# synthesis again.
set categories {}
foreach flavour $flavours {
  lappend categories [list "logic below x1, $flavour" below_x1 $flavour]
}
lappend categories {"SLVT flops" flop SLVT} {"SLVT latches" latch SLVT} \
  {"SLVT clock gates" clock_gate SLVT}
if {[llength [dict filter $by_corner key "other *"]] > 0} {
  lappend categories {"SLVT other sequential" other SLVT}
}

set summary {}
lappend summary [format "%-22s %6s %6s %6s %6s" category {*}$corners total]
foreach row $categories {
  lassign $row label key flavour
  set counts {}
  set total 0
  foreach corner $corners {
    set count 0
    if {[dict exists $by_corner "$key $flavour $corner"]} {
      set count [dict get $by_corner "$key $flavour $corner"]
    }
    lappend counts $count
    incr total $count
  }
  lappend summary [format "%-22s %6d %6d %6d %6d" $label {*}$counts $total]
}

set channel [open [file join $output_dir removed_summary.txt] w]
puts $channel [join $summary "\n"]
close $channel

set channel [open [file join $output_dir removed_cells.txt] w]
foreach row $removed_names {
  puts $channel [format "%-44s %-32s %s" {*}$row]
}
close $channel

puts [join $lines "\n"]
puts ""
puts [join $summary "\n"]
