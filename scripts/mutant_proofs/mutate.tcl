# Mutated copy of one RTL file from an edit description

set description [lindex $argv 0]
set output_folder [lindex $argv 1]

set channel [open $description r]
set edit [read $channel]
close $channel
set edit [regsub -all -line {^\s*#.*$} $edit ""]

set source [dict get $edit file]
set line_number [dict get $edit line]
set from [dict get $edit from]
set to [dict get $edit to]

set channel [open $source r]
set lines [split [read $channel] "\n"]
close $channel

# The text must occur exactly once on its line, so that a moved or rewritten line stops the run
set line [lindex $lines [expr {$line_number - 1}]]
set count 0
set position [string first $from $line]
while {$position >= 0} {
  incr count
  set position [string first $from $line [expr {$position + 1}]]
}
if {$count != 1} {
  puts stderr "mutate: '$from' occurs $count times on $source:$line_number"
  exit 1
}
set first [string first $from $line]
set changed [string replace $line $first [expr {$first + [string length $from] - 1}] $to]
set lines [lreplace $lines [expr {$line_number - 1}] [expr {$line_number - 1}] $changed]

file mkdir $output_folder
set target [file join $output_folder [file tail $source]]
set channel [open $target w]
puts -nonewline $channel [join $lines "\n"]
close $channel

puts "mutate: $source:$line_number"
puts "  - $line"
puts "  + $changed"
