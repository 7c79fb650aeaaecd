# RTL mutation

# Copy source to target with the only occurrence of old replaced by new. Stop when old is not
# found exactly once, so that a later RTL change cannot leave the mutant unmade.
proc mutate {source target old new} {
  set file [open $source r]
  set text [read $file]
  close $file

  set first [string first $old $text]
  set last [string last $old $text]
  if {$first < 0 || $first != $last} {
    error "mutate: the text to change is not found exactly once in $source"
  }

  set file [open $target w]
  puts -nonewline $file [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
  close $file
  puts "mutate: wrote $target from $source"
}
