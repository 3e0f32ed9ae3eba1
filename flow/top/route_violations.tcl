# floating_ffe detailed-route violations by region, layer and kind

source flow/top/settings.tcl
source flow/common/asap7.tcl
source flow/top/backend.tcl

# The routed database by default; a run still in progress can be mapped from its
# global route and one round's report (ROUTE_DB=global_route.odb and
# ROUTE_REPORT=route_drc.rpt-N.rpt, names in the build and report folders).
set route_db [expr {[info exists ::env(ROUTE_DB)] ? $::env(ROUTE_DB) : "routed.odb"}]
set route_report [expr {[info exists ::env(ROUTE_REPORT)] ? $::env(ROUTE_REPORT) : "route_drc.rpt"}]
read_db $build_dir/$route_db

# Each entry of the router's report gives its kind, then its box and layer. An
# entry that does not read so stops the count.
set counts [dict create]
set entries 0
set kind ""
set channel [open $report_dir/$route_report]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type: (.*)$} $line -> kind]} {
        incr entries
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
        if {$kind eq ""} {
            error "Violation without a kind before: $line"
        }
        set region [region_of [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        dict incr counts "$region $layer"
        dict incr counts "kind $kind"
        set kind ""
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(srcs|comment):} $line]} {
        error "Unread line in the route report: $line"
    }
}
close $channel

set lines [list "Violations in the report: $entries"]
foreach key [lsort [dict keys $counts]] {
    lappend lines "$key: [dict get $counts $key]"
}
set report [open $report_dir/[expr {$route_report eq "route_drc.rpt" ? "route_violations.rpt" : "$route_report.by_region"}] w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
