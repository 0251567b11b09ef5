lassign $argv source target port
set in [open $source]
set out [open $target w]
set in_header 1
set dropped 0
set declared 0
set previous ""
while {[gets $in line] >= 0} {
  if {$in_header} {
    if {[regexp "^\\s*$port\\s*,\\s*$" $line]} {
      incr dropped
      continue
    }
    if {[regexp "^\\s*$port\\s*\\);\\s*$" $line]} {
      incr dropped
      set previous [regsub {,\s*$} $previous ");"]
      continue
    }
    if {[string match {*);} $line]} {
      set in_header 0
    }
    if {$previous ne ""} {
      puts $out $previous
    }
    set previous $line
    continue
  }
  if {$previous ne ""} {
    puts $out $previous
    set previous ""
  }
  if {[regsub "^(\\s*)output(\\s*\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port\\s*;" $line {\1wire\2 } line]} {
    set line "$line$port;"
    incr declared
  }
  puts $out $line
}
if {$previous ne ""} {
  puts $out $previous
}
close $in
close $out
if {$dropped != 1 || $declared != 1} {
  puts stderr "drop_port: $port found $dropped times in the header and declared $declared times in $source"
  exit 1
}
