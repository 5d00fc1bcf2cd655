# Miter of a module and its mutated copy, for SymbiYosys

yosys -import

# Arguments: top module, changed file, other files, then -lemmas and a file if given
set lemma_file ""
set position [lsearch -exact $argv -lemmas]
if {$position >= 0} {
  set lemma_file [lindex $argv [expr {$position + 1}]]
  set argv [lreplace $argv $position [expr {$position + 1}]]
}
set top [lindex $argv 0]
set changed [lindex $argv 1]
set others [lrange $argv 2 end]

# Both copies, flattened, clock gates as register enables. The module's own assertions become
# assumptions on its inputs, because every bench run already fails when one of them fails.
# Registers stay out of the memories' read ports, so that each keeps its own name for the pairs
# and the lemmas.
foreach {copy source} [list gold $changed gate mutated/$changed] {
  read_slang --top $top $source {*}$others
  procs
  flatten
  memory -nomap -nordff
  memory_map
  formalff -declockgate
  async2sync
  chformal -lower
  delete t:\$print
  chformal -early
  chformal -assert2assume
  dffunmap
  opt_clean
  select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$sr
  renames $top $copy
  design -stash $copy
}

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt_clean

# Lemma ports: a register's name, with every run of other characters as one underscore, is
# its value in the original, and equal_ before it is the equality of that register pair
set lemma_top ""
set lemma_ports {}
if {$lemma_file ne ""} {
  set lemma_top [file rootname [file tail $lemma_file]]
  read_slang --top $lemma_top $lemma_file
  procs
  foreach port [split [tee -q -s result.string select -list $lemma_top/i:*] "\n"] {
    if {$port ne ""} {
      lappend lemma_ports [lindex [split $port /] 1]
    }
  }
}

write_rtlil miter_raw.il
set channel [open miter_raw.il r]
set text [read $channel]
close $channel

