# Copy of a latency case with its expected lines moved to a given floating latency,
# its output words cleared (none) or one expected line cut short (cut)
# Usage: tclsh tests/targets/latency_copy.tcl CASE CYCLES|none|cut OUTPUT

source tests/targets/latency.tcl

lassign $argv case change output
file delete -force $output
file mkdir $output
foreach path [glob $case/*.hex] {
    file copy $path $output
}

set channel [open $case/expect_clk.hex]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set header [lsearch -all -inline -glob $lines //*]
set expected [lsearch -all -inline -not -glob $lines //*]

# A move by k lines keeps the line count: lines leave at one end and the line at
# that end is repeated at the other.
if {$change eq "none"} {
    set expected [lmap line $expected {string cat [string index $line 0] [string repeat 0 120]}]
} elseif {$change eq "cut"} {
    lset expected end [string range [lindex $expected end] 0 end-1]
} elseif {[string is integer -strict $change]} {
    set shift [expr {[lindex [floating_latency $case] 0] - $change}]
    if {$shift > 0} {
        set expected [concat [lrange $expected $shift end] [lrepeat $shift [lindex $expected end]]]
    } elseif {$shift < 0} {
        set expected [concat [lrepeat [expr {-$shift}] [lindex $expected 0]] [lrange $expected 0 end+$shift]]
    }
} else {
    error "unknown change $change"
}

set channel [open $output/expect_clk.hex w]
puts $channel [join [concat $header $expected] \n]
close $channel
