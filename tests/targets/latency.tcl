# Latencies of the main and the floating path, measured from the bench's vectors
# Usage: tclsh tests/targets/latency.tcl [CASE [BENCH_REPORT]], or source it and call
# latency_results. CASE holds the isolated ADC words (tests/cases/saturation). Without
# a report the figures are judged alone.

# A stimulus line k is presented in cycle k, and the expected line k holds the output
# of cycle k + 1, so a word that goes from stimulus line k to expected line e takes
# e - k + 1 cycles. A stimulus line holds test_mode, rst_n, err_valid, err_sign,
# main_data and adc_data, from the top (229 digits). An expected line holds check,
# out_valid and out_data (121 digits), so "3" in front marks a checked valid word.
set latency_main_limit 5
set latency_floating_limit 19
set latency_workload tests/cases/workload
set latency_isolated tests/cases/saturation

proc latency_file_lines {path} {
    if {![file isfile $path]} {
        error "$path not found"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set lines {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match //* $line]} {
            lappend lines $line
        }
    }
    return $lines
}

# Stimulus and expected lines of a case, held to params.hex and to their widths
proc latency_case {folder} {
    set params [latency_file_lines $folder/params.hex]
    if {[llength $params] != 3 || ![string is xdigit -strict [lindex $params 1]]} {
        error "$folder/params.hex does not hold three hex lines"
    }
    set count [expr {"0x[lindex $params 1]"}]
    set vectors {}
    foreach {name width} {stim_clk 229 expect_clk 121} {
        set lines [latency_file_lines $folder/$name.hex]
        if {[llength $lines] != $count} {
            error "$folder/$name.hex holds [llength $lines] lines, params.hex gives $count"
        }
        set number 0
        foreach line $lines {
            if {[string length $line] != $width || ![string is xdigit -strict $line]} {
                error "line $number of $folder/$name.hex is not $width hex digits"
            }
            incr number
        }
        lappend vectors $lines
    }
    return $vectors
}

# Main path: the delay at which checked output words equal the main_data words
# presented before, in the case's cycles without a tap. Exactly one delay may fit.
proc main_latency {folder} {
    lassign [latency_case $folder] stimulus expected
    set matches {}
    for {set delay 0} {$delay < 12} {incr delay} {
        set count 0
        for {set line $delay} {$line < [llength $expected]} {incr line} {
            set output [lindex $expected $line]
            if {[string index $output 0] eq "3" && [string range $output 1 end] eq [string range [lindex $stimulus [expr {$line - $delay}]] 13 132]} {
                incr count
            }
        }
        lappend matches $count
    }
    set best [lsearch -exact $matches [tcl::mathfunc::max {*}$matches]]
    set fits [llength [lsearch -all -exact -not $matches 0]]
    if {$fits != 1} {
        error "[expr {$fits ? "$fits delays fit" : "no delay fits"}] in $folder"
    }
    return [list [expr {$best + 1}] "[lindex $matches $best] lines of $folder, no other delay fits"]
}

# Floating path: every ADC word that stands alone, with adc_data and main_data zero
# for the guard lines on either side, is followed to the first output word that it
# changes. The case holds a tap at D_MIN, so that word is the first whose window
# reaches the ADC word, and the figure is the largest over all such words. The
# outputs ahead of the word must be zero, so no other source can be taken for it.
proc floating_latency {folder} {
    lassign [latency_case $folder] stimulus expected
    set guard 40
    set zero_adc [string repeat 0 96]
    set zero_main [string repeat 0 120]
    set zero_output [string repeat 0 120]
    set lines [llength $stimulus]

    set adc {}
    set main {}
    foreach line $stimulus {
        lappend adc [expr {[string range $line end-95 end] ne $zero_adc}]
        lappend main [expr {[string range $line 13 132] ne $zero_main}]
    }

    set figures {}
    for {set word $guard} {$word < $lines - $guard} {incr word} {
        if {![lindex $adc $word]} {
            continue
        }
        set alone 1
        for {set line [expr {$word - $guard}]} {$line <= $word + $guard} {incr line} {
            if {[lindex $main $line] || ($line != $word && [lindex $adc $line])} {
                set alone 0
                break
            }
        }
        if {!$alone} {
            continue
        }
        for {set line [expr {$word - 10}]} {$line < $word} {incr line} {
            if {[lindex $expected $line] ne "3$zero_output"} {
                error "output of line $line is not a checked zero word, ahead of the ADC word of line $word"
            }
        }
        set reached ""
        for {set line $word} {$line <= $word + $guard} {incr line} {
            set output [lindex $expected $line]
            if {[string index $output 0] ne "3"} {
                error "output of line $line is not checked, before the ADC word of line $word reaches it"
            }
            if {[string range $output 1 end] ne $zero_output} {
                set reached $line
                break
            }
        }
        if {$reached eq ""} {
            error "the ADC word of line $word changes no output within $guard cycles"
        }
        lappend figures [expr {$reached - $word + 1}]
    }
    if {![llength $figures]} {
        error "no ADC word stands alone in $folder"
    }
    set params [join [latency_file_lines rtl/ffe_params.vh] \n]
    if {![regexp {FFE_NUM_TAPS\s+([0-9]+)} $params -> taps]} {
        error "no FFE_NUM_TAPS in rtl/ffe_params.vh"
    }
    set low [tcl::mathfunc::min {*}$figures]
    set high [tcl::mathfunc::max {*}$figures]
    set spread [expr {$low == $high ? "each $high" : "$low to $high"}]
    return [list $high "[llength $figures] isolated ADC words of $folder, tap at D_MIN, N = $taps, $spread"]
}

# Verdict of the sign-off's bench and of one of its runs
proc latency_bench {report run} {
    if {$report eq ""} {
        return [list 1 "bench report not read"]
    }
    if {![file isfile $report]} {
        return [list 0 "no bench report $report"]
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp {"bench":\s*\{\s*"status":\s*"([a-z]+)"} $text -> status]} {
        return [list 0 "bench check not in $report"]
    }
    if {![regexp "\"name\":\\s*\"run/test=$run\",\\s*\"status\":\\s*\"(\[a-z\]+)\"" $text -> run_status]} {
        return [list 0 "bench $status in $report, without a run test=$run"]
    }
    return [list [expr {$status eq "pass" && $run_status eq "pass"}] \
        "bench $status in $report, run test=$run $run_status"]
}

# One result line each, through the result proc of tests/common/checks.tcl
proc latency_results {case report} {
    global latency_main_limit latency_floating_limit latency_workload
    foreach {label proc folder limit} [list "main latency" main_latency $latency_workload $latency_main_limit \
        "floating latency" floating_latency $case $latency_floating_limit] {
        lassign [latency_bench $report [file tail $folder]] bench_passed bench
        if {[catch {$proc $folder} figure]} {
            result 0 $label "not measured: $figure; $bench, at most $limit"
            continue
        }
        lassign $figure cycles detail
        result [expr {$bench_passed && $cycles <= $limit}] $label "$cycles cycles ($detail), $bench, at most $limit"
    }
}

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    source tests/common/checks.tcl
    set case [expr {[llength $argv] > 0 ? [lindex $argv 0] : $latency_isolated}]
    set report [expr {[llength $argv] > 1 ? [lindex $argv 1] : ""}]
    latency_results $case $report
    finish "Latency ($case)"
}
