# copy of a timing view whose input upd_valid has lost its setup and hold checks
lassign $argv good broken

set channel [open $good]
set text [read $channel]
close $channel

set start [string first "\n    pin(\"upd_valid\") \{\n" $text]
set end [string first "\n    \}\n" $text $start]
if {$start < 0 || $end < 0} {
  error "$good has no pin upd_valid"
}
set pin [string range $text $start $end]
set count [regsub -all {\n      timing\(\) \{\n.*?\n      \}} $pin {} pin]
if {!$count} {
  error "$good has no timing group on upd_valid"
}

set channel [open $broken w]
puts -nonewline $channel "[string range $text 0 $start-1]$pin[string range $text $end+1 end]"
close $channel
