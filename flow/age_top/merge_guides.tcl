# ----------------------------------------------------------------------
# merge_guides.tcl   Whole route's guides with the drain rows' own
# ----------------------------------------------------------------------

# tclsh merge_guides.tcl WHOLE OUTPUT ROW_GUIDE...
# Every net keeps its guide of the whole route, except the nets that a
# drain row's own route holds, which take that one. A net in no file, or
# a row guide of a net that the whole route lacks, stops the merge.

proc read_guide_blocks {file} {
  set blocks [dict create]
  set channel [open $file]
  set name ""
  set body {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {$line eq "("} {
      set body {}
    } elseif {$line eq ")"} {
      if {$name eq ""} {
        error "$file: guide without a net name"
      }
      dict set blocks $name $body
      set name ""
    } elseif {$name eq ""} {
      set name $line
    } else {
      lappend body $line
    }
  }
  close $channel
  if {$name ne ""} {
    error "$file: guide of $name has no end"
  }
  return $blocks
}

lassign $argv whole output
set rows [lrange $argv 2 end]
set merged [read_guide_blocks $whole]
set replaced 0
foreach file $rows {
  dict for {name body} [read_guide_blocks $file] {
    if {![dict exists $merged $name]} {
      error "$file: $name has no guide in $whole"
    }
    dict set merged $name $body
    incr replaced
  }
}
set channel [open $output.tmp w]
dict for {name body} $merged {
  puts $channel "$name\n(\n[join $body \n]\n)"
}
close $channel
file rename -force $output.tmp $output
puts "guides merged: [dict size $merged] nets, $replaced from the drain rows"
