# Output removal for equivalence

lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

# drop the ports from the header
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> span]} {
  puts stderr "drop_outputs: no module $top in $source"
  exit 1
}
set kept {}
foreach name [split [string range $text {*}$span] ,] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend kept $name
  }
}
set text [string replace $text {*}$span [join $kept ",\n    "]]

# turn each declaration into a wire
foreach port $ports {
  set pattern "output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
  if {![regsub $pattern $text "wire\\1 $port;" text]} {
    puts stderr "drop_outputs: no output $port in $source"
    exit 1
  }
  puts "drop_outputs: $port is now an inner wire"
}

set file [open $target w]
puts -nonewline $file $text
close $file
