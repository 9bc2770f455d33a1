# broken copy of the hand-off views, one fault or more in each
lassign $argv good broken

proc copy {from to {edit {}}} {
  set channel [open $from]
  set text [read $channel]
  close $channel
  foreach {old new} $edit {
    set text [regsub $old $text $new]
  }
  set channel [open $to w]
  puts -nonewline $channel $text
  close $channel
}

close [open $broken/jfe.gds w]
foreach name {jfe_func.sdc jfe_shift.sdc} {
  file copy $good/$name $broken/$name
}
copy $good/jfe.v $broken/jfe.v [list {output reg_irq;} {input reg_irq;}]
copy $good/jfe.lef $broken/jfe.lef [list {\n  PIN flush_tlast\n.*?\n  END flush_tlast} {} {USE GROUND} {USE SIGNAL}]
copy $good/jfe_FF.lib $broken/jfe_SS.lib
copy $good/jfe_SS.lib $broken/jfe_FF.lib
copy $good/jfe_TT.lib $broken/jfe_TT.lib [list {(pin\("clk_reg"\) \{\s*direction : input;)\s*clock : true;} {\1}]

set channel [open $good/jfe_SS.spef]
set head [read $channel 20000]
close $channel
foreach {name design} {SS jfe_old FF jfe} {
  set channel [open $broken/jfe_$name.spef w]
  puts -nonewline $channel [regsub {\*DESIGN "jfe"} $head "*DESIGN \"$design\""]
  close $channel
}
