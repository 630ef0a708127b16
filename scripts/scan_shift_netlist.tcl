# mctf netlist reading for the simulations

# Read the top module of a flat netlist
# Fills the arrays ports (name to {direction width}), loads (net to list of
# {instance pin}), drivers (net to {instance pin}), cells (instance to cell)
# and pins (instance,pin to net). Assignments join two names into one net.
proc read_netlist {path} {
  global ports loads drivers cells pins alias
  set stream [open $path]
  set text [read $stream]
  close $stream
  array unset ports
  array unset loads
  array unset drivers
  array unset cells
  array unset pins
  array unset alias
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {[regexp {^(input|output) (?:\[(\d+):(\d+)\] )?(\S+)$} $statement -> direction high low name]} {
      set width [expr {$high eq "" ? 1 : $high - $low + 1}]
      set ports($name) [list $direction $width]
      continue
    }
    if {[regexp {^assign (\S+) = (\S+)$} $statement -> left right]} {
      set alias($left) $right
      continue
    }
    if {![regexp {^(\S+) (\\\S+ |\S+ )?\((.*)\)$} $statement -> cell instance connections]} continue
    if {$cell in {module wire input output}} continue
    set instance [string trim $instance]
    set cells($instance) $cell
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
      set net [string trim $net]
      if {$net eq ""} continue
      set pins($instance,$pin) $net
      if {$pin in {Y QN Q GCLK rd_out}} {
        set drivers($net) [list $instance $pin]
      } else {
        lappend loads($net) [list $instance $pin]
      }
    }
  }
}

# Return the net that a name stands for, through assignments
proc net_of {name} {
  global alias
  for {set depth 0} {$depth < 8 && [info exists alias($name)]} {incr depth} {
    set name $alias($name)
  }
  return $name
}

# Return every name that is joined to a net by assignments
proc names_of {net} {
  global alias
  set names [list $net]
  foreach {left right} [array get alias] {
    if {[net_of $right] eq $net || [net_of $left] eq $net} {
      lappend names $left $right
    }
  }
  return [lsort -unique $names]
}

# Write the models with a small delay on every register output
# Without it a zero-delay clock tree lets a register see the new value of the
# register before it on the same edge.
proc write_models {models folder} {
  set written {}
  foreach model $models {
    set stream [open $model]
    set text [read $stream]
    close $stream
    regsub -all {buf \(QN, int_fwire_IQN\);} $text {buf #1 (QN, int_fwire_IQN);} text
    regsub -all {buf \(Q, int_fwire_IQ\);} $text {buf #1 (Q, int_fwire_IQ);} text
    set copy [file join $folder [file tail $model]]
    set stream [open $copy w]
    puts $stream "`timescale 1ps/1ps"
    puts $stream $text
    close $stream
    lappend written $copy
  }
  return $written
}

# Copy a netlist with every threshold flavour on the RVT models
# The kit has Verilog models for RVT alone, and the flavours share their logic.
proc write_rvt_netlist {path copy} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  regsub -all {_ASAP7_75t_(SL|L) } $text {_ASAP7_75t_R } text
  set stream [open $copy w]
  puts $stream "`timescale 1ps/1ps"
  puts $stream $text
  close $stream
}

# Return the port declarations of a testbench, all inputs held by variables
proc bench_ports {} {
  global ports
  set lines {}
  foreach name [lsort [array names ports]] {
    lassign $ports($name) direction width
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    if {$direction eq "input"} {
      lappend lines "  logic ${range}$name = '0;"
    } else {
      lappend lines "  wire ${range}$name;"
    }
  }
  return [join $lines \n]
}

# Return the named connections of the design instance
proc bench_connections {} {
  global ports
  return [join [lmap name [lsort [array names ports]] {string cat "    ." $name "(" $name ")"}] ",\n"]
}