# Declockgate takes a gate's enable from its latch's data input, which is the enable while the
# clock is low and undefined while it is high. At the rising edge the clock has just been low,
# so each such multiplexer becomes its low input. The clock must feed nothing else as data.
set gated ""
set block {}
set attributes ""
foreach line [split $text "\n"] {
  if {[llength $block] == 0 && [regexp {^  attribute } $line]} {
    append attributes "$line\n"
  } elseif {[regexp {^  cell } $line]} {
    set block [list $line]
  } elseif {[llength $block] > 0} {
    lappend block $line
    if {$line eq "  end"} {
      set cell [join $block "\n"]
      set data_uses [regexp -all {connect \\[^C ][^ ]* \\in_clk\n|connect \\C[^L][^ ]* \\in_clk\n} $cell]
      if {[regexp {^  cell \$mux } $cell] && [regexp {connect \\S \\in_clk\n} $cell]} {
        if {![regexp {connect \\B 1'x\n} $cell]
            || ![regexp {connect \\A ([^\n]+)\n} $cell -> low]
            || ![regexp {connect \\Y ([^\n]+)\n} $cell -> output]} {
          error "clock used as data:\n$cell"
        }
        append gated "  connect $output $low\n"
      } elseif {$data_uses > 0} {
        error "clock used as data:\n$cell"
      } else {
        append gated "$attributes$cell\n"
      }
      set block {}
      set attributes ""
    }
  } else {
    append gated "$attributes$line\n"
    set attributes ""
  }
}
set text [string trimright $gated "\n"]
append text "\n"

proc unary {type name input output {width 1}} {
  return "  cell \$$type $name\n    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH $width\n    parameter \\Y_WIDTH 1\n    connect \\A $input\n    connect \\Y $output\n  end\n"
}

proc check {type name condition enable} {
  return "  cell \$$type $name\n    connect \\A $condition\n    connect \\EN $enable\n  end\n"
}

proc port_name {register} {
  return [string trim [regsub -all {[^A-Za-z0-9]+} [string range $register 6 end] _] _]
}

# Registers of both copies
set gold_registers {}
set gate_registers {}
set cell_type ""
foreach line [split $text "\n"] {
  if {[regexp {^  cell (\S+) } $line -> cell_type]} {
    set width 0
  } elseif {$cell_type eq "\$dff" && [regexp {^    parameter \\WIDTH (\d+)$} $line -> width]} {
  } elseif {$cell_type eq "\$dff" && [regexp {^    connect \\Q (.+)$} $line -> q]} {
    if {[string match {*gold.*} $q]} {
      lappend gold_registers [list $q $width]
    } else {
      lappend gate_registers $q
    }
  } elseif {$line eq "  end"} {
    set cell_type ""
  }
}

# Register pairs by name. The copy's register reads as the original's in the first cycle, so
# both start alike and the solver sees one start. A register that the mutation leaves without a
# load is removed from its copy, so its partner starts free, which can only widen the starts.
set pairs 0
set checks ""
set connections ""
set always_equal {}
foreach register $gold_registers {
  lassign $register q width
  set partner [string map {{\gold.} {\gate.} {$flatten\gold.} {$flatten\gate.}} $q]
  set position [lsearch -exact $gate_registers $partner]
  if {$position < 0} {
    puts "miter: $q starts free, no partner in the mutated copy"
    continue
  }
  set gate_registers [lreplace $gate_registers $position $position]
  set own "\$start\$own\$$pairs"
  set driver "\n    connect \\Q $partner\n"
  set first [string first $driver $text]
  if {$first < 0 || [string first $driver $text [expr {$first + 1}]] >= 0} {
    error "register $partner has no single driver"
  }
  set text [string replace $text $first [expr {$first + [string length $driver] - 1}] "\n    connect \\Q $own\n"]
  append checks "  wire width $width $own\n"
  append checks "  cell \$mux \$start\$take\$$pairs\n    parameter \\WIDTH $width\n"
  append checks "    connect \\A $own\n    connect \\B $q\n    connect \\S \$start\$first\n    connect \\Y $partner\n  end\n"
  set equal "\$start\$equal\$$pairs"
  append checks "  wire $equal\n"
  append checks "  cell \$eq \$start\$compare\$$pairs\n"
  append checks "    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
  append checks "    parameter \\A_WIDTH $width\n    parameter \\B_WIDTH $width\n    parameter \\Y_WIDTH 1\n"
  append checks "    connect \\A $q\n    connect \\B $partner\n    connect \\Y $equal\n  end\n"
  set name [port_name $q]
  if {[lsearch -exact $lemma_ports $name] >= 0} {
    append connections "    connect \\$name $q\n"
  }
  if {[lsearch -exact $lemma_ports equal_$name] >= 0} {
    append connections "    connect \\equal_$name $equal\n"
  } else {
    set always_equal [linsert $always_equal 0 $equal]
  }
  incr pairs
}
foreach q $gate_registers {
  puts "miter: $q starts free, no partner in the original"
}
foreach port $lemma_ports {
  if {$port ne "later" && [string first "connect \\$port " $connections] < 0} {
    error "lemma input $port names no register pair"
  }
}
puts "miter: $pairs register pairs start equal"

# Reset in the first cycle, equal outputs from the next cycle on
append checks "  wire \$start\$first\n"
append checks "  cell \$initstate \$start\$initstate\n    connect \\Y \$start\$first\n  end\n"
append checks "  wire \$start\$later\n"
append checks [unary not {$start$not_first} {$start$first} {$start$later}]
append checks "  wire \$start\$in_reset\n"
append checks [unary not {$start$not_reset} {\in_rst_n} {$start$in_reset}]
append checks [check assume {$start$assume_reset} {$start$in_reset} {$start$first}]
append checks "  wire \$start\$outputs_equal\n"
append checks [unary not {$start$not_trigger} {\trigger} {$start$outputs_equal}]
append checks [check assert {$start$assert_outputs} {$start$outputs_equal} {$start$later}]

# Strengthening: every pair that the lemmas do not qualify stays equal
if {$lemma_top ne ""} {
  set count [llength $always_equal]
  append checks "  wire \$start\$pairs_equal\n"
  append checks [unary reduce_and {$start$reduce_pairs} "{ [join $always_equal { }] }" {$start$pairs_equal} $count]
  append checks [check assert {$start$assert_pairs} {$start$pairs_equal} {$start$later}]
  append checks "  cell \\$lemma_top \$start\$lemmas\n    connect \\later \$start\$later\n$connections  end\n"
  puts "miter: lemmas qualify [expr {$pairs - $count}] pairs, $count pairs asserted equal"
}

# Wires go ahead of the module's cells, because the parser wants them declared before use
set wires ""
set cells ""
foreach line [split [string trimright $checks "\n"] "\n"] {
  if {[string match "  wire *" $line]} {
    append wires "$line\n"
  } else {
    append cells "$line\n"
  }
}
set header "module \\miter\n"
set module_start [expr {[string first $header $text] + [string length $header]}]
set text "[string range $text 0 [expr {$module_start - 1}]]$wires[string range $text $module_start end]"
set module_end [string first "\nend\n" $text $module_start]
set text "[string range $text 0 $module_end]$cells[string range $text [expr {$module_end + 1}] end]"

set channel [open miter.il w]
puts -nonewline $channel $text
close $channel

design -reset
read_rtlil miter.il
hierarchy -top miter
flatten
chformal -lower
opt_clean
